// Remap crossbar from the banks' lane pairs to the remap slices
//
// In a cycle with counter value t, bank p sends the pair for slice
// (p + t[3:1]) mod 8, so slice q takes bank (q - t[3:1]) mod 8 and no two
// banks meet on a slice. A pair passes a channel register beside its bank,
// the rotation into a hub register, and a channel register beside the slice's
// bank, so it reaches the rw pins three cycles after wb with rw_pair = t[0].
module ser_remap_xbar
  import ser_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [BANKS-1:0]              bank_wb_valid,
  input  logic [BANKS-1:0][SLOT_BITS-1:0] bank_wb_slot,
  input  logic [BANKS-1:0][2*PTR_BITS-1:0] bank_wb_ptr,

  output logic [BANKS-1:0]              bank_rw_valid,
  output logic [BANKS-1:0][SLOT_BITS-1:0] bank_rw_slot,
  output logic [BANKS-1:0]              bank_rw_pair,
  output logic [BANKS-1:0][2*PTR_BITS-1:0] bank_rw_ptr
);

  localparam int PAIR_BITS = 1 + SLOT_BITS + 2 * PTR_BITS;

  // cycle counter shared with the banks, and its value one cycle back
  logic [3:0]                           cycle;
  logic [3:0]                           wb_phase;

  // channel register beside each sending bank
  logic [BANKS-1:0]                     in_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]      in_slot;
  logic [BANKS-1:0][2*PTR_BITS-1:0]     in_ptr;

  // rotation
  logic [BANKS-1:0][PAIR_BITS-1:0]      rotate_in;
  logic [BANKS-1:0][PAIR_BITS-1:0]      rotate_one;
  logic [BANKS-1:0][PAIR_BITS-1:0]      rotate_two;
  logic [BANKS-1:0][PAIR_BITS-1:0]      rotate_out;

  // hub register
  logic [BANKS-1:0]                     hub_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]      hub_slot;
  logic [BANKS-1:0][2*PTR_BITS-1:0]     hub_ptr;
  logic                                 hub_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      wb_phase <= '0;
    end else begin
      cycle <= cycle + 4'd1;
      wb_phase <= cycle;
    end
  end

  // channel register beside each sending bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= bank_wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < BANKS; p++) begin
      if (bank_wb_valid[p]) begin
        in_slot[p] <= bank_wb_slot[p];
        in_ptr[p] <= bank_wb_ptr[p];
      end
    end
  end

  // slice q takes bank (q - wb_phase[3:1]) mod 8, in three shifter levels
  always_comb begin
    for (int q = 0; q < BANKS; q++) begin
      rotate_in[q] = {in_valid[q], in_slot[q], in_ptr[q]};
    end
    for (int q = 0; q < BANKS; q++) begin
      rotate_one[q] = wb_phase[1] ? rotate_in[(q + 7) % BANKS] : rotate_in[q];
    end
    for (int q = 0; q < BANKS; q++) begin
      rotate_two[q] = wb_phase[2] ? rotate_one[(q + 6) % BANKS] : rotate_one[q];
    end
    for (int q = 0; q < BANKS; q++) begin
      rotate_out[q] = wb_phase[3] ? rotate_two[(q + 4) % BANKS] : rotate_two[q];
    end
  end

  // hub register, then the channel register beside each receiving bank
  always_ff @(posedge clk) begin
    hub_pair <= wb_phase[0];
  end

  for (genvar q = 0; q < BANKS; q++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hub_valid[q] <= 1'b0;
        bank_rw_valid[q] <= 1'b0;
      end else begin
        hub_valid[q] <= rotate_out[q][PAIR_BITS-1];
        bank_rw_valid[q] <= hub_valid[q];
      end
    end

    always_ff @(posedge clk) begin
      if (rotate_out[q][PAIR_BITS-1]) begin
        hub_slot[q] <= rotate_out[q][PAIR_BITS-2 -: SLOT_BITS];
        hub_ptr[q] <= rotate_out[q][2*PTR_BITS-1:0];
      end
      if (hub_valid[q]) begin
        bank_rw_slot[q] <= hub_slot[q];
        bank_rw_pair[q] <= hub_pair;
        bank_rw_ptr[q] <= hub_ptr[q];
      end
    end
  end

endmodule
