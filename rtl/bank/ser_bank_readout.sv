// Readout: list reads in rotation order, lane pairs to the remap slices, and descriptors.
// Each window with valid lanes becomes a warp, started with the slot that the bank holds and read
// as 16 lane pairs in the order that the cycle counter t gives, two cycles ahead of the wb
// outputs. Key starts are found on the fly, since consecutive pairs of the rotation are
// neighbours in the list except across its wrap, where the first pair's lower bin is kept.
// A finished warp waits in the accumulator if the previous descriptor still lacks its credit,
// and no warp starts while a descriptor waits.
module ser_bank_readout
  import ser_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [2:0]               bank_index,

  input  logic                     start,
  input  logic [WINDOWS-1:0][5:0]  window_lanes,
  output logic                     busy,
  output logic                     done,

  input  logic                     slot_grant,
  input  logic [5:0]               slot_id,
  output logic                     slot_taken,

  output logic                     list_read,
  output logic [7:0]               list_addr,
  input  logic [1:0][31:0]         list_data,

  output logic                     wb_valid,
  output logic [5:0]               wb_slot,
  output logic [21:0]              wb_ptr,
  output logic                     wb_desc_valid,
  output logic [5:0]               wb_desc_slot,
  output logic [8:0]               wb_desc_bin,
  output logic [31:0]              wb_desc_lane_valid,
  output logic [31:0]              wb_desc_key_start,
  input  logic                     wb_desc_credit
);

  // rotation counter, reset everywhere in the same cycle
  logic [3:0] t;
  logic [3:0] t_ahead;
  logic [3:0] pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t <= '0;
    end else begin
      t <= t + 4'd1;
    end
  end

  assign t_ahead = t + 4'd2;
  assign pair = {bank_index + t_ahead[3:1], t_ahead[0]};

  // slot and credit inputs
  logic       grant_q;
  logic [5:0] grant_slot_q;
  logic       credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      grant_q <= slot_grant;
      credit_q <= wb_desc_credit;
    end
  end

  always_ff @(posedge clk) begin
    grant_slot_q <= slot_id;
  end

  // window and warp sequencing
  logic       window_left;
  logic [3:0] window;
  logic       reading;
  logic [3:0] pair_count;
  logic [5:0] warp_lanes;
  logic [5:0] warp_slot;
  logic       slot_held;
  logic [5:0] slot_value;
  logic       warp_start;
  logic       desc_full;
  logic       acc_ready;
  logic       last_read;

  assign warp_start = window_left && !reading && slot_held && !desc_full && !acc_ready;
  assign last_read = reading && pair_count == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_left <= 1'b0;
      reading <= 1'b0;
      slot_held <= 1'b0;
      slot_taken <= 1'b0;
    end else begin
      slot_taken <= warp_start;
      if (grant_q) begin
        slot_held <= 1'b1;
      end else if (warp_start) begin
        slot_held <= 1'b0;
      end
      if (start) begin
        window_left <= window_lanes[0] != 6'd0;
      end else if (last_read) begin
        window_left <= window != 4'(WINDOWS - 1) && window_lanes[window + 4'd1] != 6'd0;
      end
      if (warp_start) begin
        reading <= 1'b1;
      end else if (last_read) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_q) begin
      slot_value <= grant_slot_q;
    end
    if (start) begin
      window <= '0;
    end else if (last_read) begin
      window <= window + 4'd1;
    end
    if (warp_start) begin
      pair_count <= 4'd1;
      warp_slot <= slot_value;
      warp_lanes <= window_lanes[window];
    end else if (reading) begin
      pair_count <= pair_count + 4'd1;
    end
  end

  // list read: positions 32w+2m and 32w+2m+1, on different RAMs
  logic issue;

  assign issue = warp_start || reading;
  assign list_read = issue;
  assign list_addr = {window, pair};

  // read data stage
  logic       data_valid;
  logic [3:0] data_pair;
  logic       data_swap;
  logic       data_first;
  logic       data_last;
  logic [5:0] data_slot;
  logic [5:0] data_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    data_pair <= pair;
    data_swap <= ^{window, pair};
    data_first <= warp_start;
    data_last <= last_read;
    data_slot <= warp_start ? slot_value : warp_slot;
    data_lanes <= warp_start ? window_lanes[window] : warp_lanes;
  end

  logic [19:0] lower;
  logic [19:0] upper;

  assign lower = data_swap ? list_data[1][19:0] : list_data[0][19:0];
  assign upper = data_swap ? list_data[0][19:0] : list_data[1][19:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_slot <= '0;
      wb_ptr <= '0;
    end else begin
      wb_valid <= data_valid;
      if (data_valid) begin
        wb_slot <= data_slot;
        wb_ptr <= {upper[10:0], lower[10:0]};
      end
    end
  end

  // key start stage
  logic       key_valid;
  logic [3:0] key_pair;
  logic       key_first;
  logic       key_last;
  logic [5:0] key_slot;
  logic [5:0] key_lanes;
  logic [8:0] key_lower;
  logic [8:0] key_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_pair <= data_pair;
    key_first <= data_first;
    key_last <= data_last;
    key_slot <= data_slot;
    key_lanes <= data_lanes;
    key_lower <= lower[19:11];
    key_upper <= upper[19:11];
  end

  // warp accumulator
  logic [31:0] acc_start;
  logic [8:0]  acc_bin;
  logic [5:0]  acc_slot;
  logic [5:0]  acc_lanes;
  logic [8:0]  prev_upper;
  logic [8:0]  first_lower;
  logic [3:0]  first_pair;

  logic [31:0] merged_start;
  logic [8:0]  merged_bin;
  logic [5:0]  merged_slot;
  logic [5:0]  merged_lanes;
  logic [31:0] lane_mask;

  always_comb begin
    merged_start = key_first ? '0 : acc_start;
    merged_bin = acc_bin;
    merged_slot = key_first ? key_slot : acc_slot;
    merged_lanes = key_first ? key_lanes : acc_lanes;
    merged_start[{key_pair, 1'b1}] = key_upper != key_lower;
    merged_start[{key_pair, 1'b0}] = key_pair == 4'd0 || (!key_first && key_lower != prev_upper);
    if (key_pair == 4'd0) begin
      merged_bin = key_lower;
    end
    // the rotation wrapped: the first pair's lower lane follows this pair's upper lane
    if (key_last && first_pair != 4'd0) begin
      merged_start[{first_pair, 1'b0}] = first_lower != key_upper;
    end
    for (int i = 0; i < LANES; i++) begin
      lane_mask[i] = 6'(i) < merged_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid && !(key_last && !desc_full)) begin
      acc_start <= merged_start;
      acc_bin <= merged_bin;
      acc_slot <= merged_slot;
      acc_lanes <= merged_lanes;
    end
    if (key_valid) begin
      prev_upper <= key_upper;
    end
    if (key_valid && key_first) begin
      first_lower <= key_lower;
      first_pair <= key_pair;
    end
  end

  // descriptor, sent with the credit in the cycle after it is loaded
  logic load;
  logic load_from_key;
  logic send;
  logic credit;
  logic credit_avail;

  assign load_from_key = key_valid && key_last && !desc_full;
  assign load = load_from_key || (acc_ready && !desc_full);
  assign credit_avail = credit || credit_q;
  assign send = (desc_full || load) && credit_avail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b1;
      desc_full <= 1'b0;
      acc_ready <= 1'b0;
      wb_desc_valid <= 1'b0;
      wb_desc_slot <= '0;
      wb_desc_bin <= '0;
      wb_desc_lane_valid <= '0;
      wb_desc_key_start <= '0;
    end else begin
      credit <= credit_avail && !send;
      desc_full <= (desc_full || load) && !send;
      wb_desc_valid <= send;
      if (key_valid && key_last && desc_full) begin
        acc_ready <= 1'b1;
      end else if (load) begin
        acc_ready <= 1'b0;
      end
      if (load_from_key) begin
        wb_desc_slot <= merged_slot;
        wb_desc_bin <= merged_bin;
        wb_desc_lane_valid <= lane_mask;
        wb_desc_key_start <= merged_start & lane_mask;
      end else if (load) begin
        // no warp reaches the key stage while the accumulator waits, so lane_mask is its own
        wb_desc_slot <= acc_slot;
        wb_desc_bin <= acc_bin;
        wb_desc_lane_valid <= lane_mask;
        wb_desc_key_start <= acc_start & lane_mask;
      end
    end
  end

  // round end: every warp read and its descriptor sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && !window_left && !reading && !data_valid && !key_valid && !acc_ready && !desc_full && !done;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
