zither_ser clock trees and routing, run r1
=========================================

Run r1 takes the placed top of run t2 (``6_place.odb``, scan stitched, port
buffers in) through the clock trees and into global routing. The trees and
their repair finished and wrote ``7_cts.odb``. Global routing did not clear
its overflow and was stopped, so detailed routing, fill, the final views and
the GDS were not run. The partition's timing comes from its placed views and
the SRAMs from their typical-only Liberty, so every figure here is an
estimate. Made with::

    make top-cts top-route TOP_BANK_VIEWS=build/ser_bank/views TOP_ROUTE_SETUP_GATE_PS=700

Clock spine
-----------

``clk`` enters at the middle of the short end. An express trunk of
``BUFx16f`` buffers, one every 140 um and with no load on the way, runs east
along the short end and down the strip between the short arm's partitions
and the notch to the middle of the spine, just above the inner corner. There
it splits into two binary trees that follow the spine, one for the top's own
leaves and one for the eight partition clock pins. Every level of a tree
stands at the middle of the stretch that it serves, so wire length and buffer
count are alike to every tap. The trunk and tree nets are clock nets with a
rule of double spacing, and the router was told to keep non-leaf clock nets
on M6 and M7.

Taps stand every 70 um along the spine. The plain registers go to their
nearest tap, and every clock gate on ``clk`` (66 of them) has a tap buffer of
its own, because the tree below a gate makes its registers later than the
plain ones beside it. The six remap registers on ``clk`` itself form a port
tap. Each partition pin has a ``BUFx24`` next to it. TritonCTS then built a
tree under every tap net and every gated net (``-clk_nets``, 551 buffers).

The script pads taps to a common arrival with ``BUFx2`` delay buffers at
their inputs. Within each tree every tap meets the latest one (197 pads over
three passes, 18.6 ps each at the slow corner), and the earlier tree then
gets pads at its root (3 pads). The partition side aims at the top's mean
arrival less the partition's insertion delay, which the script reads from
the earliest clock tree path (``min_clock_tree_path``) of the partition's slow
Liberty view. The placed view gives 0 ps there and 384 ps at its latest,
since the partition's clock net has no tree yet. A first try used the
midpoint, 192 ps. It fed the partition pins so early that every path out of
a partition into the top missed hold at the fast corner (WNS -229 ps, 4,273
endpoints), because the partition's boundary registers sit next to its clk
pin at 0 ps. The earliest path is the latency of the registers that the top
actually meets, and it equals the mean once the partition has its own tree.

``ring_clk`` has its own tree from its pin, built in the same call. Its 12
registers and 2 gates are not at the short end, though: placement spread them
over the strip under bank 6 and the short arm.

Tries that decided the structure
--------------------------------

.. list-table::
   :header-rows: 1

   * - try
     - structure
     - latency (slow)
     - top register skew (slow)
     - what it showed
   * - 1
     - one chain of ``BUFx12f`` every 70 um from the pin to the far end, taps on it, pads per tap
     - 1,349 ps
     - 400 ps
     - 36 ps a stage, 490 ps to the far end; gated leaves 200 to 400 ps later than plain ones under the same tap
   * - 2
     - express trunk and two trees, partition delay 192 ps
     - 1,054 ps
     - 396 ps
     - the partition side set the latency: its ``BUFx24`` into the 1,146 fF clk pin of the placed view takes 317 ps
   * - 3
     - as 2, a tap for every clock gate
     - 1,056 ps
     - 117 ps
     - gate taps took the skew from 396 to 117 ps; hold repair ran out of buffers (RSZ-0060) on partition outputs
   * - r1
     - as 3, partition delay from the earliest path (0 ps)
     - 885 ps
     - 117 ps
     - recorded below

Clock figures after repair
--------------------------

From ``reports/cts_clock_final.rpt``, mean of early and late arrival at each
register clock pin::

    corner slow                            pins      min     mean      max     skew
      port registers                        633    865.5    881.9    902.0     36.6
      other top registers                  3706    839.9    885.4    957.3    117.4
      all top registers                    4339    839.9    884.9    957.3    117.4
      partition leaves (pin + delay)          8    880.0    883.2    888.7      8.7
      port registers: furthest 20.2 ps from their own mean, 19.4 ps from the mean of all registers (limit 62.5)
    corner fast
      port registers                        633    538.6    551.7    571.1     32.5
      other top registers                  3706    520.6    552.3    645.5    124.9
      partition leaves (pin + delay)          8    624.8    631.7    637.5     12.7
      port registers: furthest 19.4 ps from their own mean, 18.9 ps from the mean of all registers (limit 62.5)

The intake, descriptor and remap registers (633, behind three clock gates and
on ``clk`` itself) stay within 20 ps of their mean at both corners, against
62.5 ps allowed. The partition pins arrive within 9 ps of the top's mean at
the slow corner, but 80 ps after it at the fast one, because the ``BUFx24``
into the placed view's 1,146 fF pin slows less at the fast corner than the
cell-bound trees do. The skew of 117 ps among the other registers is the
spread inside the gated trees: some gated nets reach across 380 um of the
short arm (``u_desc_out`` gates with leaves from y = 8 to 387 um).

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - setup TNS (slow)
     - hold WNS (fast)
     - hold TNS (fast)
     - cells
   * - placement, run t2 (ideal clocks)
     - -586.1 ps
     - -2,000.3 ps
     - not timed
     - not timed
     - 20,297
   * - clock trees, before repair
     - -598.3 ps
     - -4,567.8 ps
     - -141.1 ps
     - -81,246.8 ps
     -
   * - clock trees, after repair
     - -623.3 ps
     - -6,592.4 ps
     - -92.7 ps
     - -19,708.5 ps
     - 41,194 with taps

