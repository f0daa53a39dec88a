# Zither-SER

Zither-SER is the shader execution reordering unit of a GPU streaming
multiprocessor. It takes ray-traced threads as a 12-bit hit-shader key and an
11-bit register pointer, eight a cycle, and regroups them so that equal keys
fill consecutive lanes of the same warp. It sends warp descriptors out and
answers the operand collectors' lookups of a warp's 32 pointers in six
cycles. It is built on ASAP7 at 800 MHz as a top level, `zither_ser`, with
eight instances of the hardened partition `ser_bank` around an L-shaped
outline. It comes in two revisions: the base, frozen at commit f33a5c0 and
mended at ea48e39, and the ECO revision, which rounds a large bin's list
start up to the next warp boundary (`eco/README.rst`).

<img src="runs/zither_ser_final.png" alt="zither_ser routed" width="360">

The top as routed in run r17, on the present RTL: the first route with a
threshold swap, the design-rule stage, which trims the late clock taps,
puts the ring_clk root wire's buffers 10 um clear of the clock trees' large
buffers, adds hold-cell chains outside a box at the notch's inner corner and
at the partitions' scan inputs, keeps the wires off the notch's edge and
routes every net again (0 router markers), and the swap stage, which mends
the last hold paths and slews by threshold flavour alone and judges the
partitions' input pins with a margin for their timing view. The
specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, chip integration is in `doc/integration.rst`, and the
run history is in `runs/` (table in `runs/runs.rst`).

## State

Neither revision is signed off. Commit ea48e39 mended three defects of the
RTL in both revisions: a free of a slot held before a core reset released a
slot that a bank held, `ring_rst_n` alone could perform the last ring word
again, and the throughput workload took up to 606 cycles on some draws. The
workload run now also carries fixed cases and draws with a bank at 160 of
its 256 records on one count RAM, on which the RTL takes up to 603 cycles;
the scatters that met 600 did not fit the frozen partition outline at its
55% starting utilization, so the RTL is unchanged and the throughput goal is
missed (`runs/bench.rst`). Every layout figure below comes from builds of
this RTL made on one machine: the base partition b11 and the top's stages
through the first threshold swap of r16 from empty folders at commits
3b4a0e4 to 8b5315b, the ECO partition e14 at 37da735, and r17's design-rule,
swap and final stages at cb8fdd1 on r16's first route (the commits between
change records, tests, the ECO stage and the design-rule stage; the scatter
changes of bf2db58 to 6017d33 were taken back in e5699d5, so the RTL is
b11's). Sign-off runs with the present testbench: s20 (base partition) and
se16 (ECO partition) at e5699d5, st2 (base top) and sz4 (ECO top) at
c364b5f, whose code and tests are the same.

- **Base, `ser_bank`: signed off.** b11 routed clean, and its sign-off run
  s20 says SIGNOFF PASS, 29 checks (setup +20.2 ps, hold +5.6 ps, IR
  0.9663%), as s19 and the release run rel_bank2 did with the earlier
  testbench.
- **Base, `zither_ser`: open.** r17 is r16's first route with the
  design-rule stage run again, which now keeps the ring_clk root wire's
  buffers 10 um clear of the clock trees' large buffers and gives 14
  partition scan inputs a hold cell; its route ended at 0 router markers
  after 15 passes. Sign-off run st2 says SIGNOFF OPEN: 23 checks pass,
  among them slack (setup +22.4 ps, hold +3.2 ps fast, +5.4 ps slow, +7.0 ps
  typical), the port registers' window (48.7 ps), routing, DRC, LVS, bench,
  mutants (30 of 30, 18 of 20) and coverage (100% and 99.8%). Open under
  their rows in `signoff/pending`: the VSS drop, 2.0156% against 2% at
  `clk_leaf_tree_0` (2.019% in st1; moving the ring_clk buffer away gained
  0.003%), equivalence and rtl (the 32 partition `scan_in` pins), clock-pin
  slew (296.4 ps on 93 pins), signal slew (5 pins, worst 0.602 ns), the
  throughput goal (603 cycles) and the record.
- **ECO, `ser_bank`: open on its cell limit only.** e14, the netlist ECO
  on b11 with the stage's slew repair on the global route (commit
  37da735), routed clean, and its sign-off run se16 says SIGNOFF OPEN: 28
  checks pass (frozen, equivalence to the patched RTL, slack +21.9 ps
  after a threshold swap of 26 cells, hold +5.1 ps, signal slew, routing,
  DRC, LVS, IR 0.9657%), and only the specification's cell limit, 1,304
  cells added or moved against 300, and the record that waits for a pass
  stay open.
