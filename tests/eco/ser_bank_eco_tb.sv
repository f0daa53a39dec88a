// Testbench for the warp-boundary padding of the ECO revision of ser_bank
`timescale 1ns / 1ps

module ser_bank_eco_tb;

  localparam int BANK = 5;
  localparam int CYCLE_LIMIT = 200000;

  // expected warp: round (mod 4), valid lanes and the bin of each lane
  typedef logic [295:0] warp_t;

  function automatic logic [1:0] warp_round(input warp_t warp);
    return warp[295:294];
  endfunction

  function automatic int warp_lanes(input warp_t warp);
    return int'(warp[293:288]);
  endfunction

  function automatic int warp_bin(input warp_t warp, input int lane);
    return int'(warp[9 * lane +: 9]);
  endfunction

  // clock and reset
  real  period_ns = 1.25;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  bit   reset_done = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // partition ports
  logic        rec_close = 1'b0;
  logic [1:0]  rec_valid = '0;
  logic [17:0] rec_bin = '0;
  logic [21:0] rec_ptr = '0;
  logic [1:0]  rec_credit;
  logic        rec_start;
  logic        slot_grant = 1'b0;
  logic [5:0]  slot_id = '0;
  logic        slot_taken;
  logic        wb_valid;
  logic [5:0]  wb_slot;
  logic [21:0] wb_ptr;
  logic        wb_desc_valid;
  logic [5:0]  wb_desc_slot;
  logic [8:0]  wb_desc_bin;
  logic [31:0] wb_desc_lane_valid;
  logic [31:0] wb_desc_key_start;
  logic        wb_desc_credit = 1'b0;
  logic        rw_valid;
  logic [5:0]  rw_slot;
  logic        rw_pair;
  logic [21:0] rw_ptr;
  logic        lk_valid = 1'b0;
  logic [5:0]  lk_slot = '0;
  logic [43:0] lk_ptr;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [3:0]  scan_out;

  ser_bank dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .bank_index         (3'(BANK)),
    .rec_valid          (rec_valid),
    .rec_bin            (rec_bin),
    .rec_ptr            (rec_ptr),
    .rec_close          (rec_close),
    .rec_credit         (rec_credit),
    .rec_start          (rec_start),
    .slot_grant         (slot_grant),
    .slot_id            (slot_id),
    .slot_taken         (slot_taken),
    .wb_valid           (wb_valid),
    .wb_slot            (wb_slot),
    .wb_ptr             (wb_ptr),
    .wb_desc_valid      (wb_desc_valid),
    .wb_desc_slot       (wb_desc_slot),
    .wb_desc_bin        (wb_desc_bin),
    .wb_desc_lane_valid (wb_desc_lane_valid),
    .wb_desc_key_start  (wb_desc_key_start),
    .wb_desc_credit     (wb_desc_credit),
    .rw_valid           (rw_valid),
    .rw_slot            (rw_slot),
    .rw_pair            (rw_pair),
    .rw_ptr             (rw_ptr),
    .lk_valid           (lk_valid),
    .lk_slot            (lk_slot),
    .lk_ptr             (lk_ptr),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out)
  );

  // results
  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == CYCLE_LIMIT) begin
      $display("ERROR watchdog: %0d cycles", CYCLE_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // reference model
  // Rounds are numbered from 0, and a record's pointer is its round (mod 4) and its index.
  int      record_bin [4][512];
  int      round_size [4];
  int      round_seen [4];
  bit      record_seen [4][512];
  warp_t   expected [$];
  int      padded_bins;
  int      refused_bins;
  int      padded_after_refusal;
  int      multi_words;
  int      last_word_pads;

  function automatic void model_round(input int round, input int threshold);
    int counts [512];
    int list_bin [512];
    int qualifying [43];
    int n;
    int s;
    int u;
    int pad;
    bit refused;
    warp_t warp;

    n = round_size[round % 4];
    for (int b = 0; b < 512; b++) begin
      counts[b] = 0;
      list_bin[b] = -1;
    end
    for (int i = 0; i < 43; i++) begin
      qualifying[i] = 0;
    end
    for (int i = 0; i < n; i++) begin
      counts[record_bin[round % 4][i]]++;
    end

    // padded starts
    s = 0;
    u = 0;
    refused = 1'b0;
    for (int b = 0; b < 512; b++) begin
      if (threshold != 0 && counts[b] >= threshold) begin
        qualifying[b / 12]++;
        pad = (32 - s % 32) % 32;
        if (s + pad + (n - u) <= 512) begin
          if (pad != 0) begin
            padded_bins++;
            if (refused) begin
              padded_after_refusal++;
            end
            if (b / 12 == 42) begin
              last_word_pads++;
            end
          end
          s += pad;
        end else begin
          refused_bins++;
          refused = 1'b1;
        end
      end
      for (int i = 0; i < counts[b]; i++) begin
        list_bin[s + i] = b;
      end
      s += counts[b];
      u += counts[b];
    end
    for (int i = 0; i < 43; i++) begin
      if (qualifying[i] > 1) begin
        multi_words++;
      end
    end

    // one warp for each window with records
    for (int w = 0; w < 16; w++) begin
      warp = '0;
      warp[295:294] = 2'(round);
      for (int l = 0; l < 32; l++) begin
        if (list_bin[32 * w + l] >= 0) begin
          if (warp_lanes(warp) != l) begin
            $display("ERROR model: window %0d has a hole", w);
            errors++;
          end
          warp[293:288] = 6'(l + 1);
          warp[9 * l +: 9] = 9'(list_bin[32 * w + l]);
        end
      end
      if (warp_lanes(warp) != 0) begin
        expected.push_back(warp);
      end
    end
  endfunction

  // record credits
  int credits = 16;
  int starts_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits = 16;
    end else if (reset_done) begin
      credits = credits + int'(rec_credit);
      if (rec_start) begin
        starts_seen++;
      end
    end
  end

  // Tasks drive the inputs on the falling edge, so every input is stable at the rising edge that
  // samples it.

  // records of one round in a random order, closed with the last one or a few cycles later
  task automatic send_round(input int round, input bit late_close);
    int order [];
    int n;
    int sent;
    int take;
    int pick;
    int swap;

    n = round_size[round % 4];
    order = new[n];
    for (int i = 0; i < n; i++) begin
      order[i] = i;
    end
    for (int i = n - 1; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end

    while (starts_seen <= round) begin
      @(posedge clk);
    end
    sent = 0;
    while (sent < n) begin
      @(negedge clk);
      take = 0;
      if (credits >= 2 && n - sent >= 2 && $urandom_range(3) != 0) begin
        take = 2;
      end else if (credits >= 1 && $urandom_range(4) != 0) begin
        take = 1;
      end
      rec_valid = '0;
      rec_close = 1'b0;
      for (int j = 0; j < take; j++) begin
        rec_valid[j] = 1'b1;
        rec_bin[9 * j +: 9] = 9'(record_bin[round % 4][order[sent + j]]);
        rec_ptr[11 * j +: 11] = {2'(round), 9'(order[sent + j])};
      end
      if (sent + take == n && !late_close) begin
        rec_close = 1'b1;
      end
      credits = credits - take;
      sent += take;
    end
    @(negedge clk);
    rec_valid = '0;
    rec_close = 1'b0;
    if (late_close) begin
      repeat ($urandom_range(3)) @(negedge clk);
      rec_close = 1'b1;
      @(negedge clk);
      rec_close = 1'b0;
    end
  endtask

  // ring accesses to this bank's station
  logic [31:0] ring_reply;
  bit          ring_replied;

  always @(posedge clk) begin
    if (reset_done && ring_out_valid) begin
      ring_reply <= ring_out_data;
      ring_replied <= 1'b1;
    end
  end

  task automatic ring_access(input bit write, input int register, input int data, output int value);
    @(negedge clk);
    ring_replied = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, write, 7'd0, 4'(BANK + 1), 3'(register), 16'(data)};
    @(negedge clk);
    ring_in_valid = 1'b0;
    while (!ring_replied) begin
      @(negedge clk);
    end
    if (!ring_reply[31]) begin
      fail($sformatf("ring word to register %0d not performed", register));
    end
    value = int'(ring_reply[15:0]);
  endtask

  task automatic write_threshold(input int threshold);
    int value;
    ring_access(1'b1, 2, threshold, value);
  endtask

  task automatic set_threshold(input int threshold);
    int value;
    write_threshold(threshold);
    ring_access(1'b0, 2, 0, value);
    if (value != threshold) begin
      fail($sformatf("threshold reads %0d after a write of %0d", value, threshold));
    end
  endtask

  // slot grants: the bank holds at most one slot
  bit       slot_held = 1'b0;
  int       next_slot = 0;

  always @(posedge clk) begin
    slot_grant <= 1'b0;
    if (!rst_n) begin
      slot_held = 1'b0;
    end else begin
      if (reset_done && slot_taken) begin
        slot_held = 1'b0;
      end
      if (!slot_held && $urandom_range(2) != 0) begin
        slot_grant <= 1'b1;
        slot_id <= 6'(next_slot);
        next_slot = (next_slot + 1) % 64;
        slot_held = 1'b1;
      end
    end
  end

  // descriptor credits come back after a random delay
  int credit_wait = 0;

  always @(posedge clk) begin
    wb_desc_credit <= 1'b0;
    if (credit_wait > 0) begin
      credit_wait--;
      if (credit_wait == 0) begin
        wb_desc_credit <= 1'b1;
      end
    end
    if (reset_done && wb_desc_valid) begin
      credit_wait = 1 + $urandom_range(5);
    end
  end

  // lane pairs by the rotation, and the pairs for this bank's own slice looped back to rw
  logic [3:0]          t;
  logic [10:0]         lane_ptr [64][32];
  logic [31:0]         lane_written [64];
  logic [1:0]          loop_valid;
  logic [1:0][5:0]     loop_slot;
  logic [1:0]          loop_pair;
  logic [1:0][21:0]    loop_ptr;
  int                  slice;
  int                  lane;

  always @(posedge clk) begin
    if (!rst_n) begin
      t <= '0;
      loop_valid <= '0;
      for (int i = 0; i < 64; i++) begin
        lane_written[i] <= '0;
      end
    end else begin
      t <= t + 4'd1;
      loop_valid <= {loop_valid[0], 1'b0};
      if (reset_done && wb_valid) begin
        slice = (BANK + int'(t[3:1])) % 8;
        lane = 4 * slice + 2 * int'(t[0]);
        lane_ptr[wb_slot][lane] <= wb_ptr[10:0];
        lane_ptr[wb_slot][lane + 1] <= wb_ptr[21:11];
        lane_written[wb_slot][lane] <= 1'b1;
        lane_written[wb_slot][lane + 1] <= 1'b1;
        if (slice == BANK) begin
          loop_valid[0] <= 1'b1;
          loop_slot[0] <= wb_slot;
          loop_pair[0] <= t[0];
          loop_ptr[0] <= wb_ptr;
        end
      end
      loop_slot[1] <= loop_slot[0];
      loop_pair[1] <= loop_pair[0];
      loop_ptr[1] <= loop_ptr[0];
      if (reset_done && wb_desc_valid) begin
        lane_written[wb_desc_slot] <= '0;
      end
    end
  end

  assign rw_valid = loop_valid[1];
  assign rw_slot = loop_slot[1];
  assign rw_pair = loop_pair[1];
  assign rw_ptr = loop_ptr[1];

  // descriptor check against the model
  int      warps_checked = 0;
  warp_t   warp;
  logic [31:0] lane_mask;
  logic [31:0] key_start;
  logic [10:0] pointer;

  always @(posedge clk) begin
    if (reset_done && wb_desc_valid) begin
      warps_checked++;
      if (expected.size() == 0) begin
        fail($sformatf("descriptor for slot %0d with no warp expected", wb_desc_slot));
      end else begin
        warp = expected.pop_front();
        lane_mask = warp_lanes(warp) == 32 ? '1 : (32'd1 << warp_lanes(warp)) - 32'd1;
        key_start = 32'd1;
        for (int l = 1; l < 32; l++) begin
          key_start[l] = lane_mask[l] && warp_bin(warp, l) != warp_bin(warp, l - 1);
        end
        if (wb_desc_lane_valid != lane_mask) begin
          fail($sformatf("round %0d warp at bin %0d: lane_valid %h, expected %h", warp_round(warp),
                         warp_bin(warp, 0), wb_desc_lane_valid, lane_mask));
        end
        if (wb_desc_bin != warp_bin(warp, 0)) begin
          fail($sformatf("round %0d: warp bin %0d, expected %0d", warp_round(warp), wb_desc_bin, warp_bin(warp, 0)));
        end
        if (wb_desc_key_start != key_start) begin
          fail($sformatf("round %0d warp at bin %0d: key_start %h, expected %h", warp_round(warp),
                         warp_bin(warp, 0), wb_desc_key_start, key_start));
        end
        if (lane_written[wb_desc_slot] != '1) begin
          fail($sformatf("slot %0d: lanes %h written before the descriptor", wb_desc_slot,
                         lane_written[wb_desc_slot]));
        end
        for (int l = 0; l < warp_lanes(warp); l++) begin
          pointer = lane_ptr[wb_desc_slot][l];
          if (pointer[10:9] != warp_round(warp)) begin
            fail($sformatf("round %0d lane %0d: pointer %h of round %0d", warp_round(warp), l, pointer,
                           pointer[10:9]));
          end else if (record_bin[warp_round(warp)][pointer[8:0]] != int'(warp_bin(warp, l))) begin
            fail($sformatf("round %0d lane %0d: record of bin %0d where bin %0d belongs", warp_round(warp), l,
                           record_bin[warp_round(warp)][pointer[8:0]], warp_bin(warp, l)));
          end else if (record_seen[warp_round(warp)][pointer[8:0]]) begin
            fail($sformatf("round %0d: record %0d sent twice", warp_round(warp), pointer[8:0]));
          end else begin
            record_seen[warp_round(warp)][pointer[8:0]] = 1'b1;
            round_seen[warp_round(warp)]++;
          end
        end
      end
    end
  end

  // lookups of each finished warp's lanes in this bank's slice
  logic [2:0]        lookup_sent;
  logic [2:0][5:0]   lookup_slot;
  logic [2:0][43:0]  lookup_expected;
  logic [2:0][3:0]   lookup_lanes;
  logic [3:0]        lookup_wait;
  logic [5:0]        pending_slot;
  logic [43:0]       pending_ptr;
  logic [3:0]        pending_lanes;

  always @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
      lookup_sent <= '0;
      lookup_wait <= '0;
    end else begin
      lk_valid <= 1'b0;
      lookup_sent <= {lookup_sent[1:0], lk_valid};
      lookup_slot <= {lookup_slot[1:0], lk_slot};
      lookup_expected <= {lookup_expected[1:0], pending_ptr};
      lookup_lanes <= {lookup_lanes[1:0], pending_lanes};
      if (reset_done && wb_desc_valid) begin
        pending_slot <= wb_desc_slot;
        for (int l = 0; l < 4; l++) begin
          pending_ptr[11 * l +: 11] <= lane_ptr[wb_desc_slot][4 * BANK + l];
          pending_lanes[l] <= wb_desc_lane_valid[4 * BANK + l];
        end
        lookup_wait <= 4'd4;
      end else if (lookup_wait != 0) begin
        lookup_wait <= lookup_wait - 4'd1;
        if (lookup_wait == 4'd1) begin
          lk_valid <= 1'b1;
          lk_slot <= pending_slot;
        end
      end
      if (reset_done && lookup_sent[2]) begin
        for (int l = 0; l < 4; l++) begin
          if (lookup_lanes[2][l] && lk_ptr[11 * l +: 11] != lookup_expected[2][11 * l +: 11]) begin
            fail($sformatf("lookup of slot %0d lane %0d: %h, expected %h", lookup_slot[2], 4 * BANK + l,
                           lk_ptr[11 * l +: 11], lookup_expected[2][11 * l +: 11]));
          end
        end
      end
    end
  end

  // rounds
  int round_count = 0;

  function automatic int new_round(input int bin_list [], input int count_list []);
    int round;
    int n;
    round = round_count;
    round_count++;
    n = 0;
    for (int i = 0; i < bin_list.size(); i++) begin
      for (int j = 0; j < count_list[i]; j++) begin
        record_bin[round % 4][n] = bin_list[i];
        n++;
      end
    end
    round_size[round % 4] = n;
    round_seen[round % 4] = 0;
    for (int i = 0; i < 512; i++) begin
      record_seen[round % 4][i] = 1'b0;
    end
    return round;
  endfunction

  // a random round: a few hot bins around the threshold and many cold ones
  function automatic int random_round(input int threshold);
    int round;
    int n;
    int limit;
    int hot;
    int bin;
    int size;
    int last_hot;
    round = round_count;
    round_count++;
    limit = 64 + $urandom_range(448);
    hot = threshold == 0 ? 24 : threshold;
    n = 0;
    last_hot = -1;
    while (n < limit) begin
      bin = $urandom_range(511);
      size = $urandom_range(3) == 0 ? hot - 2 + $urandom_range(12) : 1 + $urandom_range(4);
      // every other hot group shares a scan word (12 bins) with the hot group
      // before it, so that a round has scan cycles with several qualifying
      // bins whatever the seed; the random test requires one
      if (size > 5) begin
        if (last_hot >= 0 && $urandom_range(1) == 1) begin
          // the last word holds bins 504 to 511 only
          bin = (last_hot / 12) * 12 + $urandom_range(last_hot >= 504 ? 7 : 11);
        end
        last_hot = bin;
      end
      for (int j = 0; j < size && n < limit; j++) begin
        record_bin[round % 4][n] = bin;
        n++;
      end
    end
    round_size[round % 4] = n;
    round_seen[round % 4] = 0;
    for (int i = 0; i < 512; i++) begin
      record_seen[round % 4][i] = 1'b0;
    end
    return round;
  endfunction

  // round that the model checks with the threshold the bank should use
  task automatic run_round(input int round, input int threshold, input bit late_close);
    send_round(round, late_close);
    model_round(round, threshold);
  endtask

  task automatic finish_rounds();
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d warps never came", expected.size()));
    end
    for (int r = (round_count > 4 ? round_count - 4 : 0); r < round_count; r++) begin
      if (round_seen[r % 4] != round_size[r % 4]) begin
        fail($sformatf("round %0d: %0d of %0d records came out", r, round_seen[r % 4], round_size[r % 4]));
      end
    end
  endtask

  function automatic void require(input bit condition, input string what);
    if (!condition) begin
      fail($sformatf("the test did not reach its case: %s", what));
    end
  endfunction

  // fixed rounds
  int review_bins [] = '{3, 7};
  int review_counts [] = '{10, 20};
  int cost_thresholds [] = '{0, 31, 16, 3};
  int mixed_bins [] = '{0, 1, 13, 20, 21, 50, 51, 300, 301};
  int mixed_counts [] = '{5, 40, 3, 16, 16, 32, 16, 7, 30};
  int multi_bins [] = '{10, 24, 25, 27, 30, 31, 35, 60, 64, 70, 200, 504, 505, 508, 509, 511};
  int multi_counts [] = '{3, 20, 3, 17, 1, 25, 16, 16, 2, 16, 9, 5, 18, 2, 20, 17};
  int overrun_bins [] = '{2, 5, 9, 20, 30, 40, 41, 45, 50, 100, 107, 114, 121, 128, 135, 142, 149, 156,
                          163, 170, 177, 184, 191, 198, 205, 212, 219};
  int overrun_counts [] = '{5, 30, 20, 25, 2, 30, 4, 22, 21, 19, 19, 19, 19, 19, 19, 19, 19, 19,
                            19, 19, 19, 19, 19, 19, 19, 19, 18};

  // tests
  string test;
  int    seed;
  int    round;
  int    value;
  int    threshold;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "round_up";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    padded_bins = 0;
    refused_bins = 0;
    padded_after_refusal = 0;
    multi_words = 0;
    last_word_pads = 0;

    // Reset falls after two cycles, because the count RAM clear starts its address at the fall.
    // Outputs are ignored until the reset ends, since a netlist starts from random register values.
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (60) @(negedge clk);
    rst_n = 1'b1;
    reset_done = 1'b1;

    ring_access(1'b0, 2, 0, value);
    if (value != 0) begin
      fail($sformatf("threshold reads %0d after reset", value));
    end

    if (test == "round_up") begin
      // bin 7 goes to 32 behind bin 3, and padded windows are cut short
      set_threshold(16);
      run_round(new_round(review_bins, review_counts), 16, 1'b0);
      run_round(new_round(mixed_bins, mixed_counts), 16, 1'b1);
      require(padded_bins >= 6, "padded bins");
    end else if (test == "scan_cost") begin
      // the review round at thresholds that qualify no bin, one bin and both bins of one scan cycle
      foreach (cost_thresholds[t]) begin
        set_threshold(cost_thresholds[t]);
        run_round(new_round(review_bins, review_counts), cost_thresholds[t], 1'b0);
        finish_rounds();
        ring_access(1'b0, 5, 0, value);
        $display("threshold %0d: scan_cycles %0d", cost_thresholds[t], value);
      end
      require(padded_bins == 2, "bin 7 padded at thresholds 16 and 3");
    end else if (test == "overrun") begin
      // near 512 a bin that does not fit stays, and a later one that fits is padded
      set_threshold(20);
      run_round(new_round(overrun_bins, overrun_counts), 20, 1'b0);
      set_threshold(1);
      run_round(new_round(overrun_bins, overrun_counts), 1, 1'b1);
      require(refused_bins >= 4, "refused bins");
      require(padded_after_refusal >= 2, "padding after a refusal");
    end else if (test == "multi") begin
      // several qualifying bins in one scan cycle, in both halves and in the last word
      set_threshold(16);
      run_round(new_round(multi_bins, multi_counts), 16, 1'b0);
      set_threshold(3);
      run_round(new_round(multi_bins, multi_counts), 3, 1'b0);
      require(multi_words >= 4, "scan cycles with two or more qualifying bins");
      require(last_word_pads >= 2, "padding in the last scan cycle");
    end else if (test == "off") begin
      // threshold 0 gives the base layout, and the base revision passes this test too
      write_threshold(16);
      write_threshold(0);
      run_round(new_round(mixed_bins, mixed_counts), 0, 1'b0);
      run_round(new_round(multi_bins, multi_counts), 0, 1'b1);
      run_round(new_round(overrun_bins, overrun_counts), 0, 1'b0);
      require(padded_bins == 0 && refused_bins == 0, "no qualifying bin");
    end else if (test == "sampled") begin
      // the scan uses the threshold taken when its round closed
      set_threshold(16);
      round = new_round(multi_bins, multi_counts);
      fork
        send_round(round, 1'b0);
        begin
          // the write reaches the station at the edge after the one that takes rec_close
          do begin
            @(posedge clk);
          end while (!rec_close);
          write_threshold(0);
        end
      join
      ring_access(1'b0, 0, 0, value);
      if (value != 4 && value != 1) begin
        fail($sformatf("threshold written in phase %0d, not after the close", value));
      end
      model_round(round, 16);
      round = new_round(multi_bins, multi_counts);
      fork
        send_round(round, 1'b0);
        begin
          while (starts_seen <= round) begin
            @(posedge clk);
          end
          repeat (10) @(posedge clk);
          set_threshold(18);
        end
      join
      model_round(round, 18);
      require(padded_bins >= 6, "padded bins");
    end else if (test == "random") begin
      // back-to-back random rounds, each threshold written while the round before it scans
      for (int r = 0; r < 8; r++) begin
        threshold = $urandom_range(3) == 0 ? 0 : 6 + $urandom_range(25);
        if (r > 0) begin
          while (expected.size() > 32) begin
            @(posedge clk);
          end
        end
        set_threshold(threshold);
        run_round(random_round(threshold), threshold, $urandom_range(1) == 1);
      end
      require(padded_bins >= 4, "padded bins");
      require(multi_words >= 1, "scan cycles with two or more qualifying bins");
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    finish_rounds();
    ring_access(1'b0, 5, 0, value);
    $display("test %s: %0d warps, %0d padded bins, %0d refused, %0d scan cycles with several",
             test, warps_checked, padded_bins, refused_bins, multi_words);
    $display("scan_cycles of the last round: %0d", value);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
