# Zither-SER

Zither-SER is the shader execution reordering unit of a GPU streaming
multiprocessor. It takes ray-traced threads as a 12-bit hit-shader key and an
11-bit register pointer, eight a cycle, and regroups them so that equal keys
fill consecutive lanes of the same warp. It sends warp descriptors out and
answers the operand collectors' lookups of a warp's 32 pointers in six
cycles. It is built on ASAP7 at 800 MHz as a top level, `zither_ser`, with
eight instances of the hardened partition `ser_bank` around an L-shaped
outline.

![ser_bank routed](runs/ser_bank_route.png)

![zither_ser routed](runs/zither_ser_final.png)

The pictures are the routed partition (run b5; b6 differs only in the
supply straps over its macro columns) and the routed top (run r11). The design is **not signed off**. The
partition is routed clean, with its GDS and routed views, and its whole
sign-off run says SIGNOFF PASS (runs s5 and s6; its figures are in
`runs/signoff.csv`, written by `signoff run --record`). Rebuilt from an
empty build folder on a new machine (run b7) it gave the same figures, and
its whole sign-off run s14 again says SIGNOFF PASS. The top is routed
from the floorplan to its GDS by the flow of commit b44ead9, with the ECO
stage's repair and second route (run r11), and its whole sign-off run s13
passes 22 checks and fails none but IR, whose only failing item
was the stale pending row of s11 (removed since). Run r12 repeated r11 on
b7's views to the ECO stage's extracted database with the same figures to
the tenth. The top's IR drop, 21% in s11, is met (1.96% VDD,
1.84% VSS): the partition's abstract now gives its supply straps in pieces
at the top's M6 pitch, the feed takes every M7 strap at each row of the
chip's grid, and the grid's halo reaches the rows' last rail
(runs/zither_ser_route.rst). Setup (-11.9 ps on one input port path), hold
(-96.3 ps at the slow corner, -50.0 ps at the fast one), port-register skew,
clock and signal slew, three router markers and 32 partition `scan_in` pins
that the scan chains rewire (equivalence) stand open in `signoff/pending`.
The clock slew and most of the port-register skew come from clock leaves
that run up to 230 um along the partition columns and the pins; the ECO
stage now splits every leaf whose routed clock-pin slew is over 60 ps
(at its second global route, 38 clock pins over 60 ps against 287 without
the split), but that route had not finished its detailed routing at this
commit, so no sign-off figure of it exists (runs/zither_ser_route.rst, r12).
The RTL is frozen at commit f33a5c0 (`doc/plan.rst`, RTL freeze). The
specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the reviews of the plan are in
`doc/design_review.rst`.

## Targets