- **ECO, `zither_ser`: open.** `make eco-top` built the ECO top from
  r17's final DEF with e14's abstract and GDS. Sign-off run sz4 says
  SIGNOFF OPEN: 23 checks pass, among them frozen, slack (setup +22.4 ps,
  hold +3.2 ps fast), routing, DRC, LVS, mutants and the patched top's
  bench; open are the base top's items (VSS 2.0063% at `clk_express_2`,
  equivalence, rtl, clock-pin and signal slew, the throughput goal), the
  ECO partition's unsigned run (`levels`) and the record.

The project's own checks ran on both tops' final databases (`runs/checks.rst`):
the scan shift simulation passes on the tops' 37 chains, the SLVT share is
4.9% of the whole unit in both revisions, and `make top-check` and the reset
check pass; the partitions' scan shift (4 chains) and SLVT shares (3.1% and
3.2%) were run on b11 and e14 before and their databases are unchanged.
Flat timing fails on hold at the fast corner at partition inputs (base: 4
endpoints, worst -2.0 ps; ECO: 10 endpoints, worst -3.5 ps) that sign-off
through the partition's timing view passes, and the IR split fails on the top's VSS share. Release
1.0 is recorded in `runs/release.rst`; no release run was made of the present
RTL's tops.

## Targets

