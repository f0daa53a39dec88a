// Prefix scan of the bin counts into list starts, and the window table.
// Word i of both count RAMs is read in cycle i, giving bins 12i to 12i+11. Three stages turn the
// twelve counts into start values: pair sums, prefixes inside each six-bin half, then the absolute
// running sum, after which the starts are written back in place as cursors. A window table entry
// is written as the running sum leaves its 32-position window, and the last window gets the rest.
module ser_bank_scan
  import ser_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  output logic                     scatter_start,

  output logic                     read,
  output logic [5:0]               read_word,
  input  logic                     word_valid,
  input  logic [1:0][59:0]         word,
  output logic                     write,
  output logic [5:0]               write_word,
  output logic [1:0][59:0]         write_data,

  output logic [WINDOWS-1:0][5:0]  window_lanes
);

  localparam int FB = COUNT_FIELD_BITS;

  // scatter_start comes three cycles before the last start value is written, and the scatter reads
  // its first cursor word two cycles after it. The count bypass covers the start values that this
  // read misses, and its own write follows the last of them.
  localparam int SCATTER_CYCLE = COUNT_WORDS + 1;

  // read sequence
  logic       busy;
  logic [5:0] cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      scatter_start <= 1'b0;
    end else begin
      scatter_start <= busy && cycle == 6'(SCATTER_CYCLE - 1);
      if (start) begin
        busy <= 1'b1;
      end else if (cycle == 6'(SCATTER_CYCLE - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cycle <= 6'd1;
    end else if (busy) begin
      cycle <= cycle + 6'd1;
    end
  end

  // word 0 is read in the start cycle
  assign read = start || (busy && cycle < 6'(COUNT_WORDS));
  assign read_word = start ? 6'd0 : cycle;

  // stage 1: pair sums
  logic                      pair_valid;
  logic [1:0][2:0][FB-1:0]   pair_first;
  logic [1:0][2:0][FB-1:0]   pair_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= word_valid;
    end
  end

  // The count RAMs' read port serves the count and scatter phases as well, so stage 1 loads only a
  // scan word and the rest of the scan datapath stays still outside the scan.
  for (genvar h = 0; h < 2; h++) begin : g_pair
    for (genvar j = 0; j < 3; j++) begin : g_sum
      always_ff @(posedge clk) begin
        if (word_valid) begin
          pair_first[h][j] <= word[h][2*j*FB +: FB];
          pair_sum[h][j] <= word[h][2*j*FB +: FB] + word[h][(2*j+1)*FB +: FB];
        end
      end
    end
  end

  // stage 2: exclusive prefixes inside each half
  logic                      half_valid;
  logic [1:0][5:1][FB-1:0]   half_prefix;
  logic [1:0][FB-1:0]        half_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= pair_valid;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      half_prefix[h][1] <= pair_first[h][0];
      half_prefix[h][2] <= pair_sum[h][0];
      half_prefix[h][3] <= pair_sum[h][0] + pair_first[h][1];
      half_prefix[h][4] <= pair_sum[h][0] + pair_sum[h][1];
      half_prefix[h][5] <= pair_sum[h][0] + pair_sum[h][1] + pair_first[h][2];
      half_total[h] <= pair_sum[h][0] + pair_sum[h][1] + pair_sum[h][2];
    end
  end

  // stage 3: absolute starts and running sum
  logic [FB-1:0] sum;
  logic [4:0]    window_before;
  logic [5:0]    next_word;
  logic          last_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sum <= '0;
      next_word <= '0;
    end else if (half_valid) begin
      sum <= sum + half_total[0] + half_total[1];
      next_word <= next_word + 6'd1;
    end
    if (half_valid) begin
      window_before <= sum[9:5];
      write_word <= next_word;
      write_data[0][FB-1:0] <= sum;
      write_data[1][FB-1:0] <= sum + half_total[0];
      for (int k = 1; k < COUNT_FIELDS; k++) begin
        write_data[0][k*FB +: FB] <= sum + half_prefix[0][k];
        write_data[1][k*FB +: FB] <= sum + half_total[0] + half_prefix[1][k];
      end
    end
  end

  assign last_write = write_word == 6'(COUNT_WORDS - 1);

  // window table
  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (start) begin
        window_lanes[w] <= '0;
      end else if (write) begin
        if (5'(w) >= window_before && 5'(w) < sum[9:5]) begin
          window_lanes[w] <= 6'd32;
        end
        if (last_write && 5'(w) == sum[9:5]) begin
          window_lanes[w] <= {1'b0, sum[4:0]};
        end
      end
    end
  end

endmodule
