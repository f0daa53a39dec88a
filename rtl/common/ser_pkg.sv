package ser_pkg;

  // sizes shared by the top and the banks
  localparam int BANKS = 8;
  localparam int KEY_BITS = 12;
  localparam int PTR_BITS = 11;
  localparam int BIN_BITS = 9;
  localparam int SLOT_BITS = 6;
  localparam int LANES = 32;
  localparam int ROUND_RECORDS = 512;
  localparam int REC_CREDITS = 16;
  localparam int RING_BITS = 32;

  // ring word fields
  localparam int RING_DONE = 31;
  localparam int RING_WRITE = 30;
  localparam int RING_UNIT_LSB = 23;
  localparam int RING_STATION_LSB = 19;
  localparam int RING_REG_LSB = 16;

  // bank sizes
  localparam int COUNT_WORDS = 43;
  localparam int COUNT_FIELDS = 6;
  localparam int COUNT_FIELD_BITS = 10;
  localparam int WINDOWS = 16;

  // a record inside a bank, with its bin as count RAM word, side and field
  typedef struct packed {
    logic [10:0] ptr;
    logic [5:0]  word;
    logic        side;
    logic [2:0]  field;
  } bank_record_t;

  // key to bank and bin, and back
  function automatic logic [2:0] key_bank(input logic [11:0] key);
    return key[2:0] ^ key[5:3] ^ key[8:6] ^ key[11:9];
  endfunction

  function automatic logic [8:0] key_bin(input logic [11:0] key);
    return key[11:3];
  endfunction

  function automatic logic [11:0] bank_bin_key(input logic [2:0] bank, input logic [8:0] bin);
    return {bin, bank ^ bin[2:0] ^ bin[5:3] ^ bin[8:6]};
  endfunction

  // bin to count word, side and field: word = bin div 12, side = (bin div 6) mod 2, field = bin mod 6
  function automatic logic [9:0] bin_count_slot(input logic [8:0] bin);
    logic [6:0] quarter;
    logic [3:0] rest;
    logic       side;
    logic [2:0] field;
    quarter = bin[8:2];
    rest = {2'(quarter % 3), bin[1:0]};
    side = rest >= 4'd6;
    field = side ? 3'(rest - 4'd6) : rest[2:0];
    return {6'(quarter / 3), side, field};
  endfunction

  function automatic logic [8:0] count_slot_bin(input logic [5:0] word, input logic side, input logic [2:0] field);
    return 9'({word, 3'b000}) + 9'({word, 2'b00}) + (side ? 9'd6 : 9'd0) + 9'(field);
  endfunction

endpackage
