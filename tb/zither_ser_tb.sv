// Self-checking testbench of zither_ser
`timescale 1ns / 1ps

module zither_ser_tb;

  import ser_pkg::*;
  import ser_model_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  period_ns = 1.25;
  real  ring_period_ns = 10.0;
  real  ring_phase_ns = 3.37;

  // intake port
  logic        intake_valid = 1'b0;
  logic        intake_ready;
  logic [7:0]  intake_lane_valid = '0;
  logic [95:0] intake_key = '0;
  logic [87:0] intake_ptr = '0;
  logic        intake_last = 1'b0;

  // descriptor port
  logic        desc_valid;
  logic        desc_ready = 1'b0;
  logic [5:0]  desc_slot;
  logic [31:0] desc_lane_valid;
  logic [11:0] desc_key;
  logic [31:0] desc_key_start;

  // remap port
  logic         remap_req_valid = 1'b0;
  logic [5:0]   remap_req_slot = '0;
  logic         remap_rsp_valid;
  logic [351:0] remap_rsp_ptr;
  logic         remap_free_valid = 1'b0;
  logic [5:0]   remap_free_slot = '0;

  // ring port
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b0;
  logic [31:0] ring_out_data;

  // test pins, held in functional mode
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  zither_ser dut (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .intake_valid      (intake_valid),
    .intake_ready      (intake_ready),
    .intake_lane_valid (intake_lane_valid),
    .intake_key        (intake_key),
    .intake_ptr        (intake_ptr),
    .intake_last       (intake_last),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_slot         (desc_slot),
    .desc_lane_valid   (desc_lane_valid),
    .desc_key          (desc_key),
    .desc_key_start    (desc_key_start),
    .remap_req_valid   (remap_req_valid),
    .remap_req_slot    (remap_req_slot),
    .remap_rsp_valid   (remap_rsp_valid),
    .remap_rsp_ptr     (remap_rsp_ptr),
    .remap_free_valid  (remap_free_valid),
    .remap_free_slot   (remap_free_slot),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control

  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned errors = 0;
  real         watchdog_ns = 20000.0;
  longint unsigned prng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[31:0] ^ prng_state[63:32];
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + rand32() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    real watched;
    watched = 0.0;
    forever begin
      #1000;
      watched = watched + 1000.0;
      if (watched > watchdog_ns) begin
        $display("BENCH FAIL: watchdog at %0.1f ns in test %s", $realtime, test_name);
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock runs at its own 10 ns with a phase that never lines up with clk.
  initial begin
    #(ring_phase_ns);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  end

  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Model and bookkeeping

  ser_model model = new();

  typedef struct packed {
    logic [7:0]  lane_valid;
    logic [95:0] key;
    logic [87:0] ptr;
    logic        last;
    logic [15:0] gap;
  } beat_t;

  typedef struct packed {
    logic [5:0]  slot;
    logic [31:0] id;
    logic [31:0] due;
  } pending_t;

  // intake
  beat_t       beat_q [$];
  beat_t       beat_now = '0;
  bit          beat_offered = 1'b0;
  bit          intake_taken = 1'b0;
  bit          gap_loaded = 1'b0;
  int unsigned gap_left = 0;
  bit          batch_open = 1'b0;
  int unsigned intake_beats = 0;
  int unsigned last_intake_edge = 0;
  int unsigned batches_taken = 0;
  int unsigned first_intake_edge [int unsigned];
  int unsigned last_desc_edge [int unsigned];
  int unsigned last_desc_bank [int unsigned];

  // descriptors and slots
  bit           slot_busy [64] = '{default: 1'b0};
  bit           slot_looked [64] = '{default: 1'b0};
  int unsigned  slot_warp [64] = '{default: 0};
  warp_t        warp_by_id [int unsigned];
  logic [351:0] answer_by_id [int unsigned];
  int unsigned  next_warp_id = 0;
  int unsigned  descriptors = 0;
  int unsigned  last_desc_at = 0;
  pending_t     lookup_q [$];
  pending_t     free_q [$];
  pending_t     manual_free_q [$];
  logic [5:0]   stale_q [$];
  int unsigned  free_ignored_expected = 0;
  int unsigned  last_free_edge = 0;
  logic [5:0]   last_free_slot = '0;

  // collector and scheduler behaviour
  int unsigned desc_ready_mode = 0;
  int unsigned desc_low_max = 40;
  int unsigned desc_high_max = 20;
  int unsigned desc_stretch = 0;
  int unsigned lookup_delay_max = 0;
  int unsigned free_delay_min = 0;
  int unsigned free_delay_max = 0;
  int unsigned random_lookup_percent = 0;
  int unsigned double_free_percent = 0;
  bit          hold_slots = 1'b0;

  // lookup history, indexed by edge
  bit           lookup_sent [16] = '{default: 1'b0};
  logic [1:0]   lookup_kind [16] = '{default: 2'd0};
  int unsigned  lookup_id [16] = '{default: 0};
  logic [5:0]   lookup_slot [16] = '{default: 6'd0};
  bit           open_at [16] = '{default: 1'b0};
  logic [1:0]   lookup_kind_drive = 2'd0;
  int unsigned  lookup_id_drive = 0;
  logic [351:0] rsp_prev_ptr = '0;
  bit           rsp_prev_open = 1'b0;
  int unsigned  lookups_checked = 0;

  // core reset as seen at clk edges; edge numbers are values of cycle
  bit          judge = 1'b0;
  bit          rst_sampled = 1'b0;
  int unsigned fall_edge = 0;
  int unsigned rise_edge = 0;
  bit          core_rose = 1'b0;
  bit          core_flushed = 1'b0;
  real         core_edge7_time = 1.0e18;

  // descriptor hold check
  bit          desc_waiting = 1'b0;
  logic [82:0] desc_waiting_fields = '0;

  function automatic bit core_open(int unsigned edge_index);
    return !(edge_index >= fall_edge + 3 && (!core_rose || edge_index < rise_edge + 6));
  endfunction

  function automatic int unsigned busy_slots();
    int unsigned count;
    count = 0;
    for (int s = 0; s < 64; s++) begin
      count += slot_busy[s];
    end
    return count;
  endfunction

  // The logic behind the ports has entered reset, so every pending piece of work is gone.
  function automatic void core_flush();
    for (int s = 0; s < 64; s++) begin
      if (slot_busy[s]) begin
        stale_q.push_back(s[5:0]);
      end
      slot_busy[s] = 1'b0;
      slot_looked[s] = 1'b0;
    end
    lookup_q.delete();
    free_q.delete();
    model.clear();
    batch_open = 1'b0;
    batches_taken = 0;
    free_ignored_expected = 0;
    first_intake_edge.delete();
    last_desc_edge.delete();
    last_desc_bank.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Core side: sampling and checks at every clk edge

  function automatic void take_descriptor(int unsigned edge_index);
    warp_t       warp;
    logic [2:0]  bank;
    int unsigned id;

    bank = key_bank(desc_key);
    id = next_warp_id;
    next_warp_id++;
    descriptors++;
    last_desc_at = edge_index;

    if (slot_busy[desc_slot]) begin
      fail($sformatf("descriptor reuses slot %0d, which the collectors still hold", desc_slot));
    end
    foreach (stale_q[i]) begin
      if (stale_q[i] == desc_slot) begin
        stale_q.delete(i);
        break;
      end
    end

    if (!model.take_warp(bank, warp)) begin
      fail($sformatf("descriptor slot %0d key 0x%03h: bank %0d owes no warp", desc_slot, desc_key, bank));
      warp = '0;
      warp.round = 32'hFFFF_FFFF;
    end else begin
      if (desc_lane_valid !== warp.lane_valid) begin
        fail($sformatf("bank %0d slot %0d: desc_lane_valid 0x%08h, expected 0x%08h", bank, desc_slot, desc_lane_valid, warp.lane_valid));
      end
      if (desc_key !== warp.key) begin
        fail($sformatf("bank %0d slot %0d: desc_key 0x%03h, expected 0x%03h", bank, desc_slot, desc_key, warp.key));
      end
      if (desc_key_start !== warp.key_start) begin
        fail($sformatf("bank %0d slot %0d: desc_key_start 0x%08h, expected 0x%08h", bank, desc_slot, desc_key_start, warp.key_start));
      end
      last_desc_edge[warp.batch] = edge_index;
      last_desc_bank[warp.batch] = bank;
    end

    warp_by_id[id] = warp;
    slot_busy[desc_slot] = 1'b1;
    slot_looked[desc_slot] = 1'b0;
    slot_warp[desc_slot] = id;
    lookup_q.push_back({desc_slot, id, edge_index + 1 + pick(0, lookup_delay_max)});
  endfunction

  function automatic void check_answer(logic [1:0] kind, int unsigned id, logic [5:0] slot);
    warp_t        warp;
    logic [10:0]  ptr;
    logic [351:0] answer;

    if (!warp_by_id.exists(id)) begin
      return;
    end
    warp = warp_by_id[id];
    if (warp.round == 32'hFFFF_FFFF) begin
      return;
    end

    if (kind == 2'd1) begin
      answer = '0;
      for (int lane = 0; lane < int'(warp.lanes); lane++) begin
        ptr = remap_rsp_ptr[11*lane +: 11];
        answer[11*lane +: 11] = ptr;
        if (!model.take_pointer(warp.round, warp.lane_bins[lane], ptr)) begin
          fail($sformatf("slot %0d lane %0d: pointer 0x%03h is not an unseen record of bank %0d bin 0x%03h", slot, lane, ptr, warp.bank, warp.lane_bins[lane]));
        end
      end
      answer_by_id[id] = answer;
      lookups_checked++;
    end else if (kind == 2'd2 && answer_by_id.exists(id)) begin
      answer = answer_by_id[id];
      for (int lane = 0; lane < int'(warp.lanes); lane++) begin
        if (remap_rsp_ptr[11*lane +: 11] !== answer[11*lane +: 11]) begin
          fail($sformatf("slot %0d lane %0d: repeated lookup gives 0x%03h, first gave 0x%03h", slot, lane, remap_rsp_ptr[11*lane +: 11], answer[11*lane +: 11]));
        end
      end
    end
  endfunction

  always @(posedge clk) begin : core_sample
    int unsigned e;
    int unsigned m;
    bit          now_open;
    bit          rsp_expected;

    e = cycle;

    // reset edges
    if (rst_sampled && !rst_n) begin
      fall_edge = e;
      core_rose = 1'b0;
      core_flushed = 1'b0;
      core_edge7_time = 1.0e18;
    end
    if (!rst_sampled && rst_n) begin
      rise_edge = e;
      core_rose = 1'b1;
    end
    rst_sampled = rst_n;
    if (core_rose && e == rise_edge + 6) begin
      core_edge7_time = $realtime;
    end
    if (e >= 3) begin
      judge = 1'b1;
    end
    now_open = core_open(e);
    open_at[e % 16] = now_open;
    if (!now_open && !core_flushed) begin
      core_flush();
      core_flushed = 1'b1;
    end

    // closed ports
    if (judge && !now_open) begin
      if (intake_ready !== 1'b0) begin
        fail($sformatf("intake_ready is %b while the core is in reset (edge %0d after the fall)", intake_ready, e - fall_edge + 1));
      end
      if (desc_valid !== 1'b0) begin
        fail($sformatf("desc_valid is %b while the core is in reset", desc_valid));
      end
    end

    // intake
    if (judge && intake_valid && intake_ready === 1'b1) begin
      intake_taken = 1'b1;
      intake_beats++;
      last_intake_edge = e;
      if (now_open) begin
        if (!batch_open) begin
          first_intake_edge[model.batch] = e;
          batch_open = 1'b1;
        end
        model.add_beat(intake_lane_valid, intake_key, intake_ptr, intake_last);
        if (intake_last) begin
          batch_open = 1'b0;
          batches_taken++;
        end
      end
    end

    // descriptors
    if (judge && desc_waiting && !(e >= fall_edge && e <= fall_edge + 3)) begin
      if (desc_valid !== 1'b1 || {desc_slot, desc_lane_valid, desc_key, desc_key_start} !== desc_waiting_fields) begin
        fail("descriptor changed or withdrawn before desc_ready took it");
      end
    end
    desc_waiting = 1'b0;
    if (judge && now_open && desc_valid === 1'b1) begin
      if (desc_ready) begin
        take_descriptor(e);
      end else begin
        desc_waiting = 1'b1;
        desc_waiting_fields = {desc_slot, desc_lane_valid, desc_key, desc_key_start};
      end
    end

    // lookup answers
    if (e >= 6) begin
      m = (e - 6) % 16;
      rsp_expected = lookup_sent[m] && open_at[m] && now_open;
    end else begin
      rsp_expected = 1'b0;
    end
    if (judge) begin
      if (remap_rsp_valid !== rsp_expected) begin
        fail($sformatf("remap_rsp_valid is %b, expected %b (lookup of slot %0d at edge %0d: %0b; release edge %0d, fall edge %0d)", remap_rsp_valid, rsp_expected, lookup_slot[m], e - 6, lookup_sent[m], rise_edge, fall_edge));
      end else if (rsp_expected) begin
        check_answer(lookup_kind[m], lookup_id[m], lookup_slot[m]);
      end
      if (remap_rsp_valid === 1'b0 && rsp_prev_open && now_open && remap_rsp_ptr !== rsp_prev_ptr) begin
        fail("remap_rsp_ptr changed in a cycle with remap_rsp_valid low");
      end
    end
    rsp_prev_ptr = remap_rsp_ptr;
    rsp_prev_open = now_open && judge;

    // lookups and frees presented at this edge
    lookup_sent[e % 16] = remap_req_valid;
    lookup_kind[e % 16] = lookup_kind_drive;
    lookup_id[e % 16] = lookup_id_drive;
    lookup_slot[e % 16] = remap_req_slot;
    if (remap_free_valid && now_open && judge) begin
      if (slot_busy[remap_free_slot]) begin
        slot_busy[remap_free_slot] = 1'b0;
        last_free_slot = remap_free_slot;
        last_free_edge = e;
      end else if (free_ignored_expected < 16'hFFFF) begin
        free_ignored_expected++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: drivers, between clk edges

  task automatic drive_intake();
    if (intake_taken) begin
      intake_taken = 1'b0;
      beat_offered = 1'b0;
    end
    if (!beat_offered && beat_q.size() > 0) begin
      if (!gap_loaded) begin
        gap_left = beat_q[0].gap;
        gap_loaded = 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        beat_now = beat_q.pop_front();
        gap_loaded = 1'b0;
        beat_offered = 1'b1;
        intake_lane_valid = beat_now.lane_valid;
        intake_last = beat_now.last;
        for (int lane = 0; lane < 8; lane++) begin
          intake_key[12*lane +: 12] = beat_now.lane_valid[lane] ? beat_now.key[12*lane +: 12] : 12'(rand32());
          intake_ptr[11*lane +: 11] = beat_now.lane_valid[lane] ? beat_now.ptr[11*lane +: 11] : 11'(rand32());
        end
      end
    end
    intake_valid = beat_offered;
    if (!beat_offered) begin
      intake_lane_valid = 8'(rand32());
      intake_key = {rand32(), rand32(), rand32()};
      intake_ptr = {rand32(), rand32(), rand32()};
      intake_last = 1'(rand32());
    end
  endtask

  task automatic drive_desc_ready();
    if (desc_ready_mode == 0) begin
      desc_ready = 1'b1;
    end else if (desc_ready_mode == 1) begin
      if (desc_stretch == 0) begin
        desc_ready = !desc_ready;
        desc_stretch = desc_ready ? pick(1, desc_high_max) : pick(1, desc_low_max);
      end
      desc_stretch--;
    end else begin
      desc_ready = 1'b0;
    end
  endtask

  task automatic drive_lookup(int unsigned n);
    int unsigned slot;
    pending_t    entry;

    remap_req_valid = 1'b0;
    remap_req_slot = 6'(rand32());
    lookup_kind_drive = 2'd0;
    lookup_id_drive = 0;

    if (lookup_q.size() > 0 && lookup_q[0].due <= n) begin
      entry = lookup_q.pop_front();
    end else if (chance(random_lookup_percent)) begin
      slot = rand32() % 64;
      remap_req_valid = 1'b1;
      remap_req_slot = slot[5:0];
      entry = '0;
      entry.due = 32'hFFFF_FFFF;
      if (slot_busy[slot] && slot_looked[slot]) begin
        lookup_kind_drive = 2'd2;
        lookup_id_drive = slot_warp[slot];
      end else if (slot_busy[slot]) begin
        foreach (lookup_q[i]) begin
          if (lookup_q[i].slot == slot[5:0]) begin
            entry = lookup_q[i];
            lookup_q.delete(i);
            break;
          end
        end
      end
    end else begin
      return;
    end

    if (entry.due != 32'hFFFF_FFFF) begin
      remap_req_valid = 1'b1;
      remap_req_slot = entry.slot;
      lookup_kind_drive = 2'd1;
      lookup_id_drive = entry.id;
      slot_looked[entry.slot] = 1'b1;
      free_q.push_back({entry.slot, entry.id, n + pick(free_delay_min, free_delay_max)});
    end
  endtask

  task automatic drive_free(int unsigned n);
    pending_t entry;

    remap_free_valid = 1'b0;
    remap_free_slot = 6'(rand32());
    if (manual_free_q.size() > 0 && manual_free_q[0].due <= n) begin
      entry = manual_free_q.pop_front();
      remap_free_valid = 1'b1;
      remap_free_slot = entry.slot;
    end else if (!hold_slots && free_q.size() > 0 && free_q[0].due <= n) begin
      entry = free_q.pop_front();
      remap_free_valid = 1'b1;
      remap_free_slot = entry.slot;
    end else if (double_free_percent > 0 && last_free_edge + 1 == n && core_open(n) && chance(double_free_percent)) begin
      // a slot freed in the last cycle cannot have been allocated again yet
      remap_free_valid = 1'b1;
      remap_free_slot = last_free_slot;
    end
  endtask

  always @(negedge clk) begin : core_drive
    int unsigned n;
    n = cycle;
    drive_intake();
    drive_desc_ready();
    drive_lookup(n);
    drive_free(n);
  end

  // ---------------------------------------------------------------------------
  // Ring side: master, monitor and checks at every ring_clk edge

  typedef struct packed {
    logic [31:0] id;
    logic [31:0] word;
  } ring_request_t;

  ring_request_t ring_request_q [$];
  ring_request_t ring_offer = '0;
  bit            ring_offering = 1'b0;
  bit            ring_in_taken = 1'b0;
  ring_request_t ring_flight [$];
  logic [31:0]   ring_result [int unsigned];
  int unsigned   ring_status [int unsigned];
  int unsigned   ring_next_id = 1;
  bit            ring_pipelined = 1'b0;
  int unsigned   ring_out_ready_percent = 100;
  event          ring_in_event;

  bit            ring_judge = 1'b0;
  bit            ring_rst_sampled = 1'b0;
  bit            core_rst_sampled_ring = 1'b0;
  int unsigned   ring_fall = 0;
  int unsigned   ring_rise = 0;
  bit            ring_fell = 1'b1;
  bit            ring_rose = 1'b0;
  int unsigned   core_fall_ring = 0;
  bit            core_fell_ring = 1'b1;
  int unsigned   ring_deadline = 0;
  bit            ring_deadline_set = 1'b0;
  bit            ring_out_waiting = 1'b0;
  logic [31:0]   ring_out_waiting_data = '0;
  int unsigned   ring_lost = 0;

  localparam int unsigned RING_RETURNED = 1;
  localparam int unsigned RING_LOST = 2;

  function automatic logic [31:0] ring_word(bit done, bit write, int unsigned unit, int unsigned station, int unsigned register, logic [15:0] data);
    return {done, write, 7'(unit), 4'(station), 3'(register), data};
  endfunction

  function automatic void check_ring_out(logic [31:0] sent, logic [31:0] seen);
    bit perform;
    perform = sent[29:23] == 7'd0 && !sent[31] && sent[22:19] <= 4'd8;
    if (seen[29:23] !== sent[29:23] - 7'd1) begin
      fail($sformatf("ring word 0x%08h left with unit %0d, expected %0d", sent, seen[29:23], 7'(sent[29:23] - 7'd1)));
    end
    if (seen[30] !== sent[30] || seen[22:16] !== sent[22:16]) begin
      fail($sformatf("ring word 0x%08h left as 0x%08h with other write, station or register bits", sent, seen));
    end
    if (seen[31] !== (sent[31] | perform)) begin
      fail($sformatf("ring word 0x%08h left with done = %b, expected %b", sent, seen[31], sent[31] | perform));
    end
    if ((!perform || sent[30]) && seen[15:0] !== sent[15:0]) begin
      fail($sformatf("ring word 0x%08h left with data 0x%04h, expected it unchanged", sent, seen[15:0]));
    end
  endfunction

  always @(posedge ring_clk) begin : ring_sample
    int unsigned r;
    bit          held;
    bit          closed;
    bit          closed_ring;
    bit          closed_core;
    bit          out_transfer;

    r = ring_cycle;

    // reset edges of both resets, seen at ring_clk edges
    if (ring_rst_sampled && !ring_rst_n) begin
      ring_fall = r;
      ring_fell = 1'b1;
      ring_rose = 1'b0;
      ring_deadline_set = 1'b0;
    end
    if (!ring_rst_sampled && ring_rst_n) begin
      ring_rise = r;
      ring_rose = 1'b1;
      if (rst_n) begin
        ring_deadline = (ring_deadline_set && ring_deadline > r + 3) ? ring_deadline : r + 3;
        ring_deadline_set = 1'b1;
      end
    end
    ring_rst_sampled = ring_rst_n;
    if (core_rst_sampled_ring && !rst_n) begin
      core_fall_ring = r;
      core_fell_ring = 1'b1;
      ring_deadline_set = 1'b0;
    end
    if (!core_rst_sampled_ring && rst_n) begin
      if (ring_rst_n) begin
        ring_deadline = (ring_deadline_set && ring_deadline > r + 3) ? ring_deadline : r + 3;
        ring_deadline_set = 1'b1;
      end
    end
    core_rst_sampled_ring = rst_n;
    if (r >= 3) begin
      ring_judge = 1'b1;
    end

    // The ring ports stay closed while either reset holds the bridge, and after a core reset
    // until the core has reached its edge 7.
    closed_ring = ring_fell && r >= ring_fall + 3 && (!ring_rose || r <= ring_rise);
    closed_core = core_fell_ring && r >= core_fall_ring + 3 && ($realtime - ring_period_ns < core_edge7_time);
    if (!closed_core && core_fell_ring && $realtime - ring_period_ns >= core_edge7_time) begin
      core_fell_ring = 1'b0;
    end
    if (ring_fell && ring_rose && r > ring_rise) begin
      ring_fell = 1'b0;
    end
    closed = closed_ring || closed_core;

    // a word inside the unit when it closes is lost
    if (closed && ring_flight.size() > 0) begin
      foreach (ring_flight[i]) begin
        ring_status[ring_flight[i].id] = RING_LOST;
      end
      ring_flight.delete();
      ring_lost++;
    end

    held = ring_flight.size() > 0;
    out_transfer = 1'b0;

    if (ring_judge) begin
      if (closed && ring_in_ready !== 1'b0) begin
        fail($sformatf("ring_in_ready is %b while a reset holds the ring side", ring_in_ready));
      end
      if (closed && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b while a reset holds the ring side", ring_out_valid));
      end
      if (held && ring_in_ready !== 1'b0) begin
        fail("ring_in_ready is high while the unit holds a word");
      end
      if (ring_deadline_set && r == ring_deadline) begin
        if (!held && ring_in_ready !== 1'b1) begin
          fail("ring_in_ready has not opened three ring_clk edges after the reset ended");
        end
        ring_deadline_set = 1'b0;
      end

      // ring out
      if (ring_out_waiting && !(r <= ring_fall + 3 && ring_fell) && !(r <= core_fall_ring + 3 && core_fell_ring)) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_waiting_data) begin
          fail("ring_out word changed or withdrawn before ring_out_ready took it");
        end
      end
      ring_out_waiting = 1'b0;
      if (ring_out_valid === 1'b1) begin
        if (!held) begin
          fail($sformatf("ring_out_valid with word 0x%08h while no word is inside the unit", ring_out_data));
        end else if (ring_out_ready) begin
          check_ring_out(ring_flight[0].word, ring_out_data);
          ring_result[ring_flight[0].id] = ring_out_data;
          ring_status[ring_flight[0].id] = RING_RETURNED;
          void'(ring_flight.pop_front());
          out_transfer = 1'b1;
        end else begin
          ring_out_waiting = 1'b1;
          ring_out_waiting_data = ring_out_data;
        end
      end

      // ring in
      if (ring_in_valid && ring_in_ready === 1'b1) begin
        if (held) begin
          fail("ring_in took a second word while the unit still held one");
        end
        ring_flight.push_back(ring_offer);
        ring_in_taken = 1'b1;
        -> ring_in_event;
      end
    end
  end

  always @(negedge ring_clk) begin : ring_drive
    if (ring_in_taken) begin
      ring_in_taken = 1'b0;
      ring_offering = 1'b0;
    end
    if (!ring_offering && ring_request_q.size() > 0 && (ring_pipelined || ring_flight.size() == 0)) begin
      ring_offer = ring_request_q.pop_front();
      ring_offering = 1'b1;
    end
    ring_in_valid = ring_offering;
    ring_in_data = ring_offering ? ring_offer.word : rand32();
    ring_out_ready = chance(ring_out_ready_percent);
  end

  // ---------------------------------------------------------------------------
  // Ring access tasks

  task automatic ring_send(input logic [31:0] word, output int unsigned id);
    id = ring_next_id;
    ring_next_id++;
    ring_request_q.push_back({id, word});
  endtask

  task automatic ring_wait(input int unsigned id, output logic [31:0] result, output int unsigned status);
    int unsigned waited;
    waited = 0;
    while (!ring_status.exists(id) && waited < 600) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!ring_status.exists(id)) begin
      fail($sformatf("ring word %0d did not come back within 6 us", id));
      status = 0;
      result = '0;
    end else begin
      status = ring_status[id];
      result = ring_status[id] == RING_RETURNED ? ring_result[id] : '0;
    end
  endtask

  task automatic ring_access(input logic [31:0] word, output logic [31:0] result);
    int unsigned id;
    int unsigned status;
    ring_send(word, id);
    ring_wait(id, result, status);
    if (status == RING_LOST) begin
      fail($sformatf("ring word 0x%08h was lost with no reset", word));
    end
  endtask

  task automatic ring_read(input int unsigned station, input int unsigned register, output logic [15:0] data);
    logic [31:0] result;
    ring_access(ring_word(1'b0, 1'b0, 0, station, register, 16'h0000), result);
    data = result[15:0];
  endtask

  task automatic ring_write(input int unsigned station, input int unsigned register, input logic [15:0] data);
    logic [31:0] result;
    ring_access(ring_word(1'b0, 1'b1, 0, station, register, data), result);
  endtask

  task automatic ring_expect(input int unsigned station, input int unsigned register, input logic [15:0] expected, input string name);
    logic [15:0] data;
    ring_read(station, register, data);
    if (data !== expected) begin
      fail($sformatf("station %0d register %0d (%s) reads 0x%04h, expected 0x%04h", station, register, name, data, expected));
    end
  endtask

  task automatic ring_expect_range(input int unsigned station, input int unsigned register, input int unsigned low, input int unsigned high, input string name);
    logic [15:0] data;
    ring_read(station, register, data);
    if (data < low || data > high) begin
      fail($sformatf("station %0d register %0d (%s) reads %0d, expected %0d to %0d", station, register, name, data, low, high));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus

  function automatic logic [10:0] thread_ptr(int unsigned index, int unsigned base);
    return 11'((index * 7) + base);
  endfunction

  function automatic void push_beat(logic [7:0] lane_valid, logic [95:0] key, logic [87:0] ptr, bit last, int unsigned gap);
    beat_t beat;
    beat.lane_valid = lane_valid;
    beat.key = key;
    beat.ptr = ptr;
    beat.last = last;
    beat.gap = 16'(gap);
    beat_q.push_back(beat);
  endfunction

  // Packs threads into beats: full beats, or random lane masks with random gaps.
  function automatic void push_threads(logic [11:0] keys [$], int unsigned base, bit partial, bit last, bit empty_last);
    logic [7:0]  lanes;
    logic [95:0] key;
    logic [87:0] ptr;
    int unsigned next;
    int unsigned gap;

    next = 0;
    while (next < keys.size()) begin
      lanes = partial ? 8'(pick(1, 255)) : 8'hFF;
      key = {rand32(), rand32(), rand32()};
      ptr = {rand32(), rand32(), rand32()};
      gap = partial && chance(20) ? pick(1, 4) : 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (lanes[lane] && next < keys.size()) begin
          key[12*lane +: 12] = keys[next];
          ptr[11*lane +: 11] = thread_ptr(next, base);
          next++;
        end else begin
          lanes[lane] = 1'b0;
        end
      end
      push_beat(lanes, key, ptr, last && !empty_last && next == keys.size(), gap);
    end
    if (last && (empty_last || keys.size() == 0)) begin
      push_beat(8'h00, {rand32(), rand32(), rand32()}, {rand32(), rand32(), rand32()}, 1'b1, 0);
    end
  endfunction

  // one thread per bank in every beat, random bins
  function automatic void keys_workload(ref logic [11:0] keys [$], input int unsigned count);
    for (int unsigned i = 0; i < count; i++) begin
      keys.push_back(bank_bin_key(3'(i % 8), 9'(rand32())));
    end
  endfunction

  // a random bin on count RAM A (six-bin group even) or B (odd)
  function automatic logic [8:0] ram_bin(bit ram);
    logic [8:0] bin;
    do begin
      bin = 9'(rand32());
    end while (((bin / 6) % 2) != ram);
    return bin;
  endfunction

  // Bins of one bank that took 603 cycles with the scatter of an earlier RTL, each with any
  // bins in the other banks: FIXED_BINS_A is bank 4's part of a plain draw (133 of 256 records
  // on count RAM A), where one list RAM ran up to 44 writes ahead of the other; FIXED_BINS_B is
  // bank 1's part of a draw with 160 of 256 records on count RAM A.
  localparam int unsigned FIXED_BANK_A = 4;
  localparam int unsigned FIXED_BANK_B = 1;
  localparam logic [8:0] FIXED_BINS_A [256] = '{
    9'd190, 9'd33, 9'd219, 9'd305, 9'd105, 9'd108, 9'd438, 9'd422, 9'd269, 9'd148, 9'd430, 9'd396, 9'd399, 9'd178, 9'd47, 9'd284,
    9'd203, 9'd96, 9'd411, 9'd420, 9'd106, 9'd151, 9'd193, 9'd49, 9'd141, 9'd406, 9'd194, 9'd164, 9'd176, 9'd396, 9'd21, 9'd22,
    9'd326, 9'd452, 9'd436, 9'd327, 9'd396, 9'd304, 9'd444, 9'd453, 9'd249, 9'd388, 9'd375, 9'd469, 9'd240, 9'd251, 9'd207, 9'd206,
    9'd275, 9'd192, 9'd450, 9'd419, 9'd272, 9'd228, 9'd178, 9'd176, 9'd226, 9'd257, 9'd128, 9'd283, 9'd486, 9'd389, 9'd196, 9'd136,
    9'd442, 9'd280, 9'd91, 9'd264, 9'd210, 9'd446, 9'd453, 9'd78, 9'd99, 9'd127, 9'd226, 9'd71, 9'd332, 9'd329, 9'd228, 9'd176,
    9'd377, 9'd63, 9'd363, 9'd440, 9'd411, 9'd23, 9'd325, 9'd59, 9'd200, 9'd227, 9'd212, 9'd328, 9'd205, 9'd427, 9'd499, 9'd74,
    9'd390, 9'd192, 9'd344, 9'd365, 9'd383, 9'd84, 9'd279, 9'd366, 9'd274, 9'd132, 9'd188, 9'd377, 9'd319, 9'd323, 9'd215, 9'd439,
    9'd408, 9'd451, 9'd343, 9'd232, 9'd447, 9'd348, 9'd200, 9'd159, 9'd458, 9'd446, 9'd429, 9'd480, 9'd465, 9'd127, 9'd245, 9'd417,
    9'd27, 9'd20, 9'd126, 9'd330, 9'd317, 9'd162, 9'd310, 9'd230, 9'd264, 9'd82, 9'd473, 9'd392, 9'd29, 9'd231, 9'd177, 9'd173,
    9'd424, 9'd504, 9'd156, 9'd409, 9'd195, 9'd432, 9'd258, 9'd157, 9'd485, 9'd399, 9'd300, 9'd303, 9'd506, 9'd305, 9'd422, 9'd114,
    9'd185, 9'd440, 9'd206, 9'd224, 9'd421, 9'd462, 9'd114, 9'd314, 9'd358, 9'd95, 9'd442, 9'd369, 9'd99, 9'd423, 9'd412, 9'd5,
    9'd485, 9'd235, 9'd196, 9'd393, 9'd26, 9'd407, 9'd340, 9'd381, 9'd455, 9'd474, 9'd10, 9'd283, 9'd385, 9'd424, 9'd460, 9'd171,
    9'd153, 9'd40, 9'd10, 9'd116, 9'd119, 9'd79, 9'd345, 9'd343, 9'd343, 9'd64, 9'd220, 9'd131, 9'd269, 9'd87, 9'd181, 9'd471,
    9'd290, 9'd118, 9'd216, 9'd371, 9'd297, 9'd385, 9'd466, 9'd198, 9'd176, 9'd54, 9'd142, 9'd433, 9'd499, 9'd314, 9'd132, 9'd440,
    9'd480, 9'd293, 9'd266, 9'd481, 9'd264, 9'd463, 9'd502, 9'd212, 9'd85, 9'd240, 9'd93, 9'd67, 9'd204, 9'd338, 9'd215, 9'd504,
    9'd439, 9'd263, 9'd362, 9'd289, 9'd231, 9'd192, 9'd356, 9'd28, 9'd373, 9'd296, 9'd289, 9'd414, 9'd207, 9'd337, 9'd24, 9'd367
  };
  localparam logic [8:0] FIXED_BINS_B [256] = '{
    9'd411, 9'd401, 9'd131, 9'd337, 9'd280, 9'd33, 9'd265, 9'd148, 9'd425, 9'd506, 9'd396, 9'd362, 9'd277, 9'd36, 9'd48, 9'd183,
    9'd12, 9'd137, 9'd289, 9'd158, 9'd325, 9'd395, 9'd214, 9'd0, 9'd232, 9'd388, 9'd437, 9'd14, 9'd500, 9'd125, 9'd265, 9'd229,
    9'd21, 9'd126, 9'd337, 9'd117, 9'd23, 9'd467, 9'd37, 9'd28, 9'd68, 9'd192, 9'd313, 9'd181, 9'd153, 9'd62, 9'd22, 9'd387,
    9'd207, 9'd436, 9'd80, 9'd86, 9'd18, 9'd73, 9'd254, 9'd32, 9'd425, 9'd233, 9'd3, 9'd340, 9'd148, 9'd75, 9'd175, 9'd185,
    9'd259, 9'd13, 9'd327, 9'd89, 9'd98, 9'd172, 9'd91, 9'd421, 9'd104, 9'd367, 9'd88, 9'd183, 9'd26, 9'd287, 9'd226, 9'd146,
    9'd245, 9'd114, 9'd203, 9'd62, 9'd302, 9'd296, 9'd319, 9'd312, 9'd151, 9'd22, 9'd378, 9'd122, 9'd208, 9'd431, 9'd225, 9'd408,
    9'd498, 9'd217, 9'd109, 9'd348, 9'd436, 9'd362, 9'd192, 9'd114, 9'd54, 9'd424, 9'd418, 9'd338, 9'd401, 9'd367, 9'd124, 9'd451,
    9'd335, 9'd415, 9'd434, 9'd143, 9'd338, 9'd365, 9'd147, 9'd436, 9'd411, 9'd19, 9'd290, 9'd81, 9'd397, 9'd274, 9'd338, 9'd317,
    9'd297, 9'd363, 9'd211, 9'd253, 9'd191, 9'd221, 9'd218, 9'd355, 9'd422, 9'd105, 9'd20, 9'd195, 9'd163, 9'd67, 9'd163, 9'd419,
    9'd123, 9'd506, 9'd146, 9'd34, 9'd212, 9'd274, 9'd478, 9'd40, 9'd52, 9'd421, 9'd392, 9'd5, 9'd374, 9'd506, 9'd485, 9'd98,
    9'd413, 9'd456, 9'd290, 9'd334, 9'd250, 9'd506, 9'd260, 9'd295, 9'd64, 9'd375, 9'd427, 9'd494, 9'd20, 9'd1, 9'd156, 9'd32,
    9'd449, 9'd241, 9'd311, 9'd23, 9'd214, 9'd166, 9'd497, 9'd55, 9'd277, 9'd97, 9'd2, 9'd241, 9'd70, 9'd482, 9'd497, 9'd97,
    9'd72, 9'd384, 9'd2, 9'd345, 9'd410, 9'd26, 9'd469, 9'd46, 9'd41, 9'd136, 9'd151, 9'd447, 9'd27, 9'd499, 9'd94, 9'd344,
    9'd233, 9'd434, 9'd55, 9'd274, 9'd16, 9'd110, 9'd136, 9'd196, 9'd150, 9'd355, 9'd263, 9'd227, 9'd324, 9'd144, 9'd408, 9'd271,
    9'd28, 9'd45, 9'd494, 9'd444, 9'd403, 9'd348, 9'd284, 9'd148, 9'd162, 9'd471, 9'd425, 9'd268, 9'd271, 9'd351, 9'd132, 9'd325,
    9'd304, 9'd422, 9'd277, 9'd329, 9'd419, 9'd122, 9'd74, 9'd488, 9'd31, 9'd456, 9'd364, 9'd212, 9'd189, 9'd313, 9'd104, 9'd157
  };

  // 256 bins of one bank, heavy_records of them on count RAM heavy_ram, in random order
  function automatic void heavy_bins(ref logic [8:0] draw_bins [$], input bit heavy_ram, input int unsigned heavy_records);
    logic [8:0]  bin;
    int unsigned other;

    draw_bins.delete();
    for (int i = 0; i < 256; i++) begin
      draw_bins.push_back(ram_bin(i < heavy_records ? heavy_ram : !heavy_ram));
    end
    for (int i = 255; i > 0; i--) begin
      other = rand32() % (i + 1);
      bin = draw_bins[i];
      draw_bins[i] = draw_bins[other];
      draw_bins[other] = bin;
    end
  endfunction

  // The throughput workload: beats with one thread for every bank in a random lane order.
  // Bank special_bank takes its bin in beat n from draw_bins[n]; with special_bank = BANKS every bin
  // is uniform.
  function automatic void keys_spread(ref logic [11:0] keys [$], input int unsigned special_bank, ref logic [8:0] draw_bins [$]);
    logic [8:0]  bin;
    int unsigned order [8];
    int unsigned other;
    int unsigned bank;

    for (int beat = 0; beat < 256; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        order[lane] = lane;
      end
      for (int lane = 7; lane > 0; lane--) begin
        other = rand32() % (lane + 1);
        bank = order[lane];
        order[lane] = order[other];
        order[other] = bank;
      end
      for (int lane = 0; lane < 8; lane++) begin
        bank = order[lane];
        bin = bank == special_bank ? draw_bins[beat] : 9'(rand32());
        keys.push_back(bank_bin_key(3'(bank), bin));
      end
    end
  endfunction

  function automatic void keys_twice(ref logic [11:0] keys [$]);
    for (int unsigned i = 0; i < 2048; i++) begin
      keys.push_back(12'(i % 1024));
    end
  endfunction

  function automatic void keys_uniform(ref logic [11:0] keys [$], input int unsigned count);
    for (int unsigned i = 0; i < count; i++) begin
      keys.push_back(12'(rand32()));
    end
  endfunction

  // runs of equal keys drawn from a small pool
  function automatic void keys_runs(ref logic [11:0] keys [$], input int unsigned count, input int unsigned pool, input int unsigned longest);
    logic [11:0] choices [$];
    logic [11:0] key;
    int unsigned run;
    for (int unsigned i = 0; i < pool; i++) begin
      choices.push_back(12'(rand32()));
    end
    while (keys.size() < count) begin
      key = choices[rand32() % pool];
      run = pick(1, longest);
      for (int unsigned i = 0; i < run && keys.size() < count; i++) begin
        keys.push_back(key);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencing helpers

  task automatic wait_clk(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drained();
    return beat_q.size() == 0 && !beat_offered && !batch_open
        && model.warps_owed() == 0 && model.pointers_owed() == 0
        && lookup_q.size() == 0 && (hold_slots || free_q.size() == 0)
        && manual_free_q.size() == 0;
  endfunction

  task automatic wait_drained(input int unsigned limit, input string what);
    int unsigned waited;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(8);
    if (!drained()) begin
      fail($sformatf("%s: not drained after %0d cycles (beats left %0d, warps owed %0d, pointers owed %0d, slots held %0d, desc_valid %b)",
                     what, limit, beat_q.size() + beat_offered, model.warps_owed(), model.pointers_owed(), busy_slots(), desc_valid));
      for (int p = 0; p < BANKS; p++) begin
        if (model.expected[p].size() > 0) begin
          $display("  bank %0d owes %0d warps", p, model.expected[p].size());
        end
      end
    end
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
  endtask

  // both resets from time 0, released off the clock edges
  task automatic power_on(input real length_ns, input bit with_ring);
    rst_n = 1'b0;
    ring_rst_n = with_ring ? 1'b0 : 1'b1;
    #(length_ns);
    rst_n = 1'b1;
    #(0.43);
    ring_rst_n = 1'b1;
    wait_clk(80);
  endtask

  task automatic collectors_prompt();
    desc_ready_mode = 0;
    lookup_delay_max = 0;
    free_delay_min = 0;
    free_delay_max = 0;
    random_lookup_percent = 0;
    double_free_percent = 0;
    hold_slots = 1'b0;
  endtask

  task automatic check_bank_stats(input string what);
    int unsigned low;
    int unsigned high;
    logic [15:0] data;
    for (int p = 0; p < BANKS; p++) begin
      low = model.rounds_full[p];
      high = model.rounds_full[p] + model.rounds_empty[p];
      ring_expect_range(1 + p, 1, low, high, $sformatf("%s rounds of bank %0d", what, p));
      ring_read(1 + p, 3, data);
      if (data != model.last_records[p] && !(model.empty_since_last[p] && data == 0)) begin
        fail($sformatf("%s: bank %0d round_records reads %0d, expected %0d", what, p, data, model.last_records[p]));
      end
    end
  endtask

  task automatic read_phases(input int unsigned bank, output logic [15:0] phases [4]);
    for (int register = 4; register < 8; register++) begin
      ring_read(1 + bank, register, phases[register - 4]);
    end
  endtask

  // An intake beat offered before the reset ends must wait until the logic behind the port is out of reset.
  task automatic offer_first_beat(output int unsigned beats_before);
    logic [11:0] keys [$];
    beat_q.delete();
    beat_offered = 1'b0;
    gap_loaded = 1'b0;
    keys_uniform(keys, 2);
    push_threads(keys, 1900, 1'b0, 1'b0, 1'b0);
    beats_before = intake_beats;
  endtask

  task automatic check_first_beat(input int unsigned beats_before, input int unsigned latest, input string what);
    int unsigned waited;
    waited = 0;
    while (intake_beats == beats_before && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (intake_beats == beats_before) begin
      fail($sformatf("%s: the first intake beat was never taken", what));
    end else if (last_intake_edge < rise_edge + 6 || last_intake_edge > rise_edge + latest) begin
      fail($sformatf("%s: first intake beat taken at edge %0d after the release, expected 7 to %0d", what, last_intake_edge - rise_edge + 1, latest + 1));
    end else if (test_name == "core_reset") begin
      $display("%s: first intake beat taken at edge %0d after the release", what, last_intake_edge - rise_edge + 1);
    end
  endtask

  // a short batch and a ring read after a reset
  task automatic short_batch_and_ring(input string what, input bit first_beat_offered);
    logic [11:0] keys [$];
    int unsigned id;
    int unsigned status;
    logic [31:0] result;

    ring_send(ring_word(1'b0, 1'b0, 0, 0, 0, 16'h0000), id);
    keys_uniform(keys, pick(4, 40));
    push_threads(keys, first_beat_offered ? 0 : 3, 1'b1, 1'b1, chance(30));
    wait_drained(1500, what);
    ring_wait(id, result, status);
    if (status != RING_RETURNED || result[15:0] !== 16'h5E01) begin
      fail($sformatf("%s: ring read of id gives status %0d data 0x%04h", what, status, result[15:0]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Draw sets of the throughput run: plain draws; draws with one bank at 150 and at 160 of its 256
  // records on one count RAM, cycling through the banks and both RAMs; and the fixed bins of two
  // banks, each with FIXED_REPEATS draws of the other banks' bins. The plusargs spread_draws,
  // heavy_draws and tail_draws change the counts for a longer study. The unit must be idle before
  // each draw, so every draw waits until all warps are described and looked up and all slots are
  // back, then IDLE_GAP cycles more. The unit is checked idle at the ring every IDLE_CHECK draws.
  localparam int unsigned SPREAD_DRAWS = 640;
  localparam int unsigned HEAVY_DRAWS = 32;
  localparam int unsigned HEAVY_RECORDS = 150;
  localparam int unsigned TAIL_DRAWS = 64;
  localparam int unsigned TAIL_RECORDS = 160;
  localparam int unsigned FIXED_REPEATS = 4;
  localparam int unsigned IDLE_GAP = 16;
  localparam int unsigned IDLE_CHECK = 64;
  localparam int unsigned BATCH_GOAL = 600;

  task automatic workload_draw(input int unsigned special_bank, ref logic [8:0] draw_bins [$], input string what, output int unsigned figure);
    logic [11:0] keys [$];
    int unsigned batch;

    batch = model.batch;
    keys_spread(keys, special_bank, draw_bins);
    push_threads(keys, pick(0, 2047), 1'b0, 1'b1, 1'b0);
    wait_drained(3000, what);
    if (first_intake_edge.exists(batch) && last_desc_edge.exists(batch)) begin
      figure = last_desc_edge[batch] - first_intake_edge[batch];
    end else begin
      fail($sformatf("%s: batch %0d has no first intake or last descriptor", what, batch));
      figure = 0;
    end
    wait_clk(IDLE_GAP);
  endtask

  task automatic check_idle(input string what);
    for (int p = 0; p < BANKS; p++) begin
      ring_expect(1 + p, 0, 16'h0000, $sformatf("%s phase of bank %0d", what, p));
    end
    ring_expect(0, 2, 16'd8, $sformatf("%s slots_in_use", what));
  endtask

  // worst, least, sum and count above the goal of one draw set
  typedef struct {
    int unsigned     worst;
    int unsigned     least;
    longint unsigned sum;
    int unsigned     draws;
    int unsigned     over;
  } draw_set_t;

  function automatic void draw_set_clear(ref draw_set_t set);
    set.worst = 0;
    set.least = 32'hFFFF_FFFF;
    set.sum = 0;
    set.draws = 0;
    set.over = 0;
  endfunction

  function automatic void draw_set_add(ref draw_set_t set, input int unsigned figure, input string what);
    set.worst = figure > set.worst ? figure : set.worst;
    set.least = figure < set.least ? figure : set.least;
    set.sum += figure;
    set.draws++;
    if (figure > BATCH_GOAL) begin
      set.over++;
      $display("%s: batch_cycles %0d", what, figure);
    end
  endfunction

  function automatic string draw_set_text(ref draw_set_t set, input string name);
    if (set.draws == 0) begin
      return $sformatf("%s: no draws", name);
    end
    return $sformatf("%s: %0d draws, %0d to %0d, mean %0.1f, %0d above %0d", name, set.draws, set.least, set.worst,
                     real'(set.sum) / set.draws, set.over, BATCH_GOAL);
  endfunction

  task automatic test_workload();
    logic [11:0] keys [$];
    logic [8:0]  draw_bins [$];
    logic [15:0] phases [4];
    int unsigned slowest;
    int unsigned figure;
    int unsigned span;
    int unsigned total;
    int unsigned batch;
    int unsigned spread_draws;
    int unsigned heavy_draws;
    int unsigned tail_draws;
    int unsigned worst;
    draw_set_t   spread;
    draw_set_t   heavy;
    draw_set_t   tail;
    draw_set_t   fixed_a;
    draw_set_t   fixed_b;
    string       what;

    if (!$value$plusargs("spread_draws=%d", spread_draws)) begin
      spread_draws = SPREAD_DRAWS;
    end
    if (!$value$plusargs("heavy_draws=%d", heavy_draws)) begin
      heavy_draws = HEAVY_DRAWS;
    end
    if (!$value$plusargs("tail_draws=%d", tail_draws)) begin
      tail_draws = TAIL_DRAWS;
    end
    watchdog_ns = 1000.0 * (spread_draws + heavy_draws + tail_draws + 2 * FIXED_REPEATS) + 40000.0;
    power_on(100.0, 1'b1);
    collectors_prompt();

    draw_set_clear(spread);
    draw_set_clear(heavy);
    draw_set_clear(tail);
    draw_set_clear(fixed_a);
    draw_set_clear(fixed_b);

    for (int draw = 0; draw < spread_draws; draw++) begin
      what = $sformatf("workload draw %0d", draw);
      workload_draw(BANKS, draw_bins, what, figure);
      draw_set_add(spread, figure, what);

      // phases of the first draw's slowest bank
      if (draw == 0) begin
        slowest = last_desc_bank[0];
        read_phases(slowest, phases);
        $display("slowest bank %0d: count_cycles %0d scan_cycles %0d scatter_cycles %0d readout_cycles %0d",
                 slowest, phases[0], phases[1], phases[2], phases[3]);
        if (phases[1] < 42 || phases[2] < 127 || phases[3] < 127) begin
          fail("phase lengths of the slowest bank are below what its round needs");
        end

        // The bank's own counts may differ from the port timing only by the pipeline between them.
        span = last_intake_edge - first_intake_edge[0];
        if (phases[0] + 16 < span || phases[0] > span + 16) begin
          fail($sformatf("count_cycles %0d of bank %0d is far from the %0d cycles of intake", phases[0], slowest, span));
        end
        span = figure;
        total = phases[0] + phases[1] + phases[2] + phases[3];
        if (total + 24 < span || total > span + 24) begin
          fail($sformatf("phase lengths of bank %0d add up to %0d, but the batch took %0d cycles", slowest, total, span));
        end
      end
      if (draw % IDLE_CHECK == 0) begin
        check_idle(what);
      end
    end

    // one bank with most of its records on one count RAM, each bank on either RAM
    for (int draw = 0; draw < heavy_draws + tail_draws; draw++) begin
      int unsigned records;
      records = draw < heavy_draws ? HEAVY_RECORDS : TAIL_RECORDS;
      what = $sformatf("bank %0d with %0d records on count RAM %s", draw % BANKS, records, (draw / BANKS) % 2 == 0 ? "A" : "B");
      heavy_bins(draw_bins, 1'((draw / BANKS) % 2), records);
      workload_draw(draw % BANKS, draw_bins, what, figure);
      if (draw < heavy_draws) begin
        draw_set_add(heavy, figure, what);
      end else begin
        draw_set_add(tail, figure, what);
      end
    end

    // the fixed bins
    for (int draw = 0; draw < 2 * FIXED_REPEATS; draw++) begin
      draw_bins.delete();
      for (int beat = 0; beat < 256; beat++) begin
        draw_bins.push_back(draw < FIXED_REPEATS ? FIXED_BINS_A[beat] : FIXED_BINS_B[beat]);
      end
      if (draw < FIXED_REPEATS) begin
        what = $sformatf("fixed bins A in bank %0d, draw %0d", FIXED_BANK_A, draw);
        workload_draw(FIXED_BANK_A, draw_bins, what, figure);
        draw_set_add(fixed_a, figure, what);
      end else begin
        what = $sformatf("fixed bins B in bank %0d, draw %0d", FIXED_BANK_B, draw - FIXED_REPEATS);
        workload_draw(FIXED_BANK_B, draw_bins, what, figure);
        draw_set_add(fixed_b, figure, what);
      end
    end
    check_idle("after the draws");

    // The figure is judged against its goal by sign-off, so a draw above the goal fails nothing here.
    worst = spread.worst;
    worst = heavy.worst > worst ? heavy.worst : worst;
    worst = tail.worst > worst ? tail.worst : worst;
    worst = fixed_a.worst > worst ? fixed_a.worst : worst;
    worst = fixed_b.worst > worst ? fixed_b.worst : worst;
    $display("FIGURE batch_cycles %0d", worst);
    $display("batch_cycles, worst of all draws %0d, %0d draws above %0d", worst,
             spread.over + heavy.over + tail.over + fixed_a.over + fixed_b.over, BATCH_GOAL);
    $display("  %s", draw_set_text(spread, "plain draws"));
    $display("  %s", draw_set_text(heavy, $sformatf("one bank at %0d of 256 on one count RAM", HEAVY_RECORDS)));
    $display("  %s", draw_set_text(tail, $sformatf("one bank at %0d of 256 on one count RAM", TAIL_RECORDS)));
    $display("  %s", draw_set_text(fixed_a, $sformatf("fixed bins A in bank %0d", FIXED_BANK_A)));
    $display("  %s", draw_set_text(fixed_b, $sformatf("fixed bins B in bank %0d", FIXED_BANK_B)));

    keys.delete();
    keys_twice(keys);
    batch = model.batch;
    push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
    wait_drained(3000, "twice batch");
    figure = last_desc_edge[batch] - first_intake_edge[batch];
    $display("FIGURE twice_batch_cycles %0d", figure);

    // Write array stress: in every bank the records arrive in the order of their list positions'
    // RAM, all 128 positions of one list RAM first, so that its stack takes the scatter's shared
    // write array up to its end and the scatter has to stop for it; once with list RAM 1 first and
    // once with list RAM 0 first. Each bin holds one record, and bin 2p takes position p. The
    // cycles are printed but are no workload figure.
    for (int first_ram = 1; first_ram >= 0; first_ram--) begin
      int unsigned order [$];
      keys.delete();
      for (int position = 0; position < 256; position++) begin
        if ((^9'(position)) == 1'(first_ram)) begin
          order.push_back(position);
        end
      end
      for (int position = 0; position < 256; position++) begin
        if ((^9'(position)) != 1'(first_ram)) begin
          order.push_back(position);
        end
      end
      for (int i = 0; i < 256; i++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          keys.push_back(bank_bin_key(3'(bank), 9'(2 * order[i])));
        end
      end
      batch = model.batch;
      push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
      what = $sformatf("write array stress, list RAM %0d first", first_ram);
      wait_drained(6000, what);
      $display("%s: batch_cycles %0d", what, last_desc_edge[batch] - first_intake_edge[batch]);
    end

    ring_expect(0, 3, 16'(batches_taken), "batches");
    check_bank_stats("workload");
  endtask

  task automatic test_equal_keys();
    logic [11:0] keys [$];
    logic [11:0] key;
    logic [87:0] ptrs;
    int unsigned group_sizes [8] = '{300, 40, 445, 100, 512, 10, 200, 0};
    int unsigned group_size [BANKS];
    int unsigned group_base [BANKS];
    int unsigned group_spread [BANKS];

    watchdog_ns = 40000.0;
    power_on(100.0, 1'b1);
    collectors_prompt();
    desc_ready_mode = 1;
    desc_low_max = 6;
    desc_high_max = 30;
    free_delay_max = 3;

    // runs of equal keys, partial beats, and beats of one key
    keys_runs(keys, 400, 6, 12);
    for (int i = 0; i < 3; i++) begin
      key = 12'(rand32());
      for (int lane = 0; lane < 8; lane++) begin
        keys.insert(pick(0, keys.size()), key);
      end
    end
    push_threads(keys, 0, 1'b1, 1'b0, 1'b0);
    for (int i = 0; i < 2; i++) begin
      key = 12'(rand32());
      for (int lane = 0; lane < 8; lane++) begin
        ptrs[11*lane +: 11] = 11'(2047 - 8 * i - lane);
      end
      push_beat(8'hFF, {8{key}}, ptrs, 1'b0, 0);
    end
    push_beat(8'h00, '0, '0, 1'b1, 0);
    wait_drained(4000, "runs of equal keys");

    // groups split over beats and warps: few bins in one bank
    keys.delete();
    for (int i = 0; i < 300; i++) begin
      keys.push_back(bank_bin_key(3'd6, 9'(pick(200, 203))));
      if (chance(30)) begin
        keys.push_back(bank_bin_key(3'(rand32()), 9'(pick(0, 3))));
      end
    end
    push_threads(keys, 11, 1'b1, 1'b1, 1'b0);
    wait_drained(4000, "split groups");

    // 513 records in one bank: a full round, then a round of one
    keys.delete();
    for (int i = 0; i < 513; i++) begin
      keys.push_back(bank_bin_key(3'd5, 9'(rand32() % 40)));
    end
    keys_uniform(keys, 20);
    push_threads(keys, 5, 1'b0, 1'b1, 1'b0);
    wait_drained(4000, "513 records in one bank");
    check_bank_stats("after 513 records");

    // bins 0, 12, 24 and so on: every record on count RAM A, each on another word
    keys.delete();
    for (int i = 0; i < 600; i++) begin
      keys.push_back(bank_bin_key(3'd2, 9'(12 * (i % 43))));
    end
    push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
    wait_drained(6000, "one count RAM, a new word each record");
    check_bank_stats("after one-RAM records");

    // a whole batch of one key makes four full rounds
    keys.delete();
    key = 12'(rand32());
    for (int i = 0; i < 2048; i++) begin
      keys.push_back(key);
    end
    desc_ready_mode = 0;
    push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
    wait_drained(9000, "batch of one key");
    check_bank_stats("after one-key batch");

    // Large groups in one scan cycle's bins make the running sum pass many windows at
    // once. Each bank gets the sizes in turn, so small rounds follow large ones.
    for (int batch = 0; batch < 8; batch++) begin
      keys.delete();
      for (int p = 0; p < BANKS; p++) begin
        group_size[p] = group_sizes[(p + batch) % 8];
        group_base[p] = 12 * pick(0, 41) + pick(0, 9);
        group_spread[p] = pick(1, 3);
      end
      for (int i = 0; i < 512; i++) begin
        for (int p = 0; p < BANKS; p++) begin
          if (i < group_size[p]) begin
            keys.push_back(bank_bin_key(3'(p), 9'(group_base[p] + pick(0, group_spread[p] - 1))));
          end
        end
      end
      push_threads(keys, pick(0, 2047), 1'b0, 1'b1, 1'b0);
      wait_drained(6000, $sformatf("large groups, batch %0d", batch));
    end
    check_bank_stats("after large groups");
    ring_expect(0, 3, 16'(batches_taken), "batches");
  endtask

  task automatic test_backpressure();
    logic [11:0] keys [$];
    int unsigned quiet;
    int unsigned seen;

    watchdog_ns = 25000.0;
    power_on(100.0, 1'b1);
    collectors_prompt();

    // The collectors keep every slot, so readout must stop at an empty pool.
    hold_slots = 1'b1;
    desc_ready_mode = 1;
    desc_low_max = 50;
    desc_high_max = 30;
    keys_workload(keys, 2048);
    push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
    keys.delete();
    keys_uniform(keys, 300);
    push_threads(keys, 0, 1'b1, 1'b1, 1'b0);

    quiet = 0;
    seen = descriptors;
    while (quiet < 300 && cycle < 8000) begin
      @(posedge clk);
      if (descriptors != seen) begin
        seen = descriptors;
        quiet = 0;
      end else if (desc_ready_mode == 0) begin
        quiet++;
      end
      if (busy_slots() >= 56) begin
        desc_ready_mode = 0;
      end
    end
    if (model.warps_owed() == 0) begin
      fail("the slot pool never ran empty");
    end
    ring_expect(0, 2, 16'd64, "slots_in_use with an empty pool");
    if (busy_slots() > 64) begin
      fail("more than 64 slots held");
    end

    // Return the slots slowly; readout must resume.
    desc_ready_mode = 1;
    free_delay_max = 30;
    foreach (free_q[i]) begin
      free_q[i].due = cycle + i * 8;
    end
    hold_slots = 1'b0;
    wait_drained(8000, "after the pool refilled");

    // long stretches of desc_ready low with prompt collectors
    keys.delete();
    keys_runs(keys, 900, 200, 4);
    desc_low_max = 200;
    desc_high_max = 20;
    free_delay_max = 2;
    push_threads(keys, 0, 1'b1, 1'b1, 1'b0);
    wait_drained(9000, "long desc_ready stalls");
    ring_expect_range(0, 2, 0, 8, "slots_in_use when idle");
  endtask

  task automatic test_lookups();
    logic [11:0] keys [$];

    watchdog_ns = 15000.0;
    power_on(100.0, 1'b1);
    collectors_prompt();
    random_lookup_percent = 100;
    lookup_delay_max = 3;
    free_delay_max = 4;
    double_free_percent = 60;
    desc_ready_mode = 1;
    desc_low_max = 4;
    desc_high_max = 20;

    keys_uniform(keys, 700);
    push_threads(keys, 0, 1'b1, 1'b1, 1'b0);
    keys.delete();
    keys_runs(keys, 500, 30, 6);
    push_threads(keys, 1, 1'b0, 1'b1, 1'b0);
    wait_drained(5000, "lookups every cycle");
    double_free_percent = 0;
    wait_clk(10);
    if (free_ignored_expected == 0) begin
      fail("no free of an unallocated slot was made");
    end
    $display("frees of unallocated slots: %0d, lookups checked: %0d", free_ignored_expected, lookups_checked);
    ring_expect(0, 1, 16'(free_ignored_expected), "free_ignored");
    ring_write(0, 1, 16'hBEEF);
    free_ignored_expected = 0;
    ring_expect(0, 1, 16'h0000, "free_ignored after its clear");
  endtask

  // uneven rounds of the ring run, and the share of their records on the busier count RAM
  localparam int unsigned UNEVEN_ROUNDS = 12;
  localparam int unsigned HEAVY_PERCENT = 70;

  task automatic test_ring();
    logic [11:0] keys [$];
    logic [31:0] result;
    logic [15:0] data;
    logic [8:0]  round_bins [$];
    logic [8:0]  pool [8];
    bit          heavy_ram;
    int unsigned pool_percent;
    int unsigned ids [8];
    int unsigned status;

    watchdog_ns = 50000.0 + 2500.0 * UNEVEN_ROUNDS;
    power_on(100.0, 1'b1);
    collectors_prompt();
    ring_pipelined = 1'b1;
    ring_out_ready_percent = 70;

    // reset values
    ring_expect(0, 0, 16'h5E01, "id");
    ring_expect(0, 1, 16'h0000, "free_ignored");
    ring_expect_range(0, 2, 0, 8, "slots_in_use");
    ring_expect(0, 3, 16'h0000, "batches");
    ring_expect(0, 4, 16'h0000, "scratch");
    for (int register = 5; register < 8; register++) begin
      ring_expect(0, register, 16'h0000, "unlisted");
    end
    for (int p = 0; p < BANKS; p++) begin
      for (int register = 0; register < 8; register++) begin
        ring_send(ring_word(1'b0, 1'b0, 0, 1 + p, register, 16'hFFFF), ids[register]);
      end
      for (int register = 0; register < 8; register++) begin
        ring_wait(ids[register], result, status);
        if (status != RING_RETURNED || result[15:0] !== 16'h0000) begin
          fail($sformatf("bank %0d register %0d reads 0x%04h at reset (status %0d)", p, register, result[15:0], status));
        end
      end
    end

    // writes
    ring_write(0, 0, 16'hFFFF);
    ring_expect(0, 0, 16'h5E01, "id after a write");
    ring_write(0, 2, 16'h0055);
    ring_expect_range(0, 2, 0, 8, "slots_in_use after a write");
    ring_write(0, 3, 16'h0007);
    ring_expect(0, 3, 16'h0000, "batches after a write");
    ring_write(0, 4, 16'hA5C3);
    ring_expect(0, 4, 16'hA5C3, "scratch");
    ring_write(0, 4, 16'h5A3C);
    ring_expect(0, 4, 16'h5A3C, "scratch");
    for (int register = 5; register < 8; register++) begin
      ring_write(0, register, 16'h1234);
      ring_expect(0, register, 16'h0000, "unlisted after a write");
    end
    for (int p = 0; p < BANKS; p++) begin
      ring_write(1 + p, 2, 16'h001F);
      ring_expect(1 + p, 2, 16'h0000, "threshold after a write");
      ring_write(1 + p, p % 2 == 1 ? 1 : 3, 16'h0101);
      ring_write(1 + p, 4 + p % 4, 16'h0202);
      ring_write(1 + p, 0, 16'h0003);
      ring_expect(1 + p, p % 2 == 1 ? 1 : 3, 16'h0000, "read-only bank register after a write");
      ring_expect(1 + p, 4 + p % 4, 16'h0000, "read-only bank register after a write");
      ring_expect(1 + p, 0, 16'h0000, "phase after a write");
    end

    // the unit field and words for no station
    ring_access(ring_word(1'b0, 1'b1, 1, 0, 4, 16'h1111), result);
    ring_access(ring_word(1'b0, 1'b1, 127, 0, 4, 16'h2222), result);
    ring_access(ring_word(1'b1, 1'b1, 0, 0, 4, 16'h3333), result);
    ring_access(ring_word(1'b0, 1'b0, 5, 0, 0, 16'h4444), result);
    for (int station = 9; station < 16; station++) begin
      ring_access(ring_word(1'b0, station % 2 == 1, 0, station, station % 8, 16'(station * 4097)), result);
    end
    ring_expect(0, 4, 16'h5A3C, "scratch after words for other units");

    // traffic, then the counters
    random_lookup_percent = 30;
    double_free_percent = 50;
    keys_uniform(keys, 400);
    push_threads(keys, 0, 1'b1, 1'b1, 1'b0);
    wait_drained(4000, "ring test batch");
    double_free_percent = 0;
    wait_clk(4);
    ring_expect(0, 3, 16'h0001, "batches");
    ring_expect(0, 1, 16'(free_ignored_expected), "free_ignored");
    ring_write(0, 1, 16'h0000);
    free_ignored_expected = 0;
    ring_expect(0, 1, 16'h0000, "free_ignored after its clear");
    check_bank_stats("ring test");
    for (int p = 0; p < BANKS; p += 3) begin
      ring_expect(1 + p, 0, 16'h0000, "phase when idle");
      if (model.rounds_full[p] > 0) begin
        ring_read(1 + p, 5, data);
        if (data < 42) begin
          fail($sformatf("bank %0d scan_cycles reads %0d", p, data));
        end
        ring_read(1 + p, 7, data);
        if (data < 16) begin
          fail($sformatf("bank %0d readout_cycles reads %0d", p, data));
        end
      end
    end

    // test mode holds every handshake output inactive
    random_lookup_percent = 0;
    wait_clk(10);
    @(negedge clk);
    scan_mode = 1'b1;
    repeat (3) @(posedge ring_clk);
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      if (intake_ready !== 1'b0 || desc_valid !== 1'b0 || remap_rsp_valid !== 1'b0 || ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0) begin
        fail("a handshake output is active with scan_mode high");
        break;
      end
    end
    @(negedge clk);
    scan_mode = 1'b0;
    wait_clk(20);
    short_batch_and_ring("after scan_mode", 1'b0);

    // The same bins in every bank, first spread evenly, then mostly on one count RAM. In an
    // uneven round the scatter's choice of the next buffer word decides when a side waits for
    // its records, and a wrong choice shows only in scatter_cycles.
    round_bins.delete();
    for (int i = 0; i < 256; i++) begin
      round_bins.push_back(9'(rand32()));
    end
    same_bins_in_every_bank(round_bins, "same bins in every bank");
    for (int round = 0; round < UNEVEN_ROUNDS; round++) begin
      heavy_ram = round % 2 == 0;
      pool_percent = 20 * (round % 3);
      for (int i = 0; i < 8; i++) begin
        pool[i] = ram_bin(heavy_ram);
      end
      round_bins.delete();
      for (int i = 0; i < 256; i++) begin
        if (chance(pool_percent)) begin
          round_bins.push_back(pool[rand32() % 8]);
        end else begin
          round_bins.push_back(ram_bin(chance(HEAVY_PERCENT) ? heavy_ram : !heavy_ram));
        end
      end
      same_bins_in_every_bank(round_bins, $sformatf("uneven round %0d, most records on count RAM %s, %0d%% on eight bins",
                                                    round, heavy_ram ? "B" : "A", pool_percent));
    end
  endtask

  // Every bank is the same partition, so from idle the same round delivered in the same
  // cycles must take the same scan and scatter in every bank.
  task automatic same_bins_in_every_bank(input logic [8:0] round_bins [$], input string what);
    logic [11:0] keys [$];
    logic [15:0] phases [4];
    logic [15:0] reference [4];

    foreach (round_bins[i]) begin
      for (int p = 0; p < BANKS; p++) begin
        keys.push_back(bank_bin_key(3'(p), round_bins[i]));
      end
    end
    push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
    wait_drained(3000, what);
    read_phases(0, reference);
    for (int p = 1; p < BANKS; p++) begin
      read_phases(p, phases);
      if (phases[1] !== reference[1] || phases[2] !== reference[2]) begin
        fail($sformatf("%s: bank %0d took scan %0d and scatter %0d cycles, bank 0 took %0d and %0d",
                       what, p, phases[1], phases[2], reference[1], reference[2]));
      end
    end
  endtask

  // Every slot that the collectors kept across rst_n is stale, also where a bank has
  // taken the same slot again ahead of need, so each free of one must be ignored.
  task automatic stale_frees_after_reset();
    logic [11:0] keys [$];
    logic [5:0]  slot;
    int unsigned frees;
    int unsigned due;
    int unsigned other;

    // a batch whose slots the collectors keep
    collectors_prompt();
    hold_slots = 1'b1;
    keys_uniform(keys, pick(1400, 1600));
    push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
    wait_drained(3000, "batch before the stale frees");

    // rst_n alone
    wait_clk(pick(0, 20));
    #(pick(0, 12) * 0.1 + 0.07);
    rst_n = 1'b0;
    #(pick(80, 150) * 1.0);
    rst_n = 1'b1;
    while (!(core_rose && cycle > rise_edge + 6 && intake_ready === 1'b1)) begin
      @(posedge clk);
    end
    wait_clk(100);
    ring_expect(0, 2, 16'd8, "slots_in_use before the stale frees");

    // stale frees in random order, one every one to three cycles
    for (int i = stale_q.size() - 1; i > 0; i--) begin
      other = rand32() % (i + 1);
      slot = stale_q[i];
      stale_q[i] = stale_q[other];
      stale_q[other] = slot;
    end
    // The first warps after power-up used slots 0 to 7, which the banks have taken again.
    frees = stale_q.size();
    for (int s = 0; s < 8; s++) begin
      if (!(s[5:0] inside {stale_q})) begin
        fail($sformatf("slot %0d was not held across rst_n", s));
      end
    end
    $display("stale frees: %0d slots held across rst_n", frees);
    @(negedge clk);
    due = cycle + 1;
    foreach (stale_q[i]) begin
      manual_free_q.push_back({stale_q[i], 32'd0, due});
      due += pick(1, 3);
    end
    stale_q.delete();
    while (manual_free_q.size() > 0) begin
      @(posedge clk);
    end
    wait_clk(8);
    if (free_ignored_expected != frees) begin
      fail($sformatf("bench counted %0d of %0d stale frees as ignored", free_ignored_expected, frees));
    end
    ring_expect(0, 1, 16'(frees), "free_ignored after the stale frees");
    ring_expect(0, 2, 16'd8, "slots_in_use after the stale frees");

    // Slots are kept 100 to 400 cycles, so a slot handed out twice is still held when
    // its second descriptor leaves.
    random_lookup_percent = 20;
    free_delay_min = 100;
    free_delay_max = 400;
    hold_slots = 1'b0;
    for (int batch = 0; batch < 4; batch++) begin
      keys.delete();
      keys_uniform(keys, pick(400, 900));
      push_threads(keys, pick(0, 2047), 1'b0, 1'b1, 1'b0);
    end
    wait_drained(16000, "batches after the stale frees");
    ring_expect(0, 1, 16'(free_ignored_expected), "free_ignored after the batches");
    ring_expect_range(0, 2, 0, 8, "slots_in_use after the batches");
    collectors_prompt();
  endtask

  // rst_n alone in mid-traffic
  task automatic test_core_reset();
    logic [11:0] keys [$];
    logic [31:0] result;
    int unsigned id_flight;
    int unsigned id_after;
    int unsigned status;
    int unsigned beats_before;
    int unsigned stale_counted;
    int unsigned descriptors_before;
    real         fall_time;

    watchdog_ns = 60000.0;
    power_on(100.0, 1'b1);
    ring_pipelined = 1'b1;
    stale_frees_after_reset();

    collectors_prompt();
    random_lookup_percent = 100;
    free_delay_max = 2;
    ring_write(0, 4, 16'h1357);
    descriptors_before = descriptors;

    // Collectors keep the slots of the first batch across the reset.
    hold_slots = 1'b1;
    keys_uniform(keys, 1500);
    push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
    keys.delete();
    keys_workload(keys, 2048);
    push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
    while (descriptors < descriptors_before + 14) begin
      @(posedge clk);
    end
    wait_clk(pick(0, 30));

    ring_send(ring_word(1'b0, 1'b0, 0, 0, 4, 16'h0000), id_flight);
    @(ring_in_event);
    #(pick(0, 40) * 1.0 + 0.29);
    rst_n = 1'b0;
    fall_time = $realtime;
    $display("rst_n falls at %0.3f ns with %0d slots held, %0d warps owed and %0d beats to send", $realtime, busy_slots(), model.warps_owed(), beat_q.size());

    wait_clk(4);
    offer_first_beat(beats_before);
    hold_slots = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_send(ring_word(1'b0, 1'b0, 0, 0, 0, 16'h0000), id_after);
    #(fall_time + 100.0 + pick(0, 40) - $realtime);
    @(negedge clk);
    #(0.17);
    rst_n = 1'b1;

    // Frees before edge 7 are ignored; the later ones find stale slots and are counted.
    stale_counted = 0;
    if (stale_q.size() == 0) begin
      fail("no slot was held across the reset");
    end else begin
      remap_free_valid = 1'b1;
      remap_free_slot = stale_q[0];
    end
    @(posedge clk);
    @(negedge clk);
    if (stale_q.size() > 0) begin
      manual_free_q.push_back({stale_q[0], 32'd0, rise_edge + 5});
    end
    foreach (stale_q[i]) begin
      if (stale_q[i] >= 8) begin
        manual_free_q.push_back({stale_q[i], 32'd0, rise_edge + 6});
        stale_counted++;
      end
    end
    stale_q.delete();

    check_first_beat(beats_before, 64, "after rst_n");
    ring_wait(id_flight, result, status);
    if (status == RING_RETURNED && result[15:0] !== 16'h1357) begin
      fail($sformatf("ring word in flight at the reset came back with 0x%04h", result[15:0]));
    end
    ring_wait(id_after, result, status);
    if (status != RING_RETURNED || result[15:0] !== 16'h5E01) begin
      fail("ring read offered across the reset did not return the id");
    end
    wait_clk(20);
    if (free_ignored_expected != stale_counted) begin
      fail($sformatf("bench counted %0d stale frees, expected %0d", free_ignored_expected, stale_counted));
    end
    ring_expect(0, 1, 16'(stale_counted), "free_ignored after stale frees");
    ring_expect_range(0, 2, 0, 8, "slots_in_use after the reset");
    ring_expect(0, 4, 16'h0000, "scratch after rst_n");
    ring_expect(0, 3, 16'h0000, "batches after rst_n");

    // then a full batch
    keys.delete();
    keys_workload(keys, 2040);
    push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
    wait_drained(3000, "batch after rst_n");
    ring_expect(0, 3, 16'h0001, "batches");

    short_core_resets();
  endtask

  // rst_n shorter than its minimum, landing while the banks count a batch. Half of the
  // threads go to one bank so that its input queue stays full. Every bank takes this load
  // twice, first with a reset too short for a whole count RAM clear pass (44 cycles), then
  // with a longer one.
  task automatic short_core_resets();
    logic [11:0] keys [$];
    int unsigned beats_before;
    int unsigned length_ns;
    logic [2:0]  busy_bank;
    string       what;

    collectors_prompt();
    random_lookup_percent = 30;
    free_delay_max = 2;
    for (int i = 0; i < 2 * BANKS; i++) begin
      busy_bank = 3'(i);
      keys.delete();
      for (int n = pick(1600, 2048); n > 0; n--) begin
        keys.push_back(chance(50) ? bank_bin_key(busy_bank, 9'(rand32())) : 12'(rand32()));
      end
      push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
      wait_clk(pick(30, 180));
      length_ns = i < BANKS ? pick(30, 54) : pick(56, 79);
      what = $sformatf("rst_n of %0d ns while bank %0d counts", length_ns, busy_bank);
      #(pick(0, 12) * 0.1 + 0.07);
      rst_n = 1'b0;
      wait_clk(4);
      offer_first_beat(beats_before);
      #(length_ns - 5.0 - 0.07);
      @(negedge clk);
      #(0.23);
      rst_n = 1'b1;
      check_first_beat(beats_before, 64, what);
      stale_q.delete();

      // the next batch must find every count at zero
      keys.delete();
      keys_uniform(keys, pick(200, 400));
      push_threads(keys, 3, 1'b0, 1'b1, 1'b0);
      wait_drained(2000, what);
      check_bank_stats(what);
    end
  endtask

  // ring_rst_n alone in mid-traffic
  task automatic test_ring_reset();
    logic [11:0] keys [$];
    logic [31:0] result;
    logic [15:0] data;
    int unsigned id_flight;
    int unsigned id_after;
    int unsigned status;
    real         fall_time;

    watchdog_ns = 15000.0;
    power_on(100.0, 1'b1);
    collectors_prompt();
    random_lookup_percent = 60;
    free_delay_max = 3;
    double_free_percent = 40;
    ring_pipelined = 1'b1;
    ring_out_ready_percent = 70;
    ring_write(0, 4, 16'h600D);

    keys_workload(keys, 2048);
    push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
    keys.delete();
    keys_uniform(keys, 300);
    push_threads(keys, 0, 1'b1, 1'b1, 1'b0);
    wait_clk(100);

    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        ring_send(ring_word(1'b0, 1'b1, 0, 0, 4, 16'h0BAD), id_flight);
      end else begin
        ring_send(ring_word(1'b0, 1'b0, 0, 1 + round, 3, 16'h0000), id_flight);
      end
      @(ring_in_event);
      #(pick(0, 60) * 1.0 + 0.53);
      ring_rst_n = 1'b0;
      fall_time = $realtime;
      repeat (4) @(posedge ring_clk);
      ring_send(ring_word(1'b0, 1'b0, 0, 0, 4, 16'h0000), id_after);
      #(fall_time + 80.0 + pick(0, 30) - $realtime);
      ring_rst_n = 1'b1;
      ring_wait(id_flight, result, status);
      ring_wait(id_after, result, status);
      if (status != RING_RETURNED) begin
        fail("ring read offered across ring_rst_n was lost");
      end else if (round < 2 && result[15:0] !== 16'h600D) begin
        fail($sformatf("scratch reads 0x%04h after ring_rst_n, expected it kept at 0x600D", result[15:0]));
      end else if (round == 2 && result[15:0] !== 16'h600D && result[15:0] !== 16'h0BAD) begin
        fail($sformatf("scratch reads 0x%04h after a write lost in ring_rst_n", result[15:0]));
      end
      wait_clk(pick(50, 150));
    end

    wait_drained(4000, "traffic across ring_rst_n");
    double_free_percent = 0;
    wait_clk(4);
    ring_expect(0, 1, 16'(free_ignored_expected), "free_ignored across ring_rst_n");
    ring_expect(0, 3, 16'h0002, "batches across ring_rst_n");
    check_bank_stats("across ring_rst_n");
  endtask

  // one reset at its minimum length with a ring word somewhere in its crossing
  task automatic reset_during_ring_word(input int unsigned kind, input real delay_ns, input string what);
    int unsigned id_flight;
    int unsigned beats_before;
    int unsigned status;
    logic [31:0] result;
    logic [11:0] keys [$];
    real         fall_time;

    // The reset also lands somewhere in the regrouping of a closed batch.
    keys_uniform(keys, pick(10, 120));
    push_threads(keys, 0, 1'b0, 1'b1, 1'b0);
    wait_clk(pick(0, 90));
    ring_send(ring_word(1'b0, 1'b0, 0, 0, 0, 16'h0000), id_flight);
    @(ring_in_event);
    #(delay_ns);
    if (kind != 1) begin
      rst_n = 1'b0;
    end
    if (kind != 0) begin
      ring_rst_n = 1'b0;
    end
    fall_time = $realtime;
    if (kind != 1) begin
      wait_clk(4);
      offer_first_beat(beats_before);
    end
    #(fall_time + 80.0 - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(id_flight, result, status);
    if (status == RING_RETURNED && result[15:0] !== 16'h5E01) begin
      fail($sformatf("%s: ring word crossing the reset came back as 0x%08h", what, result));
    end
    if (kind != 1) begin
      check_first_beat(beats_before, 16, what);
      stale_q.delete();
    end
    short_batch_and_ring(what, kind != 1);
  endtask

  task automatic test_reset_min();
    logic [11:0] keys [$];

    watchdog_ns = 40000.0;
    collectors_prompt();
    random_lookup_percent = 20;
    ring_pipelined = 1'b1;

    // rst_n alone from a random start
    rst_n = 1'b0;
    ring_rst_n = 1'b1;
    #(80.0);
    rst_n = 1'b1;
    wait_clk(30);
    short_batch_and_ring("rst_n alone from a random start", 1'b0);

    // ring_rst_n alone in mid-traffic
    reset_during_ring_word(1, 12.3, "ring_rst_n alone at its minimum");

    // both together, lined up and overlapping either way
    reset_during_ring_word(2, 31.7, "both resets together");
    fork
      begin
        #(0.3);
        rst_n = 1'b0;
        #(80.0);
        rst_n = 1'b1;
      end
      begin
        #(23.3);
        ring_rst_n = 1'b0;
        #(80.0);
        ring_rst_n = 1'b1;
      end
    join
    wait_clk(30);
    short_batch_and_ring("ring_rst_n inside rst_n", 1'b0);
    fork
      begin
        #(0.7);
        ring_rst_n = 1'b0;
        #(80.0);
        ring_rst_n = 1'b1;
      end
      begin
        #(37.1);
        rst_n = 1'b0;
        #(80.0);
        rst_n = 1'b1;
      end
    join
    wait_clk(30);
    short_batch_and_ring("rst_n after ring_rst_n", 1'b0);

    // rst_n stepped through a ring word's crossing
    for (int step = 0; step < 28; step++) begin
      reset_during_ring_word(0, 0.68 + step * 2.5, $sformatf("rst_n %0.2f ns into a ring word", 0.68 + step * 2.5));
    end
  endtask

  task automatic test_reset_sweep();
    watchdog_ns = 40000.0;
    collectors_prompt();
    random_lookup_percent = 20;
    ring_pipelined = 1'b1;

    // both resets together from a random start
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(80.0);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_clk(30);
    short_batch_and_ring("both resets from a random start", 1'b0);

    for (int step = 0; step < 28; step++) begin
      reset_during_ring_word(1, 1.93 + step * 2.5, $sformatf("ring_rst_n %0.2f ns into a ring word", 1.93 + step * 2.5));
    end
    for (int step = 0; step < 14; step++) begin
      reset_during_ring_word(2, 0.91 + step * 5.0, $sformatf("both resets %0.2f ns into a ring word", 0.91 + step * 5.0));
    end
  endtask

  // random mixture of everything
  task automatic test_random();
    logic [11:0] keys [$];
    int unsigned id;
    int unsigned count;

    watchdog_ns = 25000.0;
    power_on(100.0, 1'b1);
    collectors_prompt();
    ring_pipelined = 1'b1;
    ring_out_ready_percent = pick(40, 100);

    for (int batch = 0; batch < 4; batch++) begin
      desc_ready_mode = pick(0, 1);
      desc_low_max = pick(1, 60);
      desc_high_max = pick(1, 40);
      lookup_delay_max = pick(0, 8);
      free_delay_max = pick(0, 12);
      random_lookup_percent = pick(0, 100);
      double_free_percent = pick(0, 50);
      keys.delete();
      case (pick(0, 3))
        0: keys_uniform(keys, pick(1, 1200));
        1: keys_runs(keys, pick(1, 1200), pick(1, 40), pick(1, 20));
        2: keys_workload(keys, 8 * pick(1, 200));
        default: begin
          count = pick(1, 900);
          for (int i = 0; i < count; i++) begin
            keys.push_back(bank_bin_key(3'(pick(0, 1)), 9'(rand32())));
          end
        end
      endcase
      push_threads(keys, pick(0, 2047), chance(50), 1'b1, chance(20));
      if (chance(60)) begin
        ring_send(ring_word(1'b0, 1'b0, 0, pick(0, 8), pick(0, 3), 16'h0000), id);
      end
      if (chance(40)) begin
        wait_drained(9000, $sformatf("random batch %0d", batch));
      end
    end
    wait_drained(12000, "random batches");
    double_free_percent = 0;
    wait_clk(4);
    ring_expect(0, 1, 16'(free_ignored_expected), "free_ignored");
    ring_expect(0, 3, 16'(batches_taken), "batches");
    check_bank_stats("random");
  endtask

  // The example batch of the interface: 10 threads in bin 3 and 30 in bin 7 of bank 0.
  function automatic void check_model_example();
    ser_model example;
    warp_t    warp;
    example = new();
    for (int i = 0; i < 40; i++) begin
      example.add_thread(bank_bin_key(3'd0, i < 10 ? 9'd3 : 9'd7), 11'(i));
    end
    example.end_batch();
    if (!example.take_warp(3'd0, warp) || warp.lane_valid != 32'hFFFF_FFFF || warp.key_start != 32'h0000_0401 || warp.key != 12'h01B) begin
      fail("reference model disagrees with the first warp of the interface example");
    end
    if (!example.take_warp(3'd0, warp) || warp.lane_valid != 32'h0000_00FF || warp.key_start != 32'h0000_0001 || warp.key != 12'h03F) begin
      fail("reference model disagrees with the second warp of the interface example");
    end
    if (example.warps_owed() != 0) begin
      fail("reference model makes more than two warps for the interface example");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    void'(rand32());
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    check_model_example();

    case (test_name)
      "workload":    test_workload();
      "equal_keys":  test_equal_keys();
      "backpressure": test_backpressure();
      "lookups":     test_lookups();
      "ring":        test_ring();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "reset_min":   test_reset_min();
      "reset_sweep": test_reset_sweep();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    if (model.warps_owed() != 0 || model.pointers_owed() != 0) begin
      fail($sformatf("end of run with %0d warps and %0d pointers owed", model.warps_owed(), model.pointers_owed()));
    end
    $display("descriptors %0d, intake beats %0d, cycles %0d", descriptors, intake_beats, cycle);
    finish_run();
  end

endmodule