Figures are from the runs recorded in `runs/` (table in `runs/runs.rst`).
The partition's are from commit d5bc0a3 (runs b6, s5 and s6; b7 and s14
repeat them at commit d8783fa), the top's
from run r11 (flow of commit b44ead9) and its sign-off run s13, except where
the run named is older. Slack
rests on the SRAMs' typical-only views, so every slack figure is an
estimate, and the top's rest on estimated parasitics.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV, 35 ps | 1.25 ns | partition setup slack +20.2 ps, routed and extracted | s5 | met |
| | | top -11.9 ps, 1 endpoint (`intake_valid` to `u_intake/batch_taken_reg/D`), routed and extracted; flat -11.9 ps | s13 | open (+9.4 ps in s11 on r9) |
| hold at the fast corner | no negative slack | partition +4.7 ps | s5 | met |
| | | top -50.0 ps at the fast corner (316 endpoints), -96.3 ps at the slow one (158); flat -50.0 ps | s13 | open (622 endpoints in s11) |
| batch of 2,048 evenly spread threads | at most 600 cycles | 589 (`FIGURE batch_cycles`) | w1, s5 | met at the RTL and the partition's netlists |
| keys each twice (second review) | at most 600 cycles | 581 | w1, s5 | met at the RTL |
| remap lookup latency | 6 cycles | 6, checked on every lookup | w1 | met at the RTL |
| SLVT share | at most 35% | partition 2.7%, top 12.2% of 27,558 cells | b3, r7 | met |
| partition starting utilization | 55% | 55.2% (63.072 x 118.8 um) | b2 | met |
| partition cells | 24,000 planned | 16,610 at synthesis, 19,211 routed | b6 | `RECORDS_PER_CYCLE` = 2 |
| top's own cells | 14,000 planned | 27,558 after the trees and hold buffers | r7 | over plan |
| top outline | L | 416.9 x 534.6 um box, 92,514 um2 | r3 | |
| channels between partitions | at most 10 um | 4.3 um long arm, 5.4 um short arm, no cells in them | r7 (`make top-check`) | met |
| port-register skew | within 5% (62.5 ps) of their mean | 122.6 ps at the slow corner, 83.9 typical, 63.7 fast, routed (106.4 ps in s11) | s13 | open |
| routing | partition M1-M5, top M1-M7, no DRC | partition clean (0 router markers, no judged DRC marker); top routed, 3 router markers (spacing at partition edges), DRC passed, LVS passed | s5, s13 | partition met, top open |
| static IR drop | 1% partition, 2% top, 3% together | partition 0.9657% VDD, 0.9023% VSS; top 1.96% VDD, 1.84% VSS (21.2% in s11 with the uncut abstract and 31 feed points); `make ir-split` passes (2.93% VDD, 2.75% VSS together; on an `--only ir` run, s13ir, after the stale row was removed) | s5, s13 | met |
| slew, capacitance, fanout | Liberty's limits, fanout 32 | partition met; top 112 slew pins at the slow corner (310 in s11), capacitance met, clock pin slew 438 ps at the typical corner (151 pins) | s5, s13 | partition met, top open |
| ECO | at most 300 cells a partition | 638 to 931 added by synthesis count, 63 flops (best of six structures) | e2 | open: missed |
| mutants | 85% and 70% | top 30/30 and 18/20, partition 27/30 and 19/20 | w1, s5 | met, six survivors listed |
| four-state reset, scan shift simulation | no unknown control output; every chain | pass; 4 partition chains, 37 top chains on r11's final database | runs/checks.rst | met |
| coverage | 90% lines and branches | partition 100% and 99.7%, top 100% and 99.8% | runs/checks.rst, s5 | met at the RTL, in CI |

Open items stand in `signoff/pending`.

## Known weaknesses

