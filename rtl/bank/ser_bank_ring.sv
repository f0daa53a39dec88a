// Bank ring station: one register a hop, performing the words addressed to it
module ser_bank_ring
  import ser_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  bank_index,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic [2:0]  phase,
  input  logic [15:0] rounds,
  input  logic [9:0]  round_records,
  input  logic [15:0] count_cycles,
  input  logic [15:0] scan_cycles,
  input  logic [15:0] scatter_cycles,
  input  logic [15:0] readout_cycles
);

  logic        hit;
  logic [15:0] value;
  logic [31:0] out_data;

  assign hit = ring_in_valid
            && !ring_in_data[RING_DONE]
            && ring_in_data[RING_UNIT_LSB +: 7] == 7'd0
            && ring_in_data[RING_STATION_LSB +: 4] == 4'(bank_index) + 4'd1;

  // station registers, threshold (2) reads 0 in this revision
  always_comb begin
    case (ring_in_data[RING_REG_LSB +: 3])
      3'd0: value = {13'd0, phase};
      3'd1: value = rounds;
      3'd3: value = {6'd0, round_records};
      3'd4: value = count_cycles;
      3'd5: value = scan_cycles;
      3'd6: value = scatter_cycles;
      3'd7: value = readout_cycles;
      default: value = '0;
    endcase
  end

  always_comb begin
    out_data = ring_in_data;
    if (hit) begin
      out_data[RING_DONE] = 1'b1;
      if (!ring_in_data[RING_WRITE]) begin
        out_data[15:0] = value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_data;
    end
  end

endmodule