Setup is in the functional mode with ``scan_en`` held low. Its misses are
the ones that run t2 left to the placement step, now with clock latency on
them (an endpoint report from a separate session on the first r1 database,
which the final script reproduced within 7 ps)::

    scan_out[31] (output)                2068.79 2685.54 -616.75 (VIOLATED)
    scan_out[35] (output)                2068.79 2656.23 -587.43 (VIOLATED)
    u_bank2/ring_in_valid (ser_bank)     1783.94 2186.56 -402.62 (VIOLATED)
    u_reset/u_sync_core_ring/stage1_reg/D (SDFHx1_ASAP7_75t_L) 1177.37 1315.97 -138.60 (VIOLATED)

The scan outputs and the ring hop into banks 1 and 2 cross the L in one
cycle. The reset synchronizers' first stages are new misses: their inputs now
count from the mean clock arrival (885 ps) through ``-reference_pin``, while
``set_max_delay -ignore_clock_latency`` drops the capture latency, so the
1,250 ps bound loses the whole tree. The constraint, not the layout, has to
change for those two ports.

Hold repair with ``scan_en`` free inserted 6,869 buffers (+0.8% area) and
stopped at its buffer limit (RSZ-0060) with 19.7 ns of TNS left, mostly on
scan shift inputs (``SI``) between registers of different gated trees. The
stage goes on past that limit and reports the rest.

Global routing
--------------

Signals on M2 to M7, non-leaf clocks on M6 and M7, with 0.5 of M2, 0.3 of M3
and 0.15 of M4 to M7 kept back::

    M2         Horizontal     868018        413012          52.42%
    M3         Vertical      1064428        728420          31.57%
    M6         Horizontal    1144594        868881          24.09%
    M7         Vertical      2012204       1552552          22.84%

The first pass left overflow, and the router's extra iterations took 35 to
60 s each. After 13 of 100 iterations (7 minutes) the run was stopped, since
it could not end in the time left. A second session with non-leaf clocks
allowed on M2 to M7 overflowed as well, so the clock's layer range is not the
cause. It ran 18 minutes through three rounds of 10 iterations, in which the
router took the double-spacing rule off 21 spine nets to relieve congestion
(``GRT-0273 Disabled NDR (to reduce congestion) for net:
clk_leaf_tree_net``), and was stopped too. No congestion map was written before the stop, so where the overflow
sits is not known yet. The first things to look at are the mouths of the
4.3 um channels of the long arm, the inner corner where both crossbars turn,
and the 6,869 hold buffers, which crowd M2 and M3 around the gated trees.

The gate to the detailed router asks for setup within 50 ps of met. This
run set it to 700 ps on the command line, since every setup miss above is
owned by placement (scan chain order, the ring hop and the reset tree, which
are being changed there) and routing cannot mend them.

Run time and memory
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - peak memory
   * - clock trees and repair (4 threads)
     - 227 s
     - 1.77 GB
   * - global route (4 threads), stopped
     - over 420 s
     - not recorded

Not checked here
----------------

