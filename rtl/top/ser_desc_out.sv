// Descriptor buffers and the descriptor port
//
// Each bank's wb_desc pulse passes a channel register and fills that bank's
// buffer in the hub. Whenever the port register is empty or taken, it loads
// the next full buffer in round-robin order, and the emptied buffer returns
// its credit to the bank. The two register stages before the buffer make the
// path from wb_desc to desc_valid as long as the path from wb to the slices.
module ser_desc_out
  import ser_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,
  input  logic                          scan_mode,

  input  logic [BANKS-1:0]              bank_wb_desc_valid,
  input  logic [BANKS-1:0][SLOT_BITS-1:0] bank_wb_desc_slot,
  input  logic [BANKS-1:0][BIN_BITS-1:0] bank_wb_desc_bin,
  input  logic [BANKS-1:0][LANES-1:0]   bank_wb_desc_lane_valid,
  input  logic [BANKS-1:0][LANES-1:0]   bank_wb_desc_key_start,
  output logic [BANKS-1:0]              bank_wb_desc_credit,

  output logic                          desc_valid,
  input  logic                          desc_ready,
  output logic [SLOT_BITS-1:0]          desc_slot,
  output logic [LANES-1:0]              desc_lane_valid,
  output logic [KEY_BITS-1:0]           desc_key,
  output logic [LANES-1:0]              desc_key_start
);

  // channel register
  logic [BANKS-1:0]                     arrive_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]      arrive_slot;
  logic [BANKS-1:0][BIN_BITS-1:0]       arrive_bin;
  logic [BANKS-1:0][LANES-1:0]          arrive_lanes;
  logic [BANKS-1:0][LANES-1:0]          arrive_starts;

  // buffers
  logic [BANKS-1:0]                     held_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]      held_slot;
  logic [BANKS-1:0][KEY_BITS-1:0]       held_key;
  logic [BANKS-1:0][LANES-1:0]          held_lanes;
  logic [BANKS-1:0][LANES-1:0]          held_starts;

  // choice
  logic [2:0]                           last_bank;
  logic [BANKS-1:0]                     pick;
  logic [2:0]                           pick_index;
  logic                                 take;
  logic                                 any_held;
  logic [SLOT_BITS-1:0]                 pick_slot;
  logic [KEY_BITS-1:0]                  pick_key;
  logic [LANES-1:0]                     pick_lanes;
  logic [LANES-1:0]                     pick_starts;

  // port register
  logic                                 out_valid;
  logic [BANKS-1:0]                     credit_hub;

  function automatic logic [BANKS-1:0] lowest(input logic [BANKS-1:0] request);
    logic [BANKS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < BANKS; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return request & ~below;
  endfunction

  // channel register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= bank_wb_desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_wb_desc_valid[b]) begin
        arrive_slot[b] <= bank_wb_desc_slot[b];
        arrive_bin[b] <= bank_wb_desc_bin[b];
        arrive_lanes[b] <= bank_wb_desc_lane_valid[b];
        arrive_starts[b] <= bank_wb_desc_key_start[b];
      end
    end
  end

  // round-robin choice among full buffers
  always_comb begin
    logic [BANKS-1:0] after_last;
    after_last = held_valid & ~((BANKS'(2) << last_bank) - BANKS'(1));
    pick = (after_last != '0) ? lowest(after_last) : lowest(held_valid);
    pick_index = '0;
    pick_slot = '0;
    pick_key = '0;
    pick_lanes = '0;
    pick_starts = '0;
    for (int b = 0; b < BANKS; b++) begin
      pick_index = pick_index | ({3{pick[b]}} & 3'(b));
      pick_slot = pick_slot | ({SLOT_BITS{pick[b]}} & held_slot[b]);
      pick_key = pick_key | ({KEY_BITS{pick[b]}} & held_key[b]);
      pick_lanes = pick_lanes | ({LANES{pick[b]}} & held_lanes[b]);
      pick_starts = pick_starts | ({LANES{pick[b]}} & held_starts[b]);
    end
  end

  assign any_held = held_valid != '0;
  assign take = port_rst_n & (~out_valid | desc_ready);

  // buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      last_bank <= '0;
      credit_hub <= '0;
      bank_wb_desc_credit <= '0;
    end else begin
      held_valid <= (held_valid & ~(take ? pick : '0)) | arrive_valid;
      if (take && any_held) begin
        last_bank <= pick_index;
      end
      credit_hub <= take ? pick : '0;
      bank_wb_desc_credit <= credit_hub;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (arrive_valid[b]) begin
        held_slot[b] <= arrive_slot[b];
        held_key[b] <= bank_bin_key(3'(b), arrive_bin[b]);
        held_lanes[b] <= arrive_lanes[b];
        held_starts[b] <= arrive_starts[b];
      end
    end
  end

  // port register, enabled straight from the desc_ready pin
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= any_held;
    end
  end

  always_ff @(posedge clk) begin
    if (take && any_held) begin
      desc_slot <= pick_slot;
      desc_key <= pick_key;
      desc_lane_valid <= pick_lanes;
      desc_key_start <= pick_starts;
    end
  end

  assign desc_valid = out_valid & ~scan_mode;

endmodule
