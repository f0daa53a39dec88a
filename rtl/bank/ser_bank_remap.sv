// Remap slice: lane pair writes from the crossbar and lookup reads
module ser_bank_remap (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rw_valid,
  input  logic [5:0]  rw_slot,
  input  logic        rw_pair,
  input  logic [21:0] rw_ptr,

  input  logic        lk_valid,
  input  logic [5:0]  lk_slot,
  output logic [43:0] lk_ptr,

  output logic        ram_read,
  output logic [5:0]  ram_read_addr,
  input  logic [63:0] ram_read_data,
  output logic        ram_write,
  output logic [5:0]  ram_write_addr,
  output logic [63:0] ram_write_data,
  output logic [63:0] ram_write_mask
);

  // input registers
  logic        write_q;
  logic [5:0]  write_slot_q;
  logic        write_pair_q;
  logic [21:0] write_ptr_q;
  logic        lookup_q;
  logic [5:0]  lookup_slot_q;
  logic        lookup_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      lookup_q <= 1'b0;
      lookup_data <= 1'b0;
    end else begin
      write_q <= rw_valid;
      lookup_q <= lk_valid;
      lookup_data <= lookup_q;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_q <= rw_slot;
    write_pair_q <= rw_pair;
    write_ptr_q <= rw_ptr;
    lookup_slot_q <= lk_slot;
  end

  // slice word: lane 4p+l in bits 11l+10:11l
  assign ram_write = write_q;
  assign ram_write_addr = write_slot_q;
  assign ram_write_data = {20'd0, write_ptr_q, write_ptr_q};
  assign ram_write_mask = write_pair_q ? {20'd0, {22{1'b1}}, 22'd0} : {42'd0, {22{1'b1}}};

  assign ram_read = lookup_q;
  assign ram_read_addr = lookup_slot_q;

  // output register holds without a lookup
  always_ff @(posedge clk) begin
    if (lookup_data) begin
      lk_ptr <= ram_read_data[43:0];
    end
  end

endmodule