Overflow figures and their place, detailed routing and its DRC count,
antennas (ASAP7 has no antenna rules, so ``check_antennas`` finds nothing by
construction), fill, the final database, DEF, netlist, extraction and GDS.
The partition has no GDS yet: the GDS target leaves its cell empty unless
``TOP_BANK_GDS`` names one, and then merges it. Clock slew at the partition
pins (918 ps into the placed view's 1,146 fF) breaks any slew limit and goes
away with the routed partition views. Flat timing across the levels was not
run.

Next run
--------

1. Start from the new placement (scan chain order, reset tree), which takes
   the scan, ring and reset misses off the setup list.
2. Find the overflow with a congestion map from a global route that is
   allowed to finish with congestion, before any setting is changed.
3. Cut the intra-gate skew that drives hold repair: tap the wide gated nets
   of ``u_desc_out`` and ``u_intake`` nearer their leaves, or have placement
   keep each gate's registers together.
4. Read the partition's insertion delay again from its routed views, which
   the script does without change.

Runs r2 and r3: where the global route overflows
------------------------------------------------

r2 took the t4 placement (chains along the L, kept reset leaves, ring hop
leaves) through the same clock tree stage: setup WNS +54.4 ps at the slow
corner, hold WNS -78.8 ps (TNS -15,358 ps) at the fast one, and the port
registers within 38.0 ps of their mean (62.5 allowed). A global route with
congestion allowed and two extra iterations then gave the map that r1 lacked::

    Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2         413045   121989      29.53%     14 /  1 /  7365
    M4         678773   185610      27.34%     22 /  1 / 13772
    M6         868881   240467      27.68%     40 /  1 / 46408
    Total     4885516  1300557      26.62%     80 / 41 / 94995

Usage is low over the die, so the overflow is local. Binned at 20 um, it sits
in two places: along the far long edge from the hub to bank 5 (x 60 to
220 um, y 0 to 40 um), on M6 over the partitions and in the 10.8 um port
strip, and at the inner corner of the notch (x 40 to 100 um, y 140 to
200 um), where the intake pins and their registers fill the 5.4 um strip
beside bank 2. Over a partition only M6 runs east-west, so every record,
lane pair, lookup and descriptor bin for banks 3 to 7 has to pass in the
strip or on M6 above the banks, and the nets in the worst cells are exactly
those (``rec_bin``, ``rec_ptr``, ``lk_ptr``, ``u_remap_xbar/rotate_out``,
``u_desc_out``), with 48 wires in a cell that holds 3.

r3 widened the port strip to 21.6 um and the strip beside the notch to
10.8 um (``flow/zither_ser/outline.tcl``), so the L grew from 83,073 to
92,514 um2. The same global route then read::

    M6        1043457   164658      15.78%      5 /  1 /  1441
    M7        1734291   185673      10.71%      1 /  7 /   513
    Total     6272894  1288071      20.53%     11 / 11 /  2171

The rest lies in the channels west and east of bank 3. Placement gave setup
WNS +144.9 ps, and after the clock trees +15.4 ps at the slow corner, hold
WNS -77.2 ps (TNS -11,559 ps) at the fast one, with the port registers
within 20.4 ps of their mean. ``make top-check`` passes on r3 (channels 5.4 um,
794 pins on their edges, SLVT 15.6% of 20,811 cells). Both runs still rest
on the partition's placed views.

Run r4: the full global route
-----------------------------

r4 ran the route stage itself on r3 (``make top-route``, 100 congestion
iterations). It had reached extra iteration 44 of 100 after 58 minutes with
the overflow not yet gone and was stopped, so no detailed route was started.
The partition was then routed (run b4), and the top was placed and its trees
built again on the routed partition's views; that database was not routed
in this session either. The remaining overflow sits in the channels beside
bank 3, where the traffic of the long arm crosses from the hub, and the next
run should take it there first (wider channels beside bank 3 or the crossbar
registers moved out of them), judged by a short global route before the long
one.

Run r5: clock trees on the routed partition's views
---------------------------------------------------

With the views of the routed partition (b4), the top was synthesized, placed
and given its trees again (``make top-place top-cts
TOP_BANK_VIEWS=build/ser_bank/views``). The partition's clock pin now has a
real insertion delay, so the script feeds each pin early by it (the pin of
bank 0 at 636.8 ps for leaves at about 814 ps), and the 1,146 fF pin of the
placed view is gone::

    port registers                          631    799.0    810.9    831.4     32.4
    partition leaves (pin + delay)            8    806.1    810.9    815.1      9.0
    port registers: furthest 20.5 ps from their own mean (limit 62.5)

After repair, setup WNS is +22.7 ps at the slow corner and hold WNS +6.6 ps at
the fast one, where r3 on the placed views had -77.2 ps. Hold repair put in
5,612 buffers for 2,867 endpoints, most of them on inputs whose outside
minimum is 0 ps from the registers' mean arrival, so the top's cells reach
about 27,000 of its 28,000 ceiling. r5 was not routed.

.. image:: zither_ser_route.png

Runs x1, x2 and r6: channels and strips without the hub's cells
----------------------------------------------------------------

A short global route (two extra iterations, congestion allowed; ``make
top-route-judge``) on r5 overflowed by 1,967, and the map put 578 of it on M6
over bank 3 and most of the rest in and beside the channels. The top's cells
stood in those channels (1,376 in the one between banks 3 and 4, 860 of them
the remap crossbar's), where every wire that leaves sideways has only M6
over the partition beside it. One more marker was a single pad chain of the
clock balance, 200 via tracks in a gcell of 22: its hops, as clock nets above
the leaves, had to climb to M6 and back at every buffer.

Each try kept the others' changes:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed setup
     - after the trees (setup, hold)
     - trial overflow
     - what it showed
   * - r5
     - none
     - +144.9 ps
     - +22.7, +6.6 ps
     - 1,967
     - cells in the channels, M6 over bank 3
   * - x1
     - no rows in the channels between partitions and beside the hub; pad
       chains routed as signals, without the trunk rule
     - +182.4 ps
     - +7.0, -18.8 ps (hold repair stopped at 6,517 buffers)
     - 6,144
     - 4,651 cells moved into the strip north of the long arm (the remap
       crossbar's 2,485 among them), 3,448 overflow on M6 over bank 3
   * - x2
     - that strip keeps rows only in a band along the intake pins; hold
       repair may add 40% of the instances
     - +72.0 ps
     - +50.3, +8.3 ps (5,370 buffers)
     - 1,945
     - 591 in the strip along the far edge under banks 3 and 4, where the
       crossbars reach 78% of the rows; hold -54.5 ps on global-route
       parasitics
   * - r6
     - as x2 on the views of b6, 8 threads
     - +72.0 ps
     - +50.3, +8.3 ps (5,449 buffers)
     - 1,962
     - hold -82.1 ps on global-route parasitics (385 endpoints); a repair
       on those parasitics ran 29 minutes and stopped (GRT-0232)

The trial runs ran on the b5 views (x1, x2) and the b6 views (r6). The
routability mode of the placer, tried in r6, did not start: its congestion
estimate over the whole, mostly empty die stayed below its threshold, and the
placement was the same as that of x2.

The hold misses on global-route parasitics come from the trees under the
clock gates. The worst, -82.1 ps into ``u_intake/g_bank[6].hub_one[8]_reg``,
has a capture clock of 697.6 ps against 565.3 ps on placement estimates. Its
leaf buffer drives ten registers, four at (75, 88) and five at (88 to 93,
20) um, on both sides of bank 3's corner. The buffer had been put at their
centre, over the bank, and legalization moved it to (145.5, 21.1) um, so the
leaf has a 168 ps slew even on estimates. The next run builds the trees with
``-obstruction_aware``, and places at a density of 0.45 with a free site on
either side of every cell, since repair and hold buffers add half as many
cells again where the logic already is.

Run r7: trees off the partitions, a looser placement
----------------------------------------------------

r7 (``build`` of its own, the b6 views, 8 threads) placed at a density of
0.45 with a free site beside every cell and built the trees with
``-obstruction_aware``. ``make top-check`` passed on its tree database
(widest channel 5.40 um, 794 pins on their edges, SLVT 12.2% of 27,558
cells, top layer M7).

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r7
   * - placed setup (slow)
     - +72.0 ps
     - +141.9 ps
   * - setup after the trees (slow)
     - +50.3 ps
     - +45.7 ps
   * - hold after the trees (fast)
     - +8.3 ps (5,449 buffers)
     - -11.1 ps, TNS -343.7 ps (5,010 buffers)
   * - port registers from their mean (slow)
     - 18.9 ps
     - 36.0 ps (62.5 allowed)
   * - trial overflow
     - 1,962
     - 1,742
   * - setup on global-route parasitics
     - +28.3 ps
     - +22.5 ps
   * - hold on global-route parasitics
     - -82.1 ps (385 endpoints)
     - -62.4 ps (631 endpoints)

The overflow left by the trial sits in the strip along the far edge under
bank 4 (x 160 to 180 um, 507 of 1,045 in the map) and on M6 over banks 3 and
4, among the descriptor buffers and the remap crossbar. Hold after the trees
misses on scan inputs between registers of different gated trees (95 ps of
skew on the worst). The looser placement spread the port registers' clocks
from 18.9 to 36.0 ps.

The full global route of r7 with 30 congestion iterations had not converged
after 43 iterations in 40 minutes. When a round ends with overflow the router
takes the trunk rule off the spine nets (``GRT-0273``) and starts another
round, so the run was stopped. The route stage now takes three iterations
and goes on to the detailed router with the overflow that they leave, and the
repair on global-route parasitics is left out (``TOP_ROUTE_ITERATIONS``,
``TOP_ROUTE_ALLOW_CONGESTION``, ``TOP_ROUTE_REPAIR`` in
``flow/zither_ser.mk``).

.. image:: zither_ser_place.png

Trial x3: clock nets above the leaves on M4 to M7
-------------------------------------------------

Two markers of r7's global route with three iterations held 362 of its
overflow, each a single spine net (``clk_leaf_tree_1_0_0_0_net`` and
``clk_leaf_tree_1_0_1_0_net``) with 200 tracks of use in one gcell of 16
or 22 at a tree buffer's pin, as the pad chains had before. The same trial
global route on r7's tree database with those nets allowed on M4 to M7
instead of M6 and M7 left 895 overflow in place of 1,742 (M6 349, M7 15),
with no such marker. The clock wires on M4 and M5 are slower, though: setup
-13.5 ps at the slow corner and hold -117.2 ps at the fast one on
global-route parasitics, against +22.5 and -62.4 ps. The route stage keeps
M6 and M7 for them.

Run r8 and sign-off runs s7, s8: the top routed and signed off open
------------------------------------------------------------------

r8 took r7's placement through the trees again (gate cloning off in the
setup repair), the global route with three iterations (1,645 overflow left)
and the detailed route, which ended with 0 markers after 1,795 s at
10.6 GB, then fill, the final files (24 nets renamed off port names) and
the GDS with the partition's merged. Extracted: setup +13.7 ps at the slow
corner, hold -43.8 ps (TNS -9,925 ps) at the fast one.

The whole run ``signoff run signoff/zither_ser.toml -D top_build=... -j 8``
took about an hour (the DRC deck alone 1,714 s). s7 ran on the first routed
database and s8 on r8, after the rows of the checks that s7 passed left
``signoff/pending``::

    SIGNOFF OPEN zither_ser (not signed off): 18 passed; open: gatesim, equiv, rtl,
      structure, crossings, power, ir, slack, clocks, electrical, constrained, record
    figures: ... die_area_um2=2.2286e+05 cell_area_um2=4054.5 wire_length_um=6.817e+05
      setup_slack_ns=0.017971 hold_slack_ns=-0.043754 ...

Passed: lock, design, size, bench, coverage, mutants, placement, grid,
parasitics, macros, corners, lvs, exceptions, sdc, routing, drc, levels and
goals. The open items, by class:

- A clock-gate clone in ``ser_ring_bridge`` (``clone_1_u_ring_bridge/_1202_``)
  has no clock pin connection. It was made in the tree stage and is not gone
  with gate cloning off in the setup repair, so another step of that stage
  makes it. Behind it 31 ring-bridge registers are unclocked, so every
  final-netlist simulation fails (ring word left with unit 65), and with it
  power, IR, equiv, rtl, structure, crossings and constrained.
- Hold: -43.8 ps at the fast corner, 579 endpoints, worst from the
  partitions' ``lk_ptr`` outputs into the remap port registers.
- Slew: 753 pins over 0.32 ns at the slow corner, the worst on the constant
  ``scan_mode`` net (1.331 ns), the ``ring_clk`` root wire and scan-enable
  nets. Capacitance: 7 pins. Clock pin slew 189 ps at the typical corner.
- Port-register skew: 77.7 ps from the mean at the slow corner, 27 of 729.
- Equiv: 32 partition ``scan_in`` pins rewired by the top's chains; the
  ``[[inserted]]`` table cannot name a partition's pins (it takes ports only).

Flat timing, the IR split, the top's scan shift simulation and the routed
picture of the top were not run on r8.

Run r9: clock gates without clones, scan controls repaired, routed again
------------------------------------------------------------------------

The tree builder clones a clock gate whose registers lie in clusters apart
(``TritonCTS::cloneClockGaters``) and moves every gate that it may to the
centre of its registers. The clone's clock pin is joined to the gate's clock
net before the trees are written, and writing a tree reconnects only the
sinks that the builder collected, so r8's clone was left without a clock, and
its output net, made by the builder itself, got no tree (32 registers on one
``ICGx1``). The tree stage now moves each gate to the centre of its registers
itself, before the taps are placed, and holds the gates FIRM while the trees
are built: the builder never clones a fixed gate. A clone that should still
appear is joined to its original's clock net, and the stage stops if any
clock pin is open. That guard was seen to fail on r8's tree database
(``unconnected clock pin: clone_1_u_ring_bridge/_1202_/CLK``) and to pass
on its placement.

The other changes came from s8's reports: ``scan_mode`` is left free in the
flow like ``scan_en``, so that repair buffers its net (1.331 ns of slew in
s8; a net under case analysis is left alone); ``repair_design`` runs with
slew and capacitance margins of 20% at placement and after the trees, since
scan flops' ``QN`` outputs into long nets came out at up to 0.51 ns once
routed; and the ``ring_clk`` pin, whose wire to its tree's root had 1.15 ns
of slew, feeds a ``BUFx16f`` every 140 um (333 um, three buffers).

r9 took five attempts, each stopped where its reports showed the cause:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - outcome
   * - 1
     - leaves of at most 12 sinks within 20 um, ``-repair_clock_nets``, hold
       margin 30 ps
     - port registers spread over 212 ps after the trees; hold repair took
       13,265 buffers and stopped at its limit (RSZ-0060) at -18.7 ps;
       setup -62.9 ps
   * - 2
     - the builder's own clustering, gates held FIRM, hold margin 20 ps
     - ``-repair_clock_nets`` put 25 buffers on the wires from 8 taps to
       their trees' roots; the latest tap's registers at 908 ps against
       775 ps in r8, and every tap was padded to it
   * - 3
     - no ``-repair_clock_nets``; the ``ring_clk`` wire buffered by the
       script
     - the latest tap still at 936 ps: held FIRM, the gates stayed where
       placement left them, while in r8 the builder had moved them to their
       registers
   * - 4
     - gates moved to their registers before the taps (latest tap 806 ps);
       repair on global-route parasitics followed by a second full global
       route
     - 10,914 hold buffers at a margin of 20 ps, overflow 2,784 against
       1,645; hold -136.4 ps at global route, mostly ``ring_clk`` paths at
       ``u_ring_bridge/_1202_``; after the repair setup -264.6 ps, and the
       stage took 62 minutes
   * - 5
     - hold margin 10 ps, no repair at global route; partition chains entered
       straight from their ``scan_in`` ports, as the RTL joins them, to keep
       the partitions' ``scan_in`` nets for equivalence
     - the hop from the short end to bank 7 (about 860 um, 12 buffers)
       missed setup by 176.8 ps at global route

The final r9 keeps attempt 5 with the top's flops ahead of the partitions
again (the chains of r8). The ECO stage was tried on r8's routed database
with one round: 471 slew and 1,708 hold buffers were placed, but its
incremental global route had not ended after 15 minutes on one thread, in
FastRoute's maze routing of the congested nets, and was stopped. The stage
runs with 0 rounds by default, which extracts and reports only.

The final r9 (``make top-place top-cts top-grt top-route top-eco top-finish
top-gds TOP_BANK_VIEWS=build/ser_bank/views THREADS=8`` in a build folder of
its own), by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement
     - 183 s
     - setup +144.7 ps (placement parasitics)
   * - trees and repair
     - 193 s
     - 68 gates moved to their registers, no clone; ``ring_clk`` wire
       333 um with 3 buffers; 5,887 hold buffers; setup +21.2 ps, hold
       -23.4 ps; port registers within 43.6 ps of their mean at the slow
       corner (estimated)
   * - global route
     - 536 s
     - 1,494 overflow left (1,645 in r8); setup +34.1 ps, hold -64.7 ps on
       global-route parasitics
   * - detailed route
     - 2,371 s, 10.9 GB
     - 1 router marker: M4 spacing between the partition's obstruction and
       a crossbar net at (76.8, 213.0) um
   * - ECO (0 rounds)
     - 61 s
     - extracted: setup +21.2 ps, hold -51.3 ps (650 endpoints), 310 slew
       pins, 6 capacitance pins
   * - finish, GDS
     - 87 s
     - partition GDS merged

The top's scan shift simulation (``make scan-sim-top`` on r9's final
database and the partition's) passes all 37 chains in 589 s. On r8 it had
failed chain 36, the ring chain, behind the unclocked clone.

.. image:: zither_ser_final.png

The picture is r9's final database: each unit in its colour, the wires
over the partitions on M6 and M7, and the hub in the corner square.

Sign-off run s9
~~~~~~~~~~~~~~~

``signoff run signoff/zither_ser.toml -D top_build=build/top_v -j 8``::

    SIGNOFF FAIL zither_ser (not signed off): 15 passed; failed: gatesim,
      structure, crossings, routing, power, drc, lvs, constrained; open: equiv,
      rtl, ir, slack, clocks, electrical, record
    figures: ... die_area_um2=2.2286e+05 cell_area_um2=4282.8
      wire_length_um=6.9521e+05 power_mw=379.24 setup_slack_ns=0.009397
      hold_slack_ns=-0.099993 ...

gatesim, power, structure, crossings and constrained failed only because
their rows, all caused by r8's clone, were still in ``signoff/pending``:
every one of their items passed, so the rows were removed. routing, drc and
lvs failed on a fault of the new ECO stage: it extracted parasitics in the
session whose database it wrote, and extraction drops the router's patches
(routing: 14,297 M2 minimum-area markers among others; lvs: 5 M2 wires
missing from the GDS). The stage now writes its database before it
extracts, and refuses rounds until they extract in a session of their own.
Finish and GDS were made again from the same routed database, and routing,
lvs and drc were run again on them (s10, below). Open in s9:

- equiv and rtl: the 32 partition ``scan_in`` pins alone (the 31 registers
  are gone).
- hold: -51.3 ps at the fast corner and -100.0 ps at the slow one, worst on
  scan inputs of the intake's port registers
  (``u_intake/bank_rec_valid[0]_reg/QN`` to ``u_intake/port_ptr[61]_reg/SI``).
  It was -43.8 ps in s8. Setup is met.
- clocks: port registers 106.4 ps from their mean at the slow corner (193 of
  729) against 53.3 ps estimated after the trees, and clock pin slew 445 ps
  at the typical corner on the ring bridge's gated registers, whose gate now
  stands at the centre of registers that lie apart.
- electrical: 310 slew pins (753 in s8), worst 0.687 ns at the ``ring_clk``
  tree's root buffer, which the three buffers on the wire from the pin did
  not cure, and 5 capacitance pins.
- ir: with the workload running on the final netlist, the drop is measured
  for the first time: 21.2% of VDD and 21.0% of VSS, at bank 2, against 2%.
  The partition alone drops 0.97%. The cause was not found in this pass.
- lvs: 5 M2 wires or vias of the database are missing from the GDS (it
  passed on r8).

Runs s10a and s10b: routing, LVS and DRC on r9's files made again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the ECO stage fixed, ``make top-eco top-finish top-gds`` made the final
database, DEF, netlist and GDS again from r9's routed database (3 minutes),
and the three checks ran on them, each with ``--only`` and an output folder
of its own::

    PASS  lvs          7 of 7 items passed, 295 s
    FAIL  routing      5 of 6 items passed, 375 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: obstruction: ...

The one routing marker is the detailed router's own (M4 spacing between the
partition's obstruction and ``u_remap_xbar/net2703`` at (76.8, 213.0) um);
it stands in ``signoff/pending``. DRC passed in 2,028 s::

    PASS  drc          3 of 3 items passed, 2028 s
            note: the deck ran on 454 of the die's 2268 windows; --seed draws others

A whole run after the fix was not repeated in this pass.

Sign-off run s11: the whole run on r9's final files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/zither_ser.toml -D top_build=build/top_v -j 8`` on
the final database, netlist and GDS made again after the ECO-stage fix
(those of s10), at commit 45a80bc::

    SIGNOFF OPEN zither_ser (not signed off): 22 passed; open: equiv, rtl,
      routing, ir, slack, clocks, electrical, record; not applicable: frozen,
      antenna, rebuilt, faults
    figures: ... die_area_um2=2.2286e+05 cell_area_um2=4282.8
      wire_length_um=6.9521e+05 power_mw=379.24 setup_slack_ns=0.009397
      hold_slack_ns=-0.099993 ...

Every open item matches its row in ``signoff/pending``; nothing failed.
Passed: lock, design, size, bench, structure, crossings, coverage,
placement, parasitics, corners, power, grid, gatesim, macros, constrained,
exceptions, sdc, lvs, mutants, drc (2,087 s), levels, goals. The open items,
by check:

- slack: setup met (+9.4 ps at the slow corner); hold -100.0 ps at the slow
  corner (382 of 9,882 endpoints in the functional mode), -68.3 ps at the
  typical and -51.3 ps at the fast one (622 endpoints). At the fast corner
  456 of the 622 are ``D`` pins, mostly port registers behind input ports
  (``intake_ptr[80]`` to ``u_intake/port_ptr[80]_reg/D``, -40.0 ps) and
  partition outputs into the remap registers; 166 are scan inputs. The worst
  path launches behind a tap with eleven ``BUFx2`` pads and is caught behind
  a clock gate with eight: 130 ps of skew at the fast corner with only
  39.7 ps of common path.
- clocks: port registers 106.4 ps from their mean at the slow corner (193 of
  729 over 62.5 ps), 72.6 ps at the typical one; clock pin slew 445.2 ps at
  the typical corner (119 of 4,438 pins over 60 ps), worst on
  ``u_ring_bridge/in_word[13]_reg/CLK``. The ring bridge's gate
  ``_1202_`` is an ``ICGx1`` 100 um from the root of its tree (353 ps of
  slew at ``GCLK``), and its leaves reach registers that placement drew
  apart, towards the ring ports at the short end.
- electrical: slew 310 pins at the slow corner (worst 0.687 ns at
  ``clkbuf_0_ring_clk/A``: the tree builder put the ``ring_clk`` root at the
  centre of its sinks in the long arm, 530 um from the last buffer of the
  wire from the pin), 27 at the typical and 25 at the fast corner;
  capacitance 5 to 6 pins (worst ``u_remap_xbar/_3823_/Y``, 25.6 fF against
  23.04).
- ir: 21.24% VDD, 20.95% VSS at bank 2 (cause found below).
- routing: the one M4 spacing marker of the detailed router.
- equiv and rtl: the 32 partition ``scan_in`` pins; rtl also leaves the
  next states of 6 intake registers undecided (``u_intake.port_valid``,
  ``skid_valid``, ``work_pending[0..2]`` and one more) with those
  differences present.
- record: nothing is signed off.

Top IR drop: the cause
~~~~~~~~~~~~~~~~~~~~~~

The solver's current file of s9 shows where the drop comes from. Of bank 2's
66.6 mA, 2.1 mA went through a single M5-to-M6 via cut (11.8 ohm) and up to
2.9 mA along one M5 strap of the abstract, all at y = 216.0 um: the middle
of the partition's straps. The solver takes a block's current at one node a
pin rectangle, at its centre, and ``write_abstract_lef`` gives each of the
partition's 19 M5 straps a net as one rectangle 118 um long. So the whole
partition drew its current at mid-height through the vias there, while in
the layout its cells draw it all along the straps, and the drop along M5
between the top's M6 crossings is the partition's own share (specification,
Power). ``scripts/split_power_pins.py`` now cuts each M5 supply rectangle of
the abstract into pieces of one M6 pitch (5.4 um), each with one crossing of
the top's VDD and VSS straps; the metal is the same. It fails on an abstract
without M5 supply straps (seen on a two-line LEF).

Then the feed. The generator took the one M7 strap nearest each 54 um line
of the chip's grid, 31 points a net. But a grid above at 54 um in both
directions has straps across the top's vertical M7 straps every 54 um, and
each of them meets every M7 strap it crosses. The generator now takes every
M7 strap at every 54 um row inside the L: 166 points a net
(doc/plan.rst, Power).

The effect, each with ``signoff run ... --only ir`` on r9's layout (a copy
of its database read from the final DEF with the cut abstract):

.. list-table::
   :header-rows: 1

   * - abstract
     - feed points
     - VDD
     - VSS
   * - as written (s11)
     - 31
     - 21.24%
     - 20.95%
   * - as written
     - 166
     - 11.46%
     - 11.29%
   * - cut at the M6 pitch
     - 31
     - 8.09%
     - 8.05%
   * - cut at the M6 pitch
     - 166
     - under 2% (passed)
     - 4.29% at (223.1, 20.5) um

The last VSS drop sits on the top rail of the strip under banks 3 to 7. The
rows stop 1.08 um from each partition and the grid's halo around the
partitions was 1.08 um too, so the vias from the M5 straps to a rail on that
line would have reached into the halo, and the VSS straps stopped one rail
short (at y = 20.003 um, under the rail at 20.52). That rail was fed only
from far along it. With the halo at 0.54 um the straps reach it (20.543 um
on r11's grid).

Run r10: the ECO stage's repair on r9's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r10 took r9's routed database (``8_route.odb`` of commit 45a80bc, copied
into a build folder of its own with its stamps brought up to date, since
the route scripts had changed only in taking their file names from the
environment) through the new ECO stage (``make top-eco``, 8 threads). Both
tries extracted the routed database in a session of its own, buffered the
``ring_clk`` root wire (530.5 um, 3 ``BUFx16f``) and resized two clock
gates to ``ICGx3`` (``u_ring_bridge/_1202_`` at 353 ps of output slew,
``u_desc_out/_5177_`` at 266 ps). Before repair: setup +21.2 ps, hold
-51.3 ps (fast, 650 endpoints) and -100.0 ps (slow), 310 slew and 6
capacitance pins.

.. list-table::
   :header-rows: 1

   * - try
     - hold repair
     - after repair (extracted and estimated)
     - new global route
     - outcome
   * - 1
     - margin 15 ps, no setup margin
     - 4,182 cells added; setup +10.3 ps, hold +15.0 ps; 69 slew and 3
       capacitance pins
     - overflow 2,762; setup -59.5 ps, hold -64.0 ps
     - stopped at the stage's gate of -50 ps: up to ten hold buffers on
       one input port's path (``intake_key[17]``), and a port register
       clocked 122 ps before the ports' mean arrival
   * - 2
     - margin 5 ps, 25 ps of setup kept
     - 2,187 cells added; setup +33.2 ps, hold +5.0 ps; 69 slew and 3
       capacitance pins
     - 743 s; overflow 1,878; setup +38.3 ps, hold -47.7 ps
     - the detailed route was stopped after 93 minutes, at 11 markers in
       its 20th iteration, to give r11 the cores

Hold on the new global route reads 42 to 53 ps worse than the repair left
it, as it read 41 ps worse than after the trees in r9: the clock nets are
routed again, and their global-route estimate is not their extracted
value.

Run r11: the top again from the floorplan, with the cut abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r11 is the whole top flow of commit b44ead9 (``make top-place top-cts
top-grt top-route top-eco top-finish top-gds TOP_BANK_VIEWS=build/ser_bank/views
TOP_BANK_GDS=build/ser_bank/final.gds THREADS=8`` in a build folder of its
own, the synthesized netlist of r9 copied in, since neither the RTL nor the
partition's Liberty views had changed): the partition's views written again
with the M5 supply straps of the abstract cut at the M6 pitch, the grid's
halo around the partitions at 0.54 um, and the ECO stage's repair. By stage:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement
     - 226 s
     - setup +144.7 ps (placement parasitics), as r9
   * - trees and repair
     - 213 s
     - setup +21.2 ps, hold -23.4 ps; port registers within 43.6 ps of
       their mean at the slow corner (estimated), as r9
   * - global route
     - 484 s
     - overflow 1,331 left (1,494 in r9); setup +26.6 ps, hold -52.6 ps
   * - detailed route
     - 2,684 s, 10.5 GB
     - 1 router marker
   * - ECO: repair
     - 158 s
     - extracted before: setup +12.0 ps, hold -58.2 ps (fast, 660
       endpoints), -103.5 ps (slow), 267 slew and 4 capacitance pins;
       ``ring_clk`` root wire 530.5 um with 3 buffers; four gates to
       ``ICGx3``; 2,367 cells added; after: setup +34.0 ps, hold +5.0 ps,
       60 slew and 3 capacitance pins (extracted and estimated)
   * - ECO: global route
     - 679 s
     - overflow 1,698; setup +8.8 ps, hold -44.9 ps
   * - ECO: detailed route
     - 5,641 s, 10.9 GB
     - 3 router markers (M3 spacing at bank 1, M4 and M2 spacing at the
       partitions' edge by bank 2); iterations 7 to 45 ran in the
       router's guide and stubborn-tile modes, one thread at a time for
       most of their length
   * - ECO: extracted
     - 104 s
     - setup +5.7 ps, hold -50.0 ps (fast, 320 endpoints), -96.3 ps
       (slow), 112 slew pins, 0 capacitance pins
   * - finish, GDS
     - 131 s
     - partition GDS merged

The repair halved the hold endpoints and cut the slew pins from 267 to 112
and the capacitance pins to none, but not the worst hold: the second route
of the clock nets moves the arrivals by as much as the 5 ps margin and
more, as in r10.

Sign-off run s13: the whole run on r11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/zither_ser.toml -D top_build=build/top_r11 -j 8``,
with the pending rows of s11 still in place::

    SIGNOFF FAIL zither_ser (not signed off): 22 passed; failed: ir; open:
      equiv, rtl, routing, slack, clocks, electrical, record; not applicable:
      frozen, antenna, rebuilt, faults
    figures: ... die_area_um2=2.2286e+05 cell_area_um2=4458.1
      wire_length_um=7.1672e+05 power_mw=379.71 setup_slack_ns=-0.011879
      hold_slack_ns=-0.096273 ...

By check:

- ir: passed on both rails, 1.96% VDD and 1.84% VSS, with 166 feed points a
  net; the run marked the check failed only because the row of s11 still
  stood under it, which is now removed. ``signoff run ... --only ir --out
  build/signoff/s13ir`` after the removal: ``PASS  ir  2 of 2 items
  passed, 495 s``. With the partition's 0.9657% and 0.9023% the two levels
  drop 2.93% and 2.75% together (``make ir-split`` passes on s13ir).
- slack: setup -11.9 ps at the slow corner on one endpoint, an input port
  into the intake (``intake_valid`` to ``u_intake/batch_taken_reg/D``); hold
  -96.3 ps at the slow corner (158 of 9,882 endpoints), -63.6 ps at the
  typical and -50.0 ps at the fast one (316), worst on scan inputs between
  registers of different gated trees
  (``u_desc_out/arrive_lanes[33]_reg/QN`` to
  ``u_intake/skid_key[85]_reg/SI``).
- clocks: port registers 122.6 ps from their mean at the slow corner (193 of
  729), 83.9 ps typical, 63.7 ps fast; clock pin slew 438 ps at the typical
  corner (151 of 4,438 pins), now worst on ``u_desc_out``'s gated
  registers; the ring bridge's registers are no longer the worst.
- electrical: slew 112 pins at the slow corner (worst 0.475 ns at
  ``u_intake/_8780_/Y``) and 9 clock pins at the typical and fast corners;
  capacitance met.
- routing: the three router markers of the second route.
- equiv and rtl: the 32 partition ``scan_in`` pins, and the 6 undecided
  intake registers, as in s11.
- lvs passed; drc passed (2,199 s, on 454 of the die's 2,268 windows).

Against s11 (r9), the ECO stage halved the hold endpoints and the slew
pins and met capacitance and IR, and lost setup by 21 ps on one port path
and port-register skew by 16 ps.

Run r12: the top again on b7's views, and where its clock leaves go wrong
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a new machine the top was rebuilt from synthesis on the rebuilt
partition (b7): ``make top-place top-cts top-grt top-route
TOP_BANK_VIEWS=build/ser_bank/views TOP_BANK_GDS=build/ser_bank/final.gds
THREADS=8`` at commit d8783fa. Every stage repeated r11's figures:
placement 220 s; after the trees setup +21.2 ps and hold -23.4 ps; global
route 477 s, setup +26.6 ps and hold -52.6 ps; detailed route 2,347 s at
10.1 GB with 1 router marker. The flow repeats exactly at 8 threads.

A scratch script read every register clock pin's slew on r12's databases
(slow corner, ``slew_max``), and the clock arrival of the 732 registers on
paths from or to the ports on ``clk``:

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - clock pins over 60 ps (slow)
     - worst clock-pin slew
     - port-path registers from their mean
   * - after the trees, placement estimate
     - 123 of 4,506
     - 153 ps (``u_ring_bridge/_1202_/CLK``, a gate), 120 ps on a leaf
     - 123.0 ps, 2 over 62.5 (both clock gates)
   * - global route estimate
     - 317 of 4,506
     - 339 ps (``u_desc_out/arrive_starts[28]_reg/CLK``)
     - 139.2 ps, 63 over 62.5

The worst leaves are the builder's: its H-tree under a gate stops at about
15 sinks a leaf whatever their spread, and registers that placement set in
a line along a partition column or the pins came out on leaves 100 to
230 um long (``clknet_3_1_0_u_desc_out/_2884_``: 8 registers from
y = 48 to 275 um at x = 70 um, driven by one ``BUFx12f``). They are
balanced on the M6 estimate but routed as leaves on M2 to M7, which is why
the slew and the port registers' spread grow from the trees to the route.
Each leaf also carries the builder's dummy loads (inverters whose outputs
drive nothing).

Trial x3: long leaves split after the tree builder
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A working copy of the tree stage split every leaf whose sinks span more than
50 um (half the perimeter) in two along its longer side, each half driven
by a buffer of the leaf's own kind at its centre and fed from the same net,
and each half again while it spanned more than 50 um (the procedures are
those of ``flow/zither_ser/clock_leaves.tcl``, which the ECO stage now
uses). On r12's placement it split 43 leaves with 66 buffers. After the
trees: setup +8.8 ps (r12: +21.2), hold -17.4 ps (-23.4), port registers
55.2 ps from their own mean on the estimate (43.6). At global route: setup
+22.6 ps, hold -72.4 ps against r12's -52.6, and the stage stopped at its
setup gate (-85.4 ps read after the antenna check). Hold was worse and the
leaves only moved to the ECO stage, where the routed slew shows which ones
need it; the tree stage was left as it was.

The ECO stage on r12's routed database: five tries
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three changes were tried in the ECO stage, each on a copy of r12's routed
database in a build folder of its own (stamps written again there, so that
only the ECO stage ran): holding every unchanged cell in place while the new
cells are legalized (``TOP_ECO_LOCK``), splitting the leaves whose routed
clock-pin slew is over 60 ps at the slow corner (``TOP_ECO_LEAF_SLEW_PS``,
``flow/zither_ser/clock_leaves.tcl``), and keeping the routed wires of the
clock nets that the repair left unchanged (``TOP_ECO_KEEP_CLOCK_WIRES``).
Before repair, on the extracted routed database, every try read: setup
+12.0 ps, hold -58.2 ps at the fast corner (660 endpoints) and -103.5 ps at
the slow one, 267 slew and 4 capacitance pins; every try buffered the
``ring_clk`` root wire (530.5 um, 3 buffers) and took four gates to
``ICGx3``. The repair left setup +34.0 ps and hold +5.0 ps in each.

.. list-table::
   :header-rows: 1

   * - try (folder)
     - lock, split, keep
     - repair
     - second global route
     - outcome
   * - A (``build/zither_ser``)
     - 1, 60, 0
     - 31 leaves split with 50 buffers; 2,335 cells added
     - overflow 11,464 in 1,146 s; setup -659.5 ps, hold -40.3 ps
     - stopped at the setup gate
   * - B (``build/top_r12b``, first)
     - 1, 60, 1
     - as A; 1,625 clock nets kept
     - overflow 10,872; setup -554.1 ps (ten hold buffers on
       ``intake_ptr[39]``, about 100 ps each on the estimate)
     - stopped at the setup gate
   * - D (``build/top_r12d``, first)
     - 1, 0, 0
     - 2,367 cells added, 29,628 held, 91 moved; five hold buffers found no
       site within 50 um
     - overflow 10,206; setup -763.3 ps, hold -49.3 ps
     - stopped at the setup gate
   * - E (``build/top_r12e``)
     - 0, 0, 0 (r11's stage)
     - 2,367 cells added, 4,509 moved
     - overflow 1,698 in 648 s; setup +8.8 ps, hold -44.9 ps (as r11)
     - detailed route
   * - C (``build/top_r12b``, second)
     - 0, 60, 0
     - 31 leaves split with 50 buffers; 2,335 cells added, 4,768 moved
     - overflow 1,903 in 899 s; setup -41.8 ps (one endpoint), hold
       -44.3 ps
     - detailed route
   * - F (``build/top_r12d``, second)
     - 0, 60, 1
     - as C; 1,260 clock nets kept
     - overflow 1,539 in 274 s; setup -3.6 ps, hold -61.3 ps (the
       estimate does not see the kept wires as routed)
     - detailed route

Holding the cells in place is what raised the overflow sixfold (A, B and D
against C, E and F); it is off by default. Keeping the clock wires was judged
only without it (F).
