# Zither-SER

Zither-SER is the shader execution reordering unit of a GPU streaming
multiprocessor. It takes ray-traced threads as a 12-bit hit-shader key and an
11-bit register pointer, eight a cycle, and regroups them so that equal keys
fill consecutive lanes of the same warp. It sends warp descriptors out and
answers the operand collectors' lookups of a warp's 32 pointers in six
cycles. It is built on ASAP7 at 800 MHz as a top level, `zither_ser`, with
eight instances of the hardened partition `ser_bank` around an L-shaped
outline. It comes in two revisions: the base, frozen at commit f33a5c0, and
the ECO revision, which rounds a large bin's list start up to the next warp
boundary (`eco/README.rst`).

<img src="runs/zither_ser_final.png" alt="zither_ser routed" width="360">

The top as routed in run r14i, the release build: r14's first route with
a threshold swap (r14v) and the design-rule stage, which trims the late
clock taps, adds hold-cell chains and routes every net again (7 router
markers). The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, chip
integration is in `doc/integration.rst`, and the run history is in `runs/`
(table in `runs/runs.rst`).

## State

Neither revision is signed off. The partitions' figures come from runs
made on a new machine from an empty build folder at commits a48fbc4 to
9d6a74f (b9, s18, rel_bank; e12, se12, rel_eco_bank), the top's release
runs at c74e028 (r14i, built at dda8e6b's flow with the settings that
c74e028 makes the defaults: rel_top6, rel_eco_top4), the trials r14e to
r14g (partial runs), and the best earlier top figures from the runs that
they name (s15 at 4263da5, s17 at 1094f81, rel_top5 at de4e30e):

- **Base, `ser_bank`: signed off.** Its whole sign-off run and its release
  run say SIGNOFF PASS (s18 and rel_bank on b9, which rebuilt b7 and b8
  with the same figures).
