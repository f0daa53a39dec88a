// Remap lookup port
//
// A lookup takes six cycles: the port register, a fan-out register beside
// each bank driving lk_valid and lk_slot, the bank's three cycles, and the
// answer register in the strip below each bank. The answer register loads
// only for a lookup, so remap_rsp_ptr holds between answers.
module ser_remap_lookup
  import ser_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,
  input  logic                          scan_mode,

  input  logic                          remap_req_valid,
  input  logic [SLOT_BITS-1:0]          remap_req_slot,
  output logic                          remap_rsp_valid,
  output logic [BANKS*4*PTR_BITS-1:0]   remap_rsp_ptr,

  output logic [BANKS-1:0]              bank_lk_valid,
  output logic [BANKS-1:0][SLOT_BITS-1:0] bank_lk_slot,
  input  logic [BANKS-1:0][4*PTR_BITS-1:0] bank_lk_ptr
);

  localparam int BANK_LATENCY = 3;

  logic                                 req_valid;
  logic [SLOT_BITS-1:0]                 req_slot;
  logic [BANKS-1:0][BANK_LATENCY-1:0]   answer_due;
  logic                                 rsp_valid_q;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= remap_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (remap_req_valid) begin
      req_slot <= remap_req_slot;
    end
  end

  // Fan-out register and answer register of each bank. The fan-out copies
  // and their timing flops are logically equal and must survive synthesis as
  // separate registers beside their banks.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_lk_valid[b] <= 1'b0;
        answer_due[b] <= '0;
      end else begin
        bank_lk_valid[b] <= req_valid;
        answer_due[b] <= {answer_due[b][BANK_LATENCY-2:0], bank_lk_valid[b]};
      end
    end

    always_ff @(posedge clk) begin
      if (req_valid) begin
        bank_lk_slot[b] <= req_slot;
      end
      if (answer_due[b][BANK_LATENCY-1]) begin
        remap_rsp_ptr[4*PTR_BITS*b +: 4*PTR_BITS] <= bank_lk_ptr[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= answer_due[0][BANK_LATENCY-1];
    end
  end

  assign remap_rsp_valid = rsp_valid_q & ~scan_mode;

endmodule