All columns are of the present RTL (sign-off runs s20, st2, se16 and sz4;
the project's checks named in the last column).

| target | specification | base `ser_bank` (s20 on b11) | base `zither_ser` (st2 on r17) | ECO `ser_bank` (se16 on e14) | ECO `zither_ser` (sz4) | run |
|---|---|---|---|---|---|---|
| setup at the slow corner, 5% OCV, 35 ps | 1.25 ns | +20.2 ps | +22.4 ps | +21.9 ps | +22.4 ps | s20, st2, se16, sz4 |
| hold | no negative slack | +5.6 ps fast | +3.2 ps fast, +5.4 ps slow, +7.0 ps typical; flat timing: -2.0 ps fast on 3 paths into partition inputs | +5.1 ps fast | +3.2 ps fast; flat timing: -3.5 ps fast on paths into `u_bank5`'s remap write pointer | s20, st2, se16, sz4; `make flat-timing` |
| port-register skew | 62.5 ps from their mean | met, 32.3 ps | met, 48.7 ps | met, 34.6 ps | met, 48.7 ps | s20, st2, se16, sz4 |
| clock-pin slew | 60 ps, typical | met, 25.8 ps | 296.4 ps (93 pins) | met, 28.7 ps | as the base top | s20, st2, se16, sz4 |
| signal slew and capacitance | Liberty's limits | met | 5 slew pins slow (worst 0.602 ns); capacitance met | met (worst 0.251 ns) | as the base top | s20, st2, se16, sz4 |
| routing, DRC, LVS | clean | 0 markers, DRC and LVS pass | 0 markers, DRC and LVS pass | 0 markers, DRC and LVS pass | 0 markers, DRC and LVS pass | s20, st2, se16, sz4 |
| static IR drop | 1% partition, 2% top, 3% together | 0.9663% VDD, 0.9027% VSS | 1.9239% VDD, 2.0156% VSS (over); together 2.89% VDD, 2.92% VSS | 0.9657% VDD | 1.9111% VDD, 2.0063% VSS (over) | s20, st2, se16, sz4; `make ir-split` |
| SLVT share | at most 35% of cells | 3.1% of 19,677 | 14.6% of the top's 28,764; 4.9% of the unit's 186,180 | 3.2% of 20,439 | 4.9% of 192,276 | `make slvt-check-bank`, `make slvt-check-top` |
| outline | 7,493 and 222,900 um2 | 63.072 x 118.8 um, 56.5% start | the L, 222,864 um2 (`make top-check` passes) | unchanged (frozen) | unchanged | s20, `make bank-check`, `make top-check`, se16 |
| equivalence | netlist = RTL | passed | open: 32 partition `scan_in` pins rewired, 13 intake registers undecided | passed, against the patched RTL | open, as the base top | s20, st2, se16, sz4 |
| ECO cells | at most 300 added or moved | | | open: 1,304 | | se16 |
| batch of 2,048 threads | at most 600 cycles, every draw | 603 (over), the worst of 744 draws (640 of the workload, 32 and 64 with a bank at 150 and 160 of its 256 records on one count RAM, 8 with two banks' fixed bins); 11 draws over 600 | 603 (over, bench) | bench passes | 603 (over, bench) | s20, st2, se16, sz4 |
| mutants | 85% and 70% | 28/30 and 20/20 | 30/30 and 18/20 | 27/30 and 17/20 | 27/30 and 18/20 | runs/bench.rst; s20, st2, se16, sz4 |
| coverage | 90% lines and branches | 100% and 99.7% | 100% and 99.8% | 98.2% and 97.7% | 100% and 99.8% | s20, st2, se16, sz4 |
| scan shift | every chain | 4 chains of 978 | 37 chains, 4,509 top flops | 4 chains, 3,975 flops | 37 chains | `make scan-sim-bank`, `make scan-sim-top` |
| cells | 24,000 and 14,000 planned | 17,248 at synthesis | 16,889 at synthesis, 28,764 in the final database | 17,906 at synthesis of the patched RTL; 1,299 added in the layout | | s20, st2, se16 |

Slack rests on the SRAMs' typical-only views.

## Open items and known weaknesses

Every open sign-off item stands in `signoff/pending` with its figure. The
items below name the run that showed them: r16, r17, st1, st2, sz3 and sz4
are of the present RTL; r14 to r15s were of the RTL before ea48e39.

- Throughput: the workload run's worst draw takes 603 cycles against 600
  (11 of its 744 draws are over 600). A long stretch of list positions on one
  list RAM fills that RAM's 16-entry write queue and stops the scatter, and a
  bank with 160 of its 256 records on one count RAM needs about 150 cursor
  accesses. Three scatters that meet 600 were built (595 at worst over the
  run, and at most 597 in a study of 32,000 draws), but they add 110 to 630
  um2 of cells, which the frozen partition outline cannot take at its 55%
  starting utilization: the one laid out started at 63.1% and failed the
  floorplan check. The scatter is therefore as it was, and the goal stands in
  `signoff/pending` (`doc/plan.rst`, Sizing and throughput; `runs/bench.rst`).
- The top's worst path at global route runs from `desc_ready` through three
  hold buffers to the descriptor port's clock gate, and the tree's balance of
  that gate moves by some 50 ps from placement to placement (+23.0 ps in
  tj0, -54.5 ps in tj2, -46.5 ps in r16, `runs/zither_ser_route.rst`).

- Top hold is met with little to spare in sign-off (+3.2 ps fast in st2
  and sz4) and missed in flat timing by 2.0 ps on 3 paths into partition
  data inputs (`u_bank7`'s descriptor credit, `u_bank5`'s remap write
  pointer and `u_bank7`'s count RAM reset leaf, r17): flat timing reads
  partition inputs up to about 12 ps worse than sign-off through the
  partition's timing view, more than the swap stage's 10 ps margin at
  partition pins covers. The paths into the partitions' scan inputs, which
  failed by 5.8 ps on r16, pass with the design-rule stage's hold cells
  there. The swap stage left 2 inputs up to 2.8 ps short of its 5 ps
  margin (r17).
- The design-rule stage's hold search gives its slack limit in seconds
  where the search reads ps, so only inputs under 0 ps get chains (sized
  to the 15 ps margin); r14i, r14k and r14p were built so, and the swap
  stage, which reads the limit right, mends the inputs between 0 and the
  margin. With the limit corrected (run r15s, with r14e's clock settings
  too) the stage gave 1,490 inputs chains of 1,558 hold cells, and its
  route did not converge (277 markers after 16 passes, 867 after the
  17th), so the correction was not kept (runs/zither_ser_route.rst).
- Every stage of the top's flow but the design-rule stage's edit and the
  swap stage reads its SDC before its parasitics, so the SDC's input and output delays count
  from a register clock pin picked on timing without wires. For `ring_clk`,
  whose registers arrive in two groups, that pin was 288 ps later at the
  fast corner than sign-off's, and the ring bridge's input misses (-89.7
  ps) never showed in the flow. The tree stage's hold repair of the input
  ports (1,502 `BUFx2` on the intake's) was made on such budgets. Fixing
  the other stages needs a new first route (runs/zither_ser_route.rst).
- The top's VSS drop is 2.0156% against its 2% share (st2; 2.0063% in
  sz4), at `clk_leaf_tree_0` and `clk_express_2`, large buffers of `clk`'s
  tree side by side on the L's inner edge. On r16 it read 2.019% with the
  design-rule stage's `ring_clk_root_0` 3.8 um away; r17 keeps that
  buffer over 10 um from every large clock buffer, which gained 0.003%
  only. A stronger grid at that spot, or the tree stage spreading those
  buffers, needs the top again from its grid or its trees; not made.
- The design-rule stage keeps a 24 um box at the notch's inner corner free
  of new cells (r16): the 80 register inputs in it got no hold chain, and
  the swap stage mended their hold by threshold flavour (-11.9 ps before).
  Its route stalled at about 450 markers there with the chains in it. The
  stage's own timing reads hold after its edits on nets without wires, and
  its report line reads the input ports against the reference pin of its
  SDC as read before the edits (-115.6 ps on r16, where the swap stage read
  -11.9 ps); the hold chains of `work_record`'s inputs (135 in every
  variant tried) stem from that timing, not from the route
  (`runs/zither_ser_route.rst`).
- The design-rule stage's repair buffers moved by the corner box and the
  ring bridge's long nets leave 5 slew pins at the slow corner (worst
  `wire10532/A` 0.602 ns, st2).
- The tree stage sizes its tap pads on the placement estimate and legalizes
  them apart afterwards: tap `clk_gate_30`'s 8 pads stood 14 to 21 um from
  it and arrived 131 ps late once routed. The design-rule stage takes the
  excess off on the routed database; holding the pads beside their tap and
  balancing again after the repairs is the fix at the tree stage, not yet
  made.
- Clock-pin slew: 296.4 ps on 93 pins (st2; 449.9 ps on 136 pins on r14k), worst at
  `u_remap_xbar/hub_slot[10]_reg`; on r14 the ring bridge's long leaves behind an `ICGx1`. Resizing the weak gates and splitting 33
  long leaves in the design-rule stage took it to 179.4 ps on 2 pins (r14e)
  and 121.0 ps on 14 (r14g), but the split leaves' new nets have no wires
  in the stage's timing, so its hold chains missed (r14g: 326 hold misses),
  and the settings stay off.
- The design-rule stage routes every net again in its first route's
  guides: with the other wires kept the router stood at about 4,950
  markers (r14d, first try), as r13's repair did at about 50,000. On r16
  it ran at 8 threads, as the stages before it; at a fixed thread count it
  repeated exactly (the same 15,329 violations after the first pass in
  three runs of the same edit), and whether it repeats at another count was
  not checked.
- The project's own checks on r17 and its ECO top: `make top-check`, the
  scan shift simulation (37 chains), the reset check and the SLVT share
  pass; flat timing (-2.0 ps, above) and the IR split (VSS, above) fail
  (runs/checks.rst).
  The swap stage's 10 ps margin at the partition pins is not derived pin by
  pin.
- Top routing is clean (r16, r14k) only after the design-rule stage, which
  keeps the wires off the notch's edge with a routing obstruction; the
  first route still breaks that edge's spacing (1 marker on r16), and the
  stages before it do not set the obstruction (runs/zither_ser_route.rst).
- 225 top registers behind clock gates whose enable `scan_mode` holds low
  get no clock in the shift mode, so their shift paths are timed neither in
  sign-off nor in flat timing (runs/checks.rst).
- The partition's Liberty view is optimistic on hold at its outputs
  against flat timing: 6.1 ps before, 11.8 ps at the slow corner on r14v
  (a partition output into `u_remap_lookup` in the shift mode), where flat
  hold is -57.9 ps against sign-off's -52.0 ps (runs/checks.rst).
- Equivalence at the top: the 32 partition `scan_in` pins are driven by
  the top's chain flops (st2: with them, 13 intake registers' next states
  are undecided). With them joined to their ports on r14k's
  database, sign-off's equiv and rtl checks pass (the six intake registers
  decided). Joining them in the design-rule stage (r15c) made the chain's
  way out a second long hop to `scan_out`, which missed setup by up to
  266 ps in the functional mode, moved a buffer that also fed a partition
  input (a fault in the step, not kept) and left 19 router markers at the
  bend. The placement's stitching now has the option
  (`TOP_SCAN_PARTITION_FIRST=1`), with which equiv, rtl and the scan shift
  simulation pass on the placed database; a top routed from it needs every
  stage from placement again and was not built
  (runs/zither_ser_route.rst).