- **Base, `zither_ser`: open.** The committed flow builds the top's first
  route (r14, which repeats r13's first route figure for figure), swaps
  the threshold flavour of weak drivers and of cells on setup-critical
  paths, which keeps every wire (r14v, `flow/zither_ser/vt.tcl`), and then
  runs the design-rule stage (`flow/zither_ser/drv.tcl`): it buffers
  `ring_clk`'s root wire, takes pads off the clock taps that arrive over
  20 ps after the mean (5 taps, 10 pads; the intake's tap was 131 ps
  late), mends signal slew and capacitance, gives the register inputs
  under its hold margins chains of hold cells (233), holds every other
  cell, and routes every net again in its first route's guides (r14i).
  The release run on r14i (rel_top6) meets setup (+24.2 ps), the port
  registers' window (48.5 ps against 62.5) and capacitance, and passes
  DRC, LVS and IR; it fails on hold (-12.1 ps slow, 6 endpoints; -12.6 ps fast,
  40), clock-pin slew (448.2 ps, 131 pins), 24 signal-slew pins, 7 router
  markers and equivalence (32 partition `scan_in` pins). On r14d, the
  release build before, hold was -125.2 and -89.7 ps and the port
  registers 149.3 ps from their mean (rel_top5).
- **ECO, `ser_bank`: open on the cell limit alone.** The netlist ECO on
  the routed base (e12: every net routed again, 0 markers, then a
  threshold swap of 14 cells that keeps every wire) passes every check of
  its sign-off run se12 and of its release run rel_eco_bank except the
  specification's cell limit: 1,307 cells added or moved against 300.
  Setup is +22.3 ps, hold +3.7 ps, equivalence to the patched RTL passes.
- **ECO, `zither_ser`: open.** `make eco-top` builds the ECO top from the
  base top's final DEF with the ECO partition's abstract and GDS. Its
  release run rel_eco_top4 on r14i passes the frozen check (7 of 7) and the
  patched top bench, and fails with the base top's misses and the ECO
  partition's run, which is not signed off; these stand in
  `signoff/pending` as `zither_ser-eco` rows.

Release 1.0 is recorded in `runs/release.rst`.

## Targets

| target | specification | base `ser_bank` | base `zither_ser` (s15 on r12 E; s17 on r13; rel_top5 on r14d; rel_top6 on r14i) | ECO `ser_bank` | run |
|---|---|---|---|---|---|
| setup at the slow corner, 5% OCV, 35 ps | 1.25 ns | +20.2 ps | -11.9 ps, 1 endpoint; -323.2 ps, 87 endpoints; +10.2 ps; +24.2 ps | +22.3 ps | s18; s15, s17, rel_top5, rel_top6; se12 |
| hold | no negative slack | +4.7 ps (inside the chip +4.1 ps, flat) | -50.0 ps fast, -96.3 ps slow; -130.3 ps fast, -56.1 ps slow; -89.7 ps fast, -125.2 ps slow; -12.6 ps fast (40 endpoints), -12.1 ps slow (6) | +3.7 ps fast | s18, flat on s14 + s15; s15, s17, rel_top5, rel_top6; se12 |
| port-register skew | 62.5 ps from their mean | met | 122.6 ps slow; 146.9 ps slow; 149.3 ps slow; met, 48.5 ps | met | s18; s15, s17, rel_top5, rel_top6; se12 |
| clock-pin slew | 60 ps, typical | met | 438 ps (151 pins); 162 ps (2 pins); 434.9 ps (148 pins); 448.2 ps (131 pins); 179.4 ps (2 pins) on r14e with hold -188.0 ps slow | met | s18; s15, s17, rel_top5, rel_top6, r14e; se12 |
| signal slew and capacitance | Liberty's limits | met | 112 slew pins slow; 66; 13 slew pins, capacitance met; 24 slew pins, capacitance met | met, every port behind a buffer | s18; s15, s17, rel_top5, rel_top6; se12 |
| routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | 3 router markers, DRC and LVS pass; 88 markers, DRC and LVS fail; 6 markers, DRC and LVS pass; 7 markers, DRC and LVS pass | 0 markers, DRC and LVS pass | s18; s15, s17, rel_top5, rel_top6; se12 |
| static IR drop | 1% partition, 2% top, 3% together | 0.9657% VDD, 0.9023% VSS | 1.96% VDD, 1.84% VSS; 2.93% together; passes in s17; 1.93% VDD, 1.87% VSS, 2.77% together | passes | s5; s13ir, s17, rel_top6 (`make ir-split`); se12 |
| outline | 7,493 and 222,900 um2 | 63.072 x 118.8 um, 55.2% start | the L, 92,514 um2 in 222,864 um2 | unchanged (frozen check) | s18; s15 (`make top-check`); se12 |
| equivalence | netlist = RTL | passed | open: 32 `scan_in` pins rewired (s15, s17, rel_top5, rel_top6) | passed, final netlist against the patched RTL | s18; s15, s17, rel_top5, rel_top6; se12 |
| ECO cells | at most 300 added or moved | | | open: 1,304 added, 3 moved (1,307) | se12 |
| batch of 2,048 threads | at most 600 cycles | 589 | 589 | bench passes, threshold 0 as base | s18; s15; `make eco-bench`, se12 |
| mutants | 85% and 70% | 28/30 and 20/20 | 30/30 and 18/20 | passes | bank_after2, top_after1 (runs/bench.rst); se12 |
| coverage | 90% lines and branches | 100% and 99.7% | 100% and 99.8% | passes | s18; s15; se12 |
| cells | 24,000 and 14,000 planned | 16,610 at synthesis | 16,413 at synthesis | 17,253 at synthesis of the patched RTL; +1,304 placed | s18; s15; se12 |

Slack rests on the SRAMs' typical-only views.

## Open items and known weaknesses

Every open sign-off item stands in `signoff/pending` with its figure.

- Top hold: -12.1 ps slow (6 endpoints) and -12.6 ps fast (40) on r14i
  (rel_top6), mostly `ring_clk` scan hops in the ring bridge, from -125.2
  and -89.7 ps on r14d (rel_top5). The design-rule stage sizes its hold
  chains on the first route's extraction, where these paths were over its
  margins; the flow's extraction of r14i's final database reads the worst
  one as sign-off does (-12.6 ps fast), so its own new route moved them.
  A margin for that move, or a last round of chains on the routed
  database, was not tried.
- Every stage of the top's flow but the design-rule stage's edit reads its
  SDC before its parasitics, so the SDC's input and output delays count
  from a register clock pin picked on timing without wires. For `ring_clk`,
  whose registers arrive in two groups, that pin was 288 ps later at the
  fast corner than sign-off's, and the ring bridge's input misses (-89.7
  ps) never showed in the flow. The tree stage's hold repair of the input
  ports (1,502 `BUFx2` on the intake's) was made on such budgets. Fixing
  the other stages needs a new first route (runs/zither_ser_route.rst).
- The tree stage sizes its tap pads on the placement estimate and legalizes
  them apart afterwards: tap `clk_gate_30`'s 8 pads stood 14 to 21 um from
  it and arrived 131 ps late once routed. The design-rule stage takes the
  excess off on the routed database; holding the pads beside their tap and
  balancing again after the repairs is the fix at the tree stage, not yet
  made.
- Clock-pin slew: 448.2 ps on 131 pins (rel_top6), on the ring bridge's
  long leaves behind an `ICGx1`. Resizing the weak gates and splitting 33
  long leaves in the design-rule stage took it to 179.4 ps on 2 pins (r14e)
  and 121.0 ps on 14 (r14g), but the split leaves' new nets have no wires
  in the stage's timing, so its hold chains missed (r14g: 326 hold misses),
  and the settings stay off.
- The threshold swap (r14v) meets setup with a 30 ps margin on the flow's
  own parasitics; on r14i setup is +24.2 ps in sign-off.
- The design-rule stage routes every net again in its first route's
  guides: with the other wires kept the router stood at about 4,950
  markers (r14d, first try), as r13's repair did at about 50,000. Its
  detailed route ran at 14 threads for r14i; whether the router repeats at
  another thread count was not checked.
- The project's own checks on r14i: `make top-check`, the scan shift
  simulation (37 chains) and the IR split pass; flat timing fails on the top's hold misses,
  which it reads as sign-off does (-12.1 ps slow, -12.6 ps fast;
  runs/checks.rst).
- Top routing: 6 of r14i's 7 markers are spacing to the edge of the
  obstruction over the L's notch (x = 76.9 um), where the arms' vertical
  traffic passes the 10.8 um between bank 2 and the notch, whose gcells
  overflow in the first global route; one is on M3 at `u_bank1`'s edge.
  Routing the marker nets again moved the markers along that edge; a wider
  channel or less traffic through it was not tried.
- 225 top registers behind clock gates whose enable `scan_mode` holds low
  get no clock in the shift mode, so their shift paths are timed neither in
  sign-off nor in flat timing (runs/checks.rst).
- The partition's Liberty view is optimistic on hold at its outputs
  against flat timing: 6.1 ps before, 11.8 ps at the slow corner on r14v
  (a partition output into `u_remap_lookup` in the shift mode), where flat
  hold is -57.9 ps against sign-off's -52.0 ps (runs/checks.rst).
- Equivalence at the top (32 `scan_in` pins) was not attempted again.
- The ECO adds 1,304 cells and moves 3 against 300 (se12): the patch
  alone is 1,207 cells, since it rebuilds four functions of the scan unit
  from their registers (runs/ser_bank_eco.rst).
- The ECO's threshold swap on the routed database is the project's own loop
  over the worst path, because OpenROAD's `repair_timing -sequence vt_swap`
  crashed on the routed database (runs/ser_bank_eco.rst). Before commit
  8094aff that loop would also have turned an SLVT cell on the path into
  the slower LVT; none was on e12's path (its 14 swaps were all RVT), and
  the loop now takes RVT cells only (same 14 swaps, the same database).
- Four surviving mutants are argued equivalent by hand, not by a tool
  (runs/bench.rst).
- The partition's VDD drop passes by 0.034%, on SRAM power taken from their
  Liberty.
- `make signoff` from a clean checkout was not run as one command: with
  the repair stage off, the top's first detailed route alone took 11,372 s
  (r14), and the whole command is longer than a working session on this
  machine. Every release run was made on builds made by the make targets
  that `make signoff` calls; r14i's stages up to the threshold swap are
  r14d's, built from an empty folder, and its design-rule stage ran on a
  copy of them (`runs/release.rst`).

## Test command

    make ci

`.ci/run` installs what is missing and runs it. It runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels, the
four-state reset simulation and its failing case, the IR split check's
failing case, the partition's flow through global placement with its
floorplan check and scan shift simulation, the top's synthesis, and
`signoff run --early` at both levels, and ends with a line of passed and
failed steps (16 steps passed on a clean clone with an empty HOME at ada3924 in 21 minutes, and at dda8e6b, the last commit that changes a flow script, in 23.5 minutes; later commits change records, docs and the pending rows' texts).

## Build

| target | what it makes |
|---|---|
| `make bank-place` | partition, synthesis to placement, a database a stage in `build/ser_bank` |
| `make bank-check` | the floorplan and scan targets held against the placed partition |
| `make bank-gds`, `make bank-views` | the partition's clock tree, routing, final files and GDS; its routed abstract and timing models for the top |
| `make bank-views-placed` | views of the placed partition, for CI |
| `make top-place top-cts top-grt top-route top-repair top-vt top-drv top-finish top-gds TOP_BANK_VIEWS=build/ser_bank/views TOP_BANK_GDS=build/ser_bank/final.gds` | the top from synthesis to GDS in `build/zither_ser`; every stage is redone when its inputs' content changes. `top-repair` is the timing repair on the routed database, off unless `TOP_REPAIR=1` (settings `TOP_REPAIR_*` in `flow/zither_ser.mk`); `top-vt` the threshold swap that keeps every wire (`TOP_VT_*`); `top-drv` the design-rule stage that routes every net again (`TOP_DRV_*`). Any make that reaches the top's databases (the checks on them included) needs the two settings above, or it rebuilds the top on the stand-in views |
| `make top-picture-final` | the picture of the top's final database |
| `make reset-check`, `make scan-sim-bank`, `make scan-sim-top` | four-state reset simulation; scan shift through every chain (each has a `-bad` target that must fail) |
| `make top-check`, `make top-check-bad` | the top's outline vertices, partitions, channels, pin sides, SLVT share and layers; the same on a spoiled copy, which must fail |
| `make top-route-judge` | a two-iteration global route of the top with its congestion map, to judge a change |
| `make ir-split`, `make ir-split-bad` | both levels' IR drop against their shares of the 3% budget, from their whole sign-off runs; the same on two reports over their shares, which must fail |
| `make flat-timing`, `make flat-timing-bad` | both levels' final netlists and parasitics from their whole sign-off runs, timed flat in sta, top and partition paths apart; three bad cases, which must fail |
| `make eco-rtl`, `make eco-count`, `make eco-bench`, `make eco-bench-base` | the ECO's patched RTL copy, its synthesized cell count, and its bench on the patched RTL (must pass) and on the base (must fail) |
| `make eco-patch`, `make eco-bank`, `make eco-bank-views`, `make eco-top` | the netlist ECO on the routed base partition: the proved patch, the placed and routed ECO database with its threshold swap and final files, and its views; the ECO top's database and GDS from the base top's |
| `make bank-picture`, `make eco-bank-picture` | pictures of the routed base and ECO partitions |
| `make handoff`, `make handoff-check-bad` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and SDC of both modes for each revision and level in `build/handoff/`; the listing check on a spoiled copy, which must fail |
| `make signoff` | every level to GDS, the sign-off runs and the project's own checks (hours) |

`THREADS` pins the thread count (4 by default). `build/` should be a link to
a folder outside the checkout.

## Tools

The project needs the tools installed on an ASAP7 chip machine: `signoff`
(the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
