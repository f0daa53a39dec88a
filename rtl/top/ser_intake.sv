// Intake port, hash and record crossbar
//
// Beats enter a port register next to the pins, with a skid register behind
// it, so that intake_ready can come from a flop and a beat can still pass
// every cycle. The work register holds the hashed beat and sends each bank the
// first two of its waiting threads a cycle, as far as the bank's credits and
// open round allow, and keeps the rest for the next cycles. Records leave
// through a hub register and a channel register beside each bank.
module ser_intake
  import ser_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,
  input  logic                          scan_mode,

  input  logic                          intake_valid,
  output logic                          intake_ready,
  input  logic [7:0]                    intake_lane_valid,
  input  logic [95:0]                   intake_key,
  input  logic [87:0]                   intake_ptr,
  input  logic                          intake_last,

  input  logic                          started,
  input  logic [BANKS-1:0]              room_one,
  input  logic [BANKS-1:0]              room_two,
  input  logic [BANKS-1:0]              round_close,
  output logic [BANKS-1:0]              send_one,
  output logic [BANKS-1:0]              send_two,
  output logic                          batch_end,
  output logic                          batch_taken,

  output logic [BANKS-1:0][1:0]         bank_rec_valid,
  output logic [BANKS-1:0][17:0]        bank_rec_bin,
  output logic [BANKS-1:0][21:0]        bank_rec_ptr,
  output logic [BANKS-1:0]              bank_rec_close,
  input  logic [BANKS-1:0][1:0]         bank_rec_credit
);

  localparam int BEAT_LANES = 8;
  localparam int RECORD_BITS = BIN_BITS + PTR_BITS;

  // port register
  logic                                 port_valid;
  logic [BEAT_LANES-1:0]                port_lanes;
  logic [95:0]                          port_key;
  logic [87:0]                          port_ptr;
  logic                                 port_last;

  // skid register
  logic                                 skid_valid;
  logic [BEAT_LANES-1:0]                skid_lanes;
  logic [95:0]                          skid_key;
  logic [87:0]                          skid_ptr;
  logic                                 skid_last;

  // work register, with each bank's lanes as a mask
  logic                                 work_valid;
  logic [BEAT_LANES-1:0]                work_pending;
  logic [BANKS-1:0][BEAT_LANES-1:0]     work_lanes_of;
  logic [BEAT_LANES-1:0][RECORD_BITS-1:0] work_record;
  logic                                 work_last;

  // beat flow
  logic                                 ready_q;
  logic                                 transfer;
  logic                                 work_done;
  logic                                 work_free;
  logic                                 port_moves;
  logic                                 skid_load;
  logic [2:0]                           occupancy_next;

  // next beat for the work register
  logic                                 next_valid;
  logic [BEAT_LANES-1:0]                next_lanes;
  logic [95:0]                          next_key;
  logic [87:0]                          next_ptr;
  logic                                 next_last;
  logic [BEAT_LANES-1:0][2:0]           next_bank;
  logic [BANKS-1:0][BEAT_LANES-1:0]     next_lanes_of;
  logic [BEAT_LANES-1:0][RECORD_BITS-1:0] next_record;

  // dispatch
  logic [BANKS-1:0]                     allow_one;
  logic [BANKS-1:0]                     allow_two;
  logic [BANKS-1:0]                     bank_done;
  logic [BANKS-1:0][BEAT_LANES-1:0]     sent_of;
  logic [BEAT_LANES-1:0]                lane_sent;

  assign intake_ready = ready_q & ~scan_mode;
  assign transfer = intake_valid & intake_ready;

  assign work_free = ~work_valid | work_done;
  assign port_moves = port_valid & (work_free | ~skid_valid);
  assign skid_load = port_valid & (work_free ? skid_valid : ~skid_valid);
  assign occupancy_next = 3'(port_valid) + 3'(skid_valid) + 3'(work_valid) + 3'(transfer) - 3'(work_done);

  // Ready is a flop, so it must leave room for a beat that arrives while the
  // work register stalls. It stays high only while at most two beats are held.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= started & (occupancy_next < 3'd3);
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer | (port_valid & ~port_moves);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      port_lanes <= intake_lane_valid;
      port_key <= intake_key;
      port_ptr <= intake_ptr;
      port_last <= intake_last;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load | (skid_valid & ~work_free);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_lanes <= port_lanes;
      skid_key <= port_key;
      skid_ptr <= port_ptr;
      skid_last <= port_last;
    end
  end

  // hash of the next beat
  assign next_valid = skid_valid | port_valid;
  assign next_lanes = skid_valid ? skid_lanes : port_lanes;
  assign next_key = skid_valid ? skid_key : port_key;
  assign next_ptr = skid_valid ? skid_ptr : port_ptr;
  assign next_last = skid_valid ? skid_last : port_last;

  for (genvar i = 0; i < BEAT_LANES; i++) begin : g_hash
    assign next_bank[i] = key_bank(next_key[12*i +: 12]);
    assign next_record[i] = {key_bin(next_key[12*i +: 12]), next_ptr[11*i +: 11]};
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign next_lanes_of[b][i] = next_bank[i] == 3'(b);
    end
  end

  // work register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      work_pending <= '0;
    end else if (work_free) begin
      work_valid <= next_valid;
      work_pending <= next_valid ? next_lanes : '0;
    end else begin
      work_pending <= work_pending & ~lane_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (work_free && next_valid) begin
      work_lanes_of <= next_lanes_of;
      work_record <= next_record;
      work_last <= next_last;
    end
  end

  // Each bank takes its first two waiting lanes, as far as its credits and
  // open round allow. Records go out through a hub register and a channel
  // register beside the bank.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BEAT_LANES-1:0]    match;
    logic [BEAT_LANES-1:0]    below_one;
    logic [BEAT_LANES-1:0]    paired;
    logic [BEAT_LANES-1:0]    below_two;
    logic [BEAT_LANES-1:0]    first;
    logic [BEAT_LANES-1:0]    second;
    logic                     has_one;
    logic                     has_two;
    logic                     has_three;
    logic [RECORD_BITS-1:0]   record_one;
    logic [RECORD_BITS-1:0]   record_two;
    logic [4:0]               credit;
    logic [1:0]               credit_return;
    logic [4:0]               credit_base;
    logic [1:0]               hub_valid;
    logic                     hub_close;
    logic [RECORD_BITS-1:0]   hub_one;
    logic [RECORD_BITS-1:0]   hub_two;

    assign match = work_pending & work_lanes_of[b];

    // matches in lower lanes, as prefix ORs in three levels
    always_comb begin
      below_one = match << 1;
      for (int level = 0; level < 3; level++) begin
        below_one = below_one | (below_one << (1 << level));
      end
    end

    assign paired = match & below_one;

    always_comb begin
      below_two = paired << 1;
      for (int level = 0; level < 3; level++) begin
        below_two = below_two | (below_two << (1 << level));
      end
    end

    assign first = match & ~below_one;
    assign second = paired & ~below_two;
    assign has_one = |match;
    assign has_two = |paired;
    assign has_three = |(match & below_two);

    // what the bank takes this cycle
    assign allow_one[b] = room_one[b] & (credit != 5'd0);
    assign allow_two[b] = room_two[b] & (credit > 5'd1);
    assign send_one[b] = has_one & allow_one[b];
    assign send_two[b] = has_two & allow_two[b];
    assign bank_done[b] = ~has_one
                        | (allow_one[b] & (~has_two | (allow_two[b] & ~has_three)));
    assign sent_of[b] = (first & {BEAT_LANES{allow_one[b]}}) | (second & {BEAT_LANES{allow_two[b]}});

    // record crossbar
    always_comb begin
      record_one = '0;
      record_two = '0;
      for (int i = 0; i < BEAT_LANES; i++) begin
        record_one = record_one | ({RECORD_BITS{first[i]}} & work_record[i]);
        record_two = record_two | ({RECORD_BITS{second[i]}} & work_record[i]);
      end
    end

    // hub register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hub_valid <= '0;
        hub_close <= 1'b0;
      end else begin
        hub_valid <= {send_two[b], send_one[b]};
        hub_close <= round_close[b];
      end
    end

    always_ff @(posedge clk) begin
      if (send_one[b]) begin
        hub_one <= record_one;
        hub_two <= record_two;
      end
    end

    // channel register beside the bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_rec_valid[b] <= '0;
        bank_rec_close[b] <= 1'b0;
      end else begin
        bank_rec_valid[b] <= hub_valid;
        bank_rec_close[b] <= hub_close;
      end
    end

    always_ff @(posedge clk) begin
      if (hub_valid[0]) begin
        bank_rec_bin[b] <= {hub_two[RECORD_BITS-1:PTR_BITS], hub_one[RECORD_BITS-1:PTR_BITS]};
        bank_rec_ptr[b] <= {hub_two[PTR_BITS-1:0], hub_one[PTR_BITS-1:0]};
      end
    end

    // record credits; the sum with the returned credits is formed early,
    // and the late send count only selects among three values
    assign credit_base = credit + 5'(credit_return);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return <= '0;
        credit <= 5'(REC_CREDITS);
      end else begin
        credit_return <= bank_rec_credit[b];
        if (send_two[b]) begin
          credit <= credit_base - 5'd2;
        end else if (send_one[b]) begin
          credit <= credit_base - 5'd1;
        end else begin
          credit <= credit_base;
        end
      end
    end
  end

  always_comb begin
    lane_sent = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_sent = lane_sent | sent_of[b];
    end
  end

  assign work_done = work_valid & (&bank_done);
  assign batch_end = work_done & work_last;

  // batch count for the top station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_taken <= 1'b0;
    end else begin
      batch_taken <= transfer & intake_last;
    end
  end

endmodule
