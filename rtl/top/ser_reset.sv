// Reset synchronizers and the core reset tree
//
// rst_n is synchronized into clk, and its synchronized level clears the
// handshake port flops at the next edge. The same level then passes a close
// register and three stages of equal depth to every bank and top unit, so
// that all of them enter and leave reset in the same cycle, four cycles after
// the ports closed. Both resets are also synchronized into ring_clk for the
// ring side of the bridge, whose request toggle only rst_n clears, and that
// side's reset state is synchronized back into clk to reset the core side of
// the bridge and flush the ring hops.
module ser_reset (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,

  output logic       port_rst_n,
  output logic [7:0] bank_rst_n,
  output logic       intake_rst_n,
  output logic       batch_rst_n,
  output logic       slot_rst_n,
  output logic       desc_rst_n,
  output logic       xbar_rst_n,
  output logic       lookup_rst_n,
  output logic       station_rst_n,
  output logic       ring_core_rst_n,

  output logic       ring_side_rst_n,
  output logic       in_toggle_rst_n
);

  logic core_sync_n;
  logic close_n;
  logic spine_n;
  (* keep *) logic short_arm_n;
  (* keep *) logic hub_n;
  (* keep *) logic long_arm_n;

  logic ring_core_sync_n;
  logic ring_own_sync_n;
  logic ring_live;

  // core reset into clk
  ser_sync u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  assign port_rst_n = core_sync_n;

  // close, spine and region stages
  always_ff @(posedge clk) begin
    close_n <= core_sync_n;
    spine_n <= close_n;
    short_arm_n <= spine_n;
    hub_n <= spine_n;
    long_arm_n <= spine_n;
  end

  // Leaf registers, one per destination. They are logically equal, and
  // synthesis must keep every copy, because each drives its own region. The
  // top's synthesis keeps every register whose output carries keep.
  (* keep *) logic [7:0] bank_leaf_n;
  (* keep *) logic [6:0] unit_leaf_n;

  always_ff @(posedge clk) begin
    bank_leaf_n[0] <= short_arm_n;
    bank_leaf_n[1] <= short_arm_n;
    bank_leaf_n[2] <= short_arm_n;
    unit_leaf_n[0] <= short_arm_n;

    unit_leaf_n[1] <= hub_n;
    unit_leaf_n[2] <= hub_n;
    unit_leaf_n[3] <= hub_n;
    unit_leaf_n[4] <= hub_n;
    unit_leaf_n[5] <= hub_n;

    bank_leaf_n[3] <= long_arm_n;
    bank_leaf_n[4] <= long_arm_n;
    bank_leaf_n[5] <= long_arm_n;
    bank_leaf_n[6] <= long_arm_n;
    bank_leaf_n[7] <= long_arm_n;
    unit_leaf_n[6] <= long_arm_n;
  end

  assign bank_rst_n = bank_leaf_n;
  assign station_rst_n = unit_leaf_n[0];
  assign intake_rst_n = unit_leaf_n[1];
  assign batch_rst_n = unit_leaf_n[2];
  assign slot_rst_n = unit_leaf_n[3];
  assign desc_rst_n = unit_leaf_n[4];
  assign xbar_rst_n = unit_leaf_n[5];
  assign lookup_rst_n = unit_leaf_n[6];

  // both resets into ring_clk
  ser_sync u_sync_core_ring (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (ring_core_sync_n)
  );

  ser_sync u_sync_ring (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_own_sync_n)
  );

  assign ring_side_rst_n = ring_core_sync_n & ring_own_sync_n;

  // ring side state back into clk
  always_ff @(posedge ring_clk) begin
    ring_live <= ring_side_rst_n;
  end

  ser_sync u_sync_ring_core (
    .clk (clk),
    .d   (ring_live),
    .q   (ring_core_rst_n)
  );

  // The bridge's request toggle clears under rst_n only, and one ring_clk
  // cycle after ring_live has fallen, so ring_core_rst_n already holds the
  // core side when the cleared toggle arrives there.
  assign in_toggle_rst_n = ring_core_sync_n | ring_live;

endmodule