- The top's global route is taken with three iterations and 1,331 overflow
  left (run r11; 1,698 on the ECO stage's second route); the detailed router clears it, but a full global route did
  not converge in 40 minutes (run r7). The hub's
  crossbars gather in the strip along the far edge under banks 3 and 4,
  which carries the traffic of the long arm as well (runs/zither_ser_route.rst).
- Hold at the top misses after the trees on scan inputs between registers of
  different gated trees, and by more once routed. The ECO stage repairs hold
  on the extracted routed database to +5 ps and routes everything again,
  but the second route of the clock nets moves the arrivals back: -50.0 ps
  at the fast corner on r11 (316 endpoints, half of r9's). Its detailed
  route took 94 minutes, much of it on one thread. A repair with a 15 ps
  hold margin and no setup margin broke setup by 59.5 ps (r10).
- The top's IR drop is met on a model that the project chose: the chip's
  grid above at 54 um both ways, meeting every M7 strap, and the
  partition's supply pins cut at the M6 pitch (doc/plan.rst, Power). With
  the earlier 31 feed points it is 8.1% on the cut abstract.
- Clock slew at the registers reaches 438 ps at the typical corner (151
  pins, s13), worst on `u_desc_out`'s gated registers: the tree builder's
  H-tree stops at about 15 sinks a leaf whatever their spread, and
  registers set in a line along a partition column or the pins share
  leaves up to 230 um long. The ECO stage now splits those leaves (38
  clock pins over 60 ps at its second global route against 287), but its
  detailed route with the split stood at 48 markers after 14 iterations of
  about ten minutes each when this commit was made, so its routed figures
  are unknown. Splitting at the tree stage instead (trial x3) made hold
  worse at global route (-72.4 ps against -52.6 ps).
- Holding unchanged cells in place during the ECO stage's legalization
  raised its second global route's overflow from 1,698 to over 10,000, and
  keeping the routed clock wires could not be judged at global route (the
  estimate ignores them); both stay off (runs/zither_ser_route.rst, r12).
- 32 partition `scan_in` pins are driven by the top's chain flops, not by
  the ports as in the RTL, so equivalence stays open; entering the
  partitions from their ports missed setup by 176.8 ps across the L.
- The ECO does not fit its 300-cell limit. The best of six structures adds 638
  to 931 cells (the synthesized count moves with the base) and 63 flops, and
  the parts that the function needs alone take about 345 (runs/eco_count.rst).
- The partition's VDD drop passes by 0.034%. The check takes each SRAM's
  power from its Liberty at the workload's activity, above the
  specification's figures, and can only add to it.
- The top's make rules up to placement redo a stage by file dates, not by
  content as the partition's and the top's later stages do.
- The partition's signal pins stand under its M5 strap columns, and the
  global-route stage cuts the straps' ends back to clear them
  (runs/ser_bank_route.rst). The lasting fix belongs in the pin placement.
- Flat timing's shift-mode hold at the fast corner reads +2.9 ps on s13
  where sign-off reads -50.0 ps; the difference has not been traced
  (runs/checks.rst).
- Six mutants survive the bench (runs/bench.rst); none is proved equivalent.
- The port-register skew is measured by the sign-off command's clocks check,
  so the project has no script of its own for it.

## Test command

    make ci

`.ci/run` installs what is missing and runs it. It runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels, the
four-state reset simulation and its failing case, the IR split check's
failing case, the partition's flow
through global placement with its floorplan check and scan shift simulation,
the top's synthesis, and `signoff run --early` at both levels, and ends with a
line of passed and failed steps (14 steps passed on a clean clone with an empty HOME at commit f8a3877 and again at c833f61, in about 20 minutes each on a new machine).

## Build

| target | what it makes |
|---|---|
| `make bank-place` | partition, synthesis to placement, a database a stage in `build/ser_bank` |
| `make bank-check` | the floorplan and scan targets held against the placed partition |
| `make bank-gds`, `make bank-views` | the partition's clock tree, routing, final files and GDS; its routed abstract and timing models for the top |
| `make bank-views-placed` | views of the placed partition, for CI |
| `make top-place top-cts top-grt top-route top-eco top-finish top-gds TOP_BANK_VIEWS=build/ser_bank/views TOP_BANK_GDS=build/ser_bank/final.gds` | top level to placement, clock trees, global and detailed route, the ECO stage (repair on extracted parasitics, long clock leaves split, and a second global and detailed route; `TOP_ECO_REPAIR=0` passes the route on as it is; `TOP_ECO_LEAF_SLEW_PS=0` splits no leaf; `TOP_ECO_LOCK=1` and `TOP_ECO_KEEP_CLOCK_WIRES=1` are the tried and rejected variants), final files and GDS in `build/zither_ser`, one stage at a time (each stage takes the database before it as it finds it) |
| `make top-picture-final` | the picture of the top's final database |
| `make reset-check`, `make scan-sim-bank`, `make scan-sim-top` | four-state reset simulation; scan shift through every chain (each has a `-bad` target that must fail) |
| `make top-check`, `make top-check-bad` | the top's partitions, channels, pin sides, SLVT share and layers; the same on a spoiled copy, which must fail |
| `make top-route-judge` | a two-iteration global route of the top with its congestion map, to judge a change |
| `make ir-split`, `make ir-split-bad` | both levels' IR drop against their shares of the 3% budget, from their whole sign-off runs; the same on two reports over their shares, which must fail |
| `make flat-timing`, `make flat-timing-bad` | both levels' final netlists and parasitics from their whole sign-off runs, timed flat in sta; the same with the partitions' parasitics missing, which must fail |
| `make eco-rtl`, `make eco-count` | the ECO's patched RTL copy and its cell count |
| `make signoff` | every level to GDS, both sign-off runs and the project's own checks (hours) |

`THREADS` pins the thread count (4 by default). `build/` should be a link to
a folder outside the checkout.

## Tools

The project needs the tools installed on an ASAP7 chip machine: `signoff`
(the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
