// ring_rst_n alone with the ring reset reaching clk later than the ring toggle, for Icarus
`timescale 1ns / 1ps

// The clk synchronizer that brings the ring side's reset state back to the core.
// Elaboration fails if the design no longer has it, so the check cannot pass unseen.
`ifndef RING_LAG_SYNC
`define RING_LAG_SYNC dut.u_reset.u_sync_ring_core
`endif

module ring_lag_tb;

  import ser_pkg::*;

  localparam real RING_RESET_NS = 100.0;
  localparam int  FREES = 5;
  localparam int  FIRST_FREE_SLOT = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         intake_valid = 1'b0;
  logic         intake_ready;
  logic [7:0]   intake_lane_valid = '0;
  logic [95:0]  intake_key = '0;
  logic [87:0]  intake_ptr = '0;
  logic         intake_last = 1'b0;

  logic         desc_valid;
  logic         desc_ready = 1'b1;
  logic [5:0]   desc_slot;
  logic [31:0]  desc_lane_valid;
  logic [11:0]  desc_key;
  logic [31:0]  desc_key_start;

  logic         remap_req_valid = 1'b0;
  logic [5:0]   remap_req_slot = '0;
  logic         remap_rsp_valid;
  logic [351:0] remap_rsp_ptr;
  logic         remap_free_valid = 1'b0;
  logic [5:0]   remap_free_slot = '0;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [31:0]  ring_out_data;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [36:0]  scan_in = '0;
  logic [36:0]  scan_out;

  zither_ser dut (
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
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // clocks
  // The ring clock is exactly eight core cycles, so ring flops always change
  // 1.005 ns before the next clk edge. A longer wire delay into a clk
  // synchronizer therefore costs it one cycle.
  always #0.625 clk = ~clk;

  initial begin
    #3.37;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  int failures = 0;
  string first_failure = "";

  task automatic fail(input string message);
    failures++;
    if (first_failure == "") begin
      first_failure = message;
    end
    $display("ring lag check: failure at %0.3f ns: %s", $realtime, message);
  endtask

  // Lag on the way back into clk
  // The synchronizer's first stage is forced to a copy that samples its input
  // either through a wire delay or one clk cycle late.
  localparam int LAG_NONE = 0;
  localparam int LAG_WIRE = 1;
  localparam int LAG_CYCLE = 2;

  int   lag_mode = LAG_NONE;
  real  lag_wire_ns = 0.0;
  logic sync_clk;
  logic sync_d;
  logic sync_q;
  logic delayed_d = 1'b0;
  logic wire_stage = 1'b0;
  logic early_stage = 1'b0;
  logic late_stage = 1'b0;

  assign sync_clk = `RING_LAG_SYNC.clk;
  assign sync_d = `RING_LAG_SYNC.d;
  assign sync_q = `RING_LAG_SYNC.q;

  always @(sync_d) begin
    delayed_d <= #(lag_wire_ns) sync_d;
  end

  always @(posedge clk) begin
    wire_stage <= delayed_d;
    early_stage <= sync_d;
    late_stage <= early_stage;
  end

  task automatic apply_lag();
    if (lag_mode == LAG_WIRE) begin
      force `RING_LAG_SYNC.stage1 = wire_stage;
    end else if (lag_mode == LAG_CYCLE) begin
      force `RING_LAG_SYNC.stage1 = late_stage;
    end
  endtask

  task automatic remove_lag();
    if (lag_mode != LAG_NONE) begin
      release `RING_LAG_SYNC.stage1;
    end
  endtask

  // clk edges from a fall of the synchronizer's input to the fall of its output
  int   clk_edges = 0;
  int   sync_edges = 0;
  int   d_fall_edge = -1;
  int   q_fall_edge = -1;
  logic d_seen = 1'b1;
  logic q_seen = 1'b1;

  always @(posedge sync_clk) begin
    sync_edges++;
  end

  always @(posedge clk) begin
    clk_edges++;
    if (d_seen === 1'b1 && sync_d === 1'b0) begin
      d_fall_edge = clk_edges;
    end
    d_seen = sync_d;
  end

  always @(negedge clk) begin
    if (q_seen === 1'b1 && sync_q === 1'b0) begin
      q_fall_edge = clk_edges;
    end
    q_seen = sync_q;
  end

  // Ring port
  // ring_out_ready stays high. Every word that leaves must be the one inside
  // the unit, and the unit holds at most one.
  int          ring_edges = 0;
  bit          word_inside = 1'b0;
  bit          word_back = 1'b0;
  logic [31:0] word_returned = '0;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      if (!word_inside) begin
        fail($sformatf("ring_out gave 0x%08h with no word inside the unit", ring_out_data));
      end
      word_inside = 1'b0;
      word_back = 1'b1;
      word_returned = ring_out_data;
    end
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      word_inside = 1'b1;
    end
  end

  function automatic logic [31:0] ring_word(bit write, int station, int register, logic [15:0] data);
    return {1'b0, write, 7'd0, 4'(station), 3'(register), data};
  endfunction

  task automatic ring_access(input logic [31:0] word, output logic [15:0] data);
    int waited;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    word_back = 1'b0;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (ring_in_ready !== 1'b1 && waited < 20);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (waited >= 20) begin
      fail($sformatf("ring_in did not take 0x%08h", word));
      data = '0;
      return;
    end
    waited = 0;
    while (!word_back && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    #0.1;
    data = word_returned[15:0];
    if (!word_back) begin
      fail($sformatf("ring word 0x%08h did not come back", word));
    end else if (word_returned[31] !== 1'b1 || word_returned[29:23] !== 7'd127 || word_returned[22:16] !== word[22:16]) begin
      fail($sformatf("ring word 0x%08h came back as 0x%08h", word, word_returned));
    end
  endtask

  // frees of slots that no bank or warp holds
  task automatic ignored_frees();
    for (int i = 0; i < FREES; i++) begin
      @(negedge clk);
      remap_free_valid = 1'b1;
      remap_free_slot = 6'(FIRST_FREE_SLOT + i);
    end
    @(negedge clk);
    remap_free_valid = 1'b0;
    repeat (10) @(negedge clk);
  endtask

  // ring_rst_n alone, released off the clock edges; ring_in_ready must open
  // within three ring_clk edges of the rise
  task automatic ring_reset(input string what);
    int rise_edge;

    @(negedge clk);
    #0.21;
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    rise_edge = ring_edges;
    while (ring_in_ready !== 1'b1 && ring_edges < rise_edge + 6) begin
      @(posedge ring_clk);
      #0.1;
    end
    if (ring_in_ready !== 1'b1 || ring_edges > rise_edge + 3) begin
      fail($sformatf("%s: ring_in_ready not open by the third ring_clk edge after the rise", what));
    end
    repeat (2) @(posedge ring_clk);
  endtask

  // One case: a write, five ignored frees, ring_rst_n alone with the lag, then reads.
  // Each case starts with a ring reset of its own, so the write is the word that the
  // bridge holds. A repeated scratch write only shows if the held word has changed,
  // since it rewrites the value that scratch already has.
  int free_ignored_now = 0;
  int baseline_edges = -1;

  task automatic ring_case(input int mode, input real wire_ns, input bit scratch_word, input logic [15:0] scratch_value);
    string       what;
    logic [15:0] data;
    int          edges;

    case (mode)
      LAG_NONE: what = "no lag";
      LAG_WIRE: what = $sformatf("%0.1f ns on the synchronizer input", wire_ns);
      default:  what = "one clk cycle of lag";
    endcase
    if (scratch_word) begin
      what = {what, $sformatf(", scratch write 0x%04h", scratch_value)};
    end else begin
      what = {what, ", free_ignored clear"};
    end

    ring_reset({what, ", first ring reset"});

    if (scratch_word) begin
      ring_access(ring_word(1'b1, 0, 4, scratch_value), data);
    end else begin
      ring_access(ring_word(1'b1, 0, 1, 16'hFFFF), data);
      free_ignored_now = 0;
    end
    ignored_frees();
    free_ignored_now += FREES;

    lag_mode = mode;
    lag_wire_ns = wire_ns;
    repeat (4) @(posedge clk);
    apply_lag();
    d_fall_edge = -1;
    q_fall_edge = -1;
    ring_reset(what);
    repeat (4) @(posedge clk);
    remove_lag();

    if (sync_edges < clk_edges - 1 || sync_edges > clk_edges + 1) begin
      fail($sformatf("%s: the synchronizer saw %0d clock edges in %0d of clk", what, sync_edges, clk_edges));
    end
    if (d_fall_edge < 0 || q_fall_edge < 0) begin
      fail($sformatf("%s: the synchronizer's input or output did not fall in ring_rst_n", what));
      edges = -1;
    end else begin
      edges = q_fall_edge - d_fall_edge + 1;
    end
    if (mode == LAG_NONE) begin
      baseline_edges = edges;
    end else if (mode == LAG_CYCLE && baseline_edges >= 0 && edges != baseline_edges + 1) begin
      fail($sformatf("%s: the ring reset reached clk after %0d edges, %0d without the lag", what, edges, baseline_edges));
    end

    ring_access(ring_word(1'b0, 0, 1, 16'h0000), data);
    $display("ring lag case: %s: ring reset into clk in %0d edges, free_ignored reads %0d, expected %0d", what, edges, data, free_ignored_now);
    if (data !== 16'(free_ignored_now)) begin
      fail($sformatf("%s: free_ignored reads %0d after ring_rst_n, expected %0d", what, data, free_ignored_now));
      free_ignored_now = data;
    end
    if (scratch_word) begin
      ring_access(ring_word(1'b0, 0, 4, 16'h0000), data);
      if (data !== scratch_value) begin
        fail($sformatf("%s: scratch reads 0x%04h after ring_rst_n, expected 0x%04h", what, data, scratch_value));
      end
    end
    lag_mode = LAG_NONE;
  endtask

  // Sequence
  initial begin
    logic [15:0] data;
    int          waited;

    #100.31;
    rst_n = 1'b1;
    #0.43;
    ring_rst_n = 1'b1;
    waited = 0;
    while ((intake_ready !== 1'b1 || ring_in_ready !== 1'b1) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200) begin
      fail("the unit did not open after power-up");
    end
    repeat (20) @(posedge clk);
    ring_access(ring_word(1'b0, 0, 0, 16'h0000), data);
    if (data !== 16'h5E01) begin
      fail($sformatf("id reads 0x%04h", data));
    end

    ring_case(LAG_NONE, 0.0, 1'b0, 16'h0000);
    ring_case(LAG_NONE, 0.0, 1'b1, 16'h3C5A);
    ring_case(LAG_WIRE, 1.0, 1'b0, 16'h0000);
    ring_case(LAG_WIRE, 1.0, 1'b1, 16'hA5C3);
    ring_case(LAG_WIRE, 1.1, 1'b0, 16'h0000);
    ring_case(LAG_WIRE, 1.1, 1'b1, 16'h5AA5);
    ring_case(LAG_CYCLE, 0.0, 1'b0, 16'h0000);
    ring_case(LAG_CYCLE, 0.0, 1'b1, 16'hC33C);

    if (failures == 0) begin
      $display("RING LAG CHECK PASS (8 cases, %0d clk edges)", clk_edges);
    end else begin
      $display("RING LAG CHECK FAIL: %s (%0d failures)", first_failure, failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #30000.0;
    $display("RING LAG CHECK FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