- The ECO stage's slew repair on the global route leaves alone the touched
  nets that still have a held load (23 in e14: `ring_in_data` bits,
  `rst_n` and two clock gates' enables in `u_scan`), since the resizer
  cannot buffer in front of a held cell; sign-off's slew check passes on
  them in se15 (`runs/ser_bank_eco.rst`).
- The ECO adds and moves 1,304 cells against 300 (se15 on e14; 1,307 in se12 on the RTL before ea48e39): the patch
  alone is about 1,200 cells, since it rebuilds four functions of the scan unit
  from their registers (runs/ser_bank_eco.rst).
- The ECO's threshold swap on the routed database is the project's own loop
  over the worst path, because OpenROAD's `repair_timing -sequence vt_swap`
  crashed on the routed database (runs/ser_bank_eco.rst). Before commit
  8094aff that loop would also have turned an SLVT cell on the path into
  the slower LVT; none was on e12's path (its 14 swaps were all RVT), and
  the loop now takes RVT cells only (same 14 swaps, the same database).
- The ECO revision's mutant runs keep survivors that have no better test
  yet: in se16, e14's 7, 12, 22 (all modules) and 92, 96, 101 (control),
  and in sz4 the ECO scan's 2, 26 and 29, which the patched top's bench
  does not reach since it programs no threshold (the partition's ECO bench
  does), besides the base's 93 and 98 (as 96 and 102).
- Four surviving mutants are argued equivalent by hand: zither_ser 93 and
  98, ser_bank 12 and 29 (proofs A to E in `runs/bench.rst`). Proof E's step
  inside the scatter was also run through SymbiYosys on a copy of the
  scatter with assertions, which is not kept in the repository; its input
  rules rest on the hand argument.
- The partition's VDD drop passes by 0.034%, on SRAM power taken from their
  Liberty.
- `make signoff` from a clean checkout was not run as one command, which is
  longer than a working session on this machine (r16's top: first route
  2,518 s and design-rule route 2,845 s at 8 threads, top sign-off about
  45 minutes). The runs above were made on builds made by the make targets
  that `make signoff` calls, across sessions on one machine; r17's
  design-rule stage and those after it ran at commit cb8fdd1 in r16's build
  folder, whose earlier stages were kept. No release run was made of the
  present RTL's tops or of e14.

## Test command

    make ci

`.ci/run` installs what is missing and runs it. It runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels, the
four-state reset simulation, the ring reset lag simulation and their failing
cases, the IR split check's failing case, the ECO bench on the patched and
the base RTL, the partition's flow through global placement with its
floorplan check, scan shift simulation and the SLVT check's failing case, the
top's synthesis, and `signoff run --early` at both levels, and ends with a
line of passed and failed steps (19 steps passed on a clean clone with an
empty HOME at c364b5f, after the last commit that changes code, tests or
flow scripts, in 19.5 minutes beside the layout runs, and again at 3a8dc66,
whose later commits change records only).

## Build

| target | what it makes |
|---|---|
| `make bank-place` | partition, synthesis to placement, a database a stage in `build/ser_bank` |
| `make bank-check` | the floorplan and scan targets held against the placed partition |
| `make bank-gds`, `make bank-views` | the partition's clock tree, routing, final files and GDS; its routed abstract and timing models for the top |
| `make bank-views-placed` | views of the placed partition, for CI |
| `make top-place top-cts top-grt top-route top-repair top-vt top-drv top-swap top-finish top-gds TOP_BANK_VIEWS=build/ser_bank/views TOP_BANK_GDS=build/ser_bank/final.gds` | the top from synthesis to GDS in `build/zither_ser`; every stage is redone when its inputs' content changes. `top-repair` is the timing repair on the routed database, off unless `TOP_REPAIR=1` (settings `TOP_REPAIR_*` in `flow/zither_ser.mk`); `top-vt` the threshold swap that keeps every wire (`TOP_VT_*`); `top-drv` the design-rule stage that routes every net again (`TOP_DRV_*`); `top-swap` the last threshold swap for hold and slew, which keeps every wire (`TOP_SWAP_*`). Any make that reaches the top's databases (the checks on them included) needs the two settings above, or it rebuilds the top on the stand-in views |
| `make top-picture-final` | the picture of the top's final database |
| `make reset-check`, `make scan-sim-bank`, `make scan-sim-top` | four-state reset simulation; scan shift through every chain (each has a `-bad` target that must fail) |
| `make ring-lag-check`, `make ring-lag-check-bad` | `ring_rst_n` alone with the ring side's reset state reaching `clk` up to a cycle late, which must repeat no ring word; the same on a copy whose request toggle clears under `ring_rst_n`, which must fail |
| `make slvt-check-bank`, `make slvt-check-top`, `make slvt-check-bad` | the SLVT share of the final partition, and of the final top with the partition's cells counted for each instance (`SLVT_BANK_DB`, `SLVT_TOP_DB` for the ECO revision's databases); the partition with every cell made SLVT, which must fail |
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
