ser_bank ECO: the netlist patch on the routed partition
=======================================================

The ECO stage takes a copy of the routed base partition (run b7,
``build/ser_bank/9_route.odb``) and adds the warp-boundary patch to it as
netlist cells. No tool computes the patch, so we build it ourselves from the
patched RTL, which the partition's own synthesis script maps first
(``make eco-count``).

How the stage works
-------------------

``eco/netlist_patch.py`` reads both netlists as connection lists that
OpenROAD writes (``flow/ser_bank/eco_dump.tcl``), the routed one from the
base database and the patched one linked from its synthesized Verilog. It
cuts both at the registers, clock gates, macros and ports, which keep their
names, and simulates 2,048 random values on each cut point. A compare point
(a register's data pin, a clock gate's enable, a macro input or an output
port) whose function differs between the two is changed. The routed netlist
is taken in its functional mode, with ``scan_en`` low.

For each changed point the patched netlist's cone is copied into the routed
one, but every net of the cone that a routed net already computes is taken
from there, or from an inverter on it, and buffers of the patched netlist
are skipped. Loads are spread over the copies that the base's buffering
already made of a signal. New registers get the scan flop of their size. A
new register behind a clock gate that the base lacks (the ten bits of the
list length) gets an AOI22 hold multiplexer instead, since the clock tree is
frozen. The base gates that the new cones leave without a load are
removed.

Random values miss points that differ only in a rare case, such as the ring
station's read of register 2, which needs a 14-bit address to match. Every
compare point of the edited netlist is therefore proved equal to the patched
netlist's with Yosys (``equiv_make`` and ``equiv_simple`` on the two cut
netlists, one SAT problem a point). A point that does not prove is patched in
the next round, and a reused net in its cone is barred. The patch of this
checkout proves in its fourth round::

    netlist_patch: attempt 1, 266 points changed, 14 not proven
    netlist_patch: attempt 2, 271 points changed, 5 not proven
    netlist_patch: attempt 3, 271 points changed, 5 not proven
    netlist_patch: attempt 4, 271 points changed, 0 not proven
    netlist_patch: 271 points changed, 1207 cells added, 63 of them registers, 535 removed

``make eco-patch-bad`` allows one round only, so the patch rests on random
values alone, and passes only when the proof rejects it.

``flow/ser_bank/eco.tcl`` then applies the edits to the database. It starts
the global router's incremental mode first, places each new cell at the mean
place of the cells on its nets and legalizes the new cells with every base
cell held LOCKED (set back to PLACED after). Each new register takes the
nearest leaf of its own tree, the free clock or the tree below its clock
gate, and joins the scan chain after the nearest chain register. The touched
logic is repaired on placement estimates with every untouched net and every
base cell away from the touched nets held dont_touch. A threshold swap of a
base cell keeps its footprint and stays, and any other resize of a base cell
is taken back. The touched nets lose their wires and get new global routes.
``flow/ser_bank/eco_route.tcl`` routes them in detail, and the base's own
``finish.tcl`` and ``views.tcl`` write fill, the final database, netlists,
SPEF, GDS and the three timing models, one corner a session, into
``build/eco/bank``.

Runs
----

e1: first stage, no repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch then took every load of a signal onto the shallowest routed net of
that function, which put 89 loads (127 fF) on ``u_ctrl/_0759_``, the
inverter of ``scan_start``::

    89  127.3 1424.9  380.7  774.7 ^ u_ctrl/_0759_/Y (INVx1_ASAP7_75t_SL)
    ...
    -1074.1   slack (VIOLATED)

That was at global route. The incremental global route ran for seven minutes
in maze routing without an end, and was stopped. With its congestion
iterations held to 10 and congestion allowed, it ended with 134 overflow,
and the detailed router stood at 5,432 markers after its first pass. We
stopped it there, since the netlist had to change anyway.

e2: repair of the touched logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Loads are now spread over a signal's buffered copies, and the touched logic
is repaired before the global route. With every base cell dont_touch the
resizer stopped (``RSZ-3006 Failed to insert buffer before loads``), because
it cannot buffer in front of a dont_touch load such as a count RAM's mask
pin. Base cells on touched nets are free since. Taking back every base resize
after the repair left setup at -106.4 ps on placement estimates, so only the
resizes that change a cell's width are taken back now.

e3 and e4: the stage as committed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

e3 ran the edits, the repair and the global route as committed::

    eco: repair added 92 cells, swapped the threshold flavour of 7 base cells and gave 4 back their size
    eco: 1299 cells added, 7 moved or resized, 535 removed
    eco: 63 registers added, 92 cells of them added by the repair
    eco: wires of 1186 nets removed for the new route

The repair found 15 slew and 7 fanout violations (46 buffers), 202 setup
endpoints (WNS -125.6 ps before, +10.9 ps after, 30 resizes) and 60 hold
endpoints (2 hold buffers, WNS -12.5 ps left at the fast corner on placement
estimates, ``RSZ-0064``). The global route ended with 7 overflow. Its own
timing estimate reads -490.8 ps of setup, on nets whose routes the estimate
misses (405 nets with ``EST-0026 Missing route to pin``).

The detailed router then stopped 45 minutes in, in its third pass, on a base
pin that the ECO did not touch, as the sign-off tool's notes warn::

    [INFO DRT-0199]   Number of violations = 5754.
    [INFO DRT-0199]   Number of violations = 1285.
    [ERROR DRT-1231] Pin u_scatter/stage_slot\[29\]_reg/SE does not have access point

That flop stands one site from a new repair buffer (``place1696``). The
detailed route is therefore a stage of its own, ``eco_route.tcl``, which
starts from the saved global route (``9_eco_grt.odb``) and also removes the
wires of the 1,713 nets on the 1,210 base cells within two sites of a new
cell. e4 ran it on e3's global route, by hand, with the environment that make
gives it. It stopped on another pin, in its third pass again::

    [INFO DRT-0199]   Number of violations = 7183.
    [INFO DRT-0199]   Number of violations = 1314.
    [ERROR DRT-1231] Pin u_scatter/g_pairs.g_queue\[1\].entry\[327\]_reg/SI does not have access point
    eco: detailed routing stopped (DRT-1231); every signal net is routed again from its guides

The stage then falls back to what the notes report to work: every signal
wire goes and the whole partition is routed again from its guides, while the
clock nets keep their wires.

The fallback's passes ended with 9,598, 2,628 and 2,253 markers, the third
about 70 minutes after e4 started, and e4 was stopped for time in the fourth.
So e4 left no routed database, no extracted timing and no final files. A
finished route would go on to them with ``make build/eco/bank/final.gds
build/eco/bank/views/ser_bank.lef`` and the stage's earlier targets given
as old (``-o``), by the base's own scripts.

e5: the stage from a clean folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bank eco-bank-views ECO_BUILD=build/eco/clean THREADS=4`` ran
the patched RTL copy, its synthesis, the patch and the edits again in an
empty folder, with the same results as e3 (1,207 cells from the patch, 1,299
with the repair, 535 removed, setup +10.9 ps after the repair, 7 overflow)
and the same 7,183 markers after the first detailed pass. It was stopped
there to leave the machine to e4.

e6: every net routed again in its guides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route now removes every wire, the clock nets' included, and
routes every net again in the guides that it has (``ECO_KEEP_WIRES=0``,
the default). The incremental global route leaves the untouched nets' guides
as the base's route left them, so they are routed where they were. Cells,
pins and the clock tree's cells stay where the edits put them. The sign-off
command's notes on ECOs report that a block routed so kept its slack within
7 ps.

``make eco-bank THREADS=3`` ran the edits and the global route again (1,299
added, 7 moved or resized, 535 removed, 1,186 nets without wires) and then
the detailed route, which no longer stopped on DRT-1231::

    pass   markers   minutes
    0      5,601     14.0
    1      1,773     24.4
    2      1,312     22.2
    3         81     13.2
    4         27      6.3
    5         25      5.1
    6         25      4.8

The base's own route went 4,276, 898, 711, 6, 2, 2 and 0. With 25 markers
left after two passes at about five minutes each, the route was stopped in
its eighth pass, and the stage now ends the route after ``ECO_ROUTE_PASSES``
(16) passes and leaves the rest to sign-off's routing check.

e7 ran the route stage so by make on 12 threads (``make eco-bank
THREADS=12``). Its passes gave the same markers as e6's (5,601, 1,773,
1,312, 81, 27, 25) in 5.1, 9.3, 7.5, 5.6, 6.0 and 4.0 minutes, so the
route repeats across thread counts. The tail passes still took about four
minutes each, and e7 was stopped for time after its seventh pass (25
markers again), so the ECO partition has no routed database, final files,
GDS, views or sign-off run yet. Where the 25 markers lie was not read.

Sign-off runs
-------------

The whole run of ``signoff/ser_bank-eco.toml`` needs e4's final database and
was not made. The checks that judge the netlist ran on e3's global-route
database (``9_eco_grt.odb``, the final netlist without fill), through
``-D eco_bank=build/eco/trial``, a folder whose ``final.odb`` links to it.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - se0a
     - design, bench (the ECO bench on the patched RTL, 9 runs)
     - pass, 14 of 14 and 12 of 12 items
   * - se0b
     - frozen
     - pass: ports, pins, pin order, outline and clock tree kept, the 63 new
       registers excepted; cells_added 1299, cells_moved 0, cells_removed
       535, cells_resized 7, nets_rerouted 1194
   * - se0c
     - equiv, against the patched synthesized netlist
     - pass, 6 of 6 items, with ``scan_en`` = 0 and ``scan_out`` not compared
   * - se0d
     - rtl, structure, against the patched RTL
     - pass; 4 of 12,690 compare points rest on 20,000 random cycles
       (``u_intake`` hold ring bits, as on the base)
   * - se0e
     - lock, crossings, frozen, gatesim, goals
     - lock, crossings and frozen pass; gatesim fails 18 of 18 items and
       goals 2 of 2
   * - st0
     - design, bench of ``signoff/zither_ser-eco.toml`` on the top's r12e
       build
     - design passes, bench fails 1 of 16 items

Gate simulation fails every ECO run in the same way on the patched
synthesized netlist and on the ECO netlist, in cycle 0, from every start::

    fail synth/test=round_up: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 0: descriptor for slot 54 with no warp expected
    fail final/test=round_up: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 0: descriptor for slot 5 with no warp expected

The ECO bench judges a descriptor before the reset has acted, which only a
netlist started from random values shows. It is a fault of the bench, not of
the patch, and the bench needs to ignore outputs until reset has ended.

The goals check gives the ECO's size::

    fail eco_cells: 1299 (at most 300)

(its ``die_area_um2`` item needs the placement check, which se0e left out).
The top's bench fails its ring test on the patched RTL, because it still
expects register 2 to read 0 after a write::

    fail run/test=ring,seed=5: BENCH FAIL at 6363.370 ns: station 1 register 2 (threshold after a write) reads 0x001f, expected 0x0000

The top's testbench needs an ECO patch of its own, applied to a copy as the
RTL's is. Nothing else of ``signoff/zither_ser-eco.toml`` was run;
``signoff validate`` accepts it.

Both bench faults fixed
~~~~~~~~~~~~~~~~~~~~~~~

The ECO bench now ignores every output of the partition until its reset
sequence has ended (``reset_done``), and every check after the reset is as
before. The top's bench gets an ECO patch of its own,
``eco/zither_ser_tb.patch``, which ``make eco-tb`` applies to a copy in
``build/eco/tb``. In that copy the ring test writes 0xFFFF to register 2 of
each bank station and expects 0x001F back. ``designs/zither_ser_eco.json``
names the copy as its bench, and the base bench is unchanged.

We ran the gate simulation in Verilator on the patched synthesized netlist
with the partition's macro models from ``build/eco/rtl/macros``. Verilator
reads neither the kit's UDP tables nor the delayed nets of its timing
checks, so the cell models were built in ``build/eco/tb_work/gate/cells.v``
from the kit's behavioural Verilog. The combinational cells are the kit's
RVT modules with the netlist's threshold suffix and without their specify
blocks, the flip-flop is the kit's ``dff.v`` model, and ``ICGx1`` is a latch
that opens while the clock is low::

    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module ser_bank_eco_tb -o tb \
      -Mdir build/eco/tb_work/gate/obj build/eco/tb_work/gate/cells.v build/eco/synth_eco/1_synth.v \
      build/eco/rtl/macros/fakeram7_256x32.sv build/eco/rtl/macros/fakeram_256x64.sv \
      build/eco/rtl/macros/fakeregfile_64x64.sv tests/eco/ser_bank_eco_tb.sv
    build/eco/tb_work/gate/obj/tb +test=round_up +verilator+rand+reset+2 +verilator+seed+1

The same build with the bench before the fix fails at once from every
start::

    round_up, seed 1: ERROR cycle 1: descriptor for slot 19 with no warp expected
    round_up, seed 2: ERROR cycle 0: descriptor for slot 31 with no warp expected
    round_up, seed 3: ERROR cycle 1: lookup of slot 20 lane 20: 148, expected 0cd
    round_up, ones:   ERROR cycle 0: lookup of slot 63 lane 20: 000, expected 7ff

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ECO bench before the fix, synthesized netlist, ``round_up``,
       ``off`` and ``random +seed=1`` from seeds 1 to 3, ``round_up`` and
       ``off`` from all ones
     - 11 of 11 BENCH FAIL in cycle 0 or 1
   * - ECO bench, synthesized netlist, all nine runs of ``make eco-bench``
       from seeds 1 to 3 (``+verilator+rand+reset+2``) and from all ones
       (``+verilator+rand+reset+1``)
     - 36 of 36 BENCH PASS
   * - ``make eco-bench`` and ``make eco-bench-icarus``, patched RTL
     - 9 of 9 BENCH PASS each
   * - ``make eco-bench-base``, base RTL
     - 4 of 4 BENCH FAIL as required, each first on ``threshold reads 0
       after a write`` of 16, 20 or 31
   * - top, patched RTL and patched bench, ``ring +seed=5``, ``workload
       +seed=1`` and ``ring_reset +seed=7``
     - 3 of 3 BENCH PASS, ``batch_cycles`` 589
   * - top, base RTL and base bench, the same three runs
     - 3 of 3 BENCH PASS, ``batch_cycles`` 589
   * - top, patched RTL and base bench, ``ring +seed=5``
     - BENCH FAIL, ``station 1 register 2 (threshold after a write) reads
       0x001f, expected 0x0000``
   * - top, base RTL and patched bench, ``ring +seed=5``
     - BENCH FAIL, ``station 1 register 2 (threshold after a write) reads
       0x0000, expected 0x001f``

The top's runs were built in ``build/eco/tb_work`` with the files of the
design's JSON file, the macro models, ``model/ser_model_pkg.sv`` and the
bench, and run with ``+period_ns=1.25``::

    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module zither_ser_tb -o tb -Mdir build/eco/tb_work/top_eco/obj \
      $(python3 -c 'import json; print(" ".join(json.load(open("designs/zither_ser_eco.json"))["files"]))') \
      build/eco/rtl/macros/fakeram7_256x32.sv build/eco/rtl/macros/fakeram_256x64.sv \
      build/eco/rtl/macros/fakeregfile_64x64.sv model/ser_model_pkg.sv build/eco/tb/zither_ser_tb.sv
    build/eco/tb_work/top_eco/obj/tb +test=ring +seed=5 +period_ns=1.25

Not run: the gate simulation of the final ECO netlist, which no ECO run
has produced yet, the nine other runs of the top's bench on the patched
RTL, and every ``signoff`` check. ``make signoff`` makes ``eco-tb`` before
it runs ``signoff/zither_ser-eco.toml``.

e8: the route ends, and its timing is broken by the guides
---------------------------------------------------------

``make eco-bank THREADS=8`` with the route's passes ended at 8
(``ECO_ROUTE_PASSES``, the antenna rounds' routes too) and then ``make
eco-bank-views``. The detailed route took 4,394 s: 5,601, 1,773, 1,312,
81, 27, 25, 25 markers after its first seven passes, and 2 in the routed
database (``route.rpt``: ``router violations: 2``). Final files, GDS and
views were written.

On the extracted database setup was -479.5 ps at the slow corner (TNS
-24,374 ps), against +10.9 ps on placement estimates after the repair and
-490.8 ps on the incremental global route's estimates, which an earlier
record took for an estimate's error. The worst path runs from
``u_scatter/place_pos[0]_reg`` through 14 new cells of ``u_scan`` to
``u_scan/window_lanes[62]_reg``; its cells stand within 20 um of each
other, but ``u_scan/eco_cell_3363`` (OAI21x1) drives 39.5 fF at 627 ps of
slew and a two-pin net of 19 um HPWL, ``u_scan/eco_net_1565``, has 16.4 fF
in the SPEF. That net's guide from the incremental global route runs from
(30, 100) um down to y = 63 um and back: the incremental route keeps the
base's routes as they are, they fill the channels by the count macros, and
the new nets are routed around them.

Sign-off on that database (``signoff run signoff/ser_bank-eco.toml -j 6
--out build/eco/signoff``, run se8)::

    FAIL  routing      5 of 7 items passed
            fail rules/Lef58EolKeepOut/M3: 1 ... VDD and window_lanes[10] at 38.504 99.390 um
            fail rules/Metal_Spacing/M3: 1 ... VDD and u_scan/eco_net_1300 at 38.513 98.820 um
    ERROR coverage     1 of 2 items passed
            error run: run test=random,seed=2 of ser_bank_eco_tb does not pass: BENCH FAIL, after:
            ERROR cycle 3580: the test did not reach its case: scan cycles with two or more qualifying bins
    FAIL  electrical   12 of 19 items passed
            fail slew/func/SS: 147 pins over; worst u_scan/eco_cell_3482/A2 0.6725 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.47953 ns (at least 0), u_scatter/place_pos[0]_reg/QN to u_scan/window_lanes[62]_reg/D; 141 of 12514 endpoints miss
            fail hold/func/FF: -0.000158 ns (at least 0), u_scan/next_word[5]_reg/QN to u_scatter/place_pos[0]_reg/SI
    FAIL  goals        1 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ser_bank-eco: run once with --record, and commit it
    SIGNOFF FAIL ser_bank-eco (not signed off): 24 passed; failed: coverage, routing, slack, electrical, goals, record

Passed in the same run: frozen (6 of 6), equiv (6 of 6), rtl, lvs, drc,
grid, ir, gatesim (18 of 18: the ECO bench on the final netlist), bench,
mutants, clocks, crossings, exceptions, sdc, macros, power.

Two fixes followed:

- ``ECO_FULL_GRT=1`` (make's default now): after the edits every wire goes
  and every net is routed globally again, with 50 congestion iterations,
  and setup and hold are repaired once more on those routes with the same
  cells frozen as in the placement repair. In a trial of the GRT stage
  alone: setup -34.0 ps and hold +4.9 ps at the global route, 0 overflow,
  against -490.8 and -10.5 ps incremental. The -34.0 ps path is the base's
  own, ``rst_n`` to ``u_intake/g_pairs.hold_full[1]_reg``, whose cells are
  all frozen, so the repair could not touch it (the base's signed-off
  figure on extracted parasitics is +20.2 ps). The repair added no cell
  and resized 5 base cells within their footprint.
- The ECO bench's random rounds now put every other hot group of records in
  the scan word (12 bins) of the hot group before it. Coverage runs the
  random test in another build, whose random stream missed the case with
  seed 2. Its first version picked bins up to 515 and failed seed 3 with
  ``record of bin 513 where bin 1 belongs``; the fixed one keeps the last
  word to bins 504 to 511. Seeds 1 to 30 pass (13 to 15 scan cycles with
  several qualifying bins each for seeds 1 to 3); ``make eco-bench``,
  ``eco-bench-icarus`` pass and ``eco-bench-base`` fails as required.

e9 and e10: a full global route, then padding
---------------------------------------------

e9 (``make eco-bank THREADS=8`` with the full global route, 8 passes) had
6,292, 2,162, 1,828, 737, 557 and 484 markers after its first six passes,
where the base's own route had 4,276, 898, 711, 6, 2, 2, 0. It was
stopped. The cell area in 10 x 10 um bins, read on its global-route
database, gave the cause: the bin at x 30, y 90 um held 95% cells with 222
of the new ones, where the base's fullest bin holds 87%. The new cells
start at the mean place of the cells on their nets and the legalizer puts
them on the nearest free sites, so the cones fill the gaps of one spot.

``ECO_PADDING=1`` (make's default) keeps one site free on each side of
every new cell while it is legalized. That bin then held 89% (163 new
cells), and the new cells spread to its neighbours (x 30, y 100 um: 226 at
63%). e10 (passes ended at 16): 6,007, 1,928, 1,484, 307, 108, 52, 26, 21,
21, 1 and 0 markers after its eleventh pass; 0 in the routed database. On
its extracted database setup was -26.3 ps and hold +4.4 ps (fast), +18.2 ps
(slow).

Sign-off on e10 (run se10, ``signoff run signoff/ser_bank-eco.toml -j 6
--out build/eco/signoff``)::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 12 ports meet logic with no buffer or pad between: ring_in_data[0], ring_in_data[16], ring_in_data[17], ring_in_data[18], ring_in_data[19] and 7 more
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.023191 ns (at least 0), rst_n to u_intake/word_count[8]_reg/D; 26 of 12514 endpoints miss, by 0.2631 ns in all
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  goals        1 of 2 items passed
            fail eco_cells: 1302 (at most 300)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ser_bank-eco: run once with --record, and commit it
    SIGNOFF FAIL ser_bank-eco (not signed off): 26 passed; failed: slack, electrical, goals, record

Everything else passed, frozen, equiv, rtl, lvs, drc, ir, gatesim (the ECO
bench on the final netlist, 18 of 18), coverage (with the bench's fix
above) and mutants among them. Hold is +4.4 ps.

- The setup miss is a base path, ``rst_n`` through the base's input buffer
  and two placement buffers to ``u_intake``: every wire was routed again,
  and the global-route repair had every base cell frozen. The base's own
  route gives it +20.2 ps.
- The port miss: the patch connects new cells of ``u_ring`` straight to the
  ``ring_in_data`` port nets, where the base reads them behind an input or
  hold buffer.

Fixes for e11: a new cell's pin on an input port's net moves to the output
of a base buffer that the port drives, and the global-route repair keeps
only the clock nets and the cells on them frozen, so that it may buffer
base nets and swap a base cell's threshold (a base cell still keeps its
footprint).

e11: the port pins moved and the base's paths free
--------------------------------------------------

``make eco-bank THREADS=8`` and ``make eco-bank-views`` with the two fixes
above. The stage moved 28 new pins from input ports' nets behind a base
buffer, and found no base buffer on ``ring_in_data[0]`` to ``[4]`` (on
``ring_in_data[0]`` the base's hold buffer ``hold3145`` is among the cells
that the patch removes). The global-route repair took setup from -34.9 to
-22.8 ps on the global route's estimates and added 2 cells (1,303 added in
all). The detailed route (2,735 s) had 5,846, 1,915, 1,358, 235, 138, 18,
12, 8, 8 and 0 markers after its passes; extracted, setup -9.9 ps and hold
+4.0 ps (fast), +13.3 ps (slow).

Sign-off (run se11, ``signoff run signoff/ser_bank-eco.toml -j 6 --out
build/eco/signoff``)::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: ring_in_data[0], ring_in_data[3], ring_in_data[4]
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.009917 ns (at least 0), u_scatter/place_pos[0]_reg/QN to u_scan/window_lanes[16]_reg/D; 2 of 12514 endpoints miss, by 0.01796 ns in all
    OPEN  goals        (eco_cells 1303, at most 300)
    OPEN  record
    SIGNOFF FAIL ser_bank-eco (not signed off): 26 passed; failed: slack, electrical; open: goals, record

Passed: lock, design, size, structure, frozen, lvs, placement, crossings,
routing, equiv, grid, parasitics, corners, bench, power, exceptions,
constrained, clocks, sdc, rtl, ir, gatesim, macros, coverage, drc,
mutants. The base's ``rst_n`` path now meets; the worst path is new logic
of the probe (``u_scatter/place_pos[0]_reg`` to ``u_scan``), 9.9 ps short.
Not done, for time: a buffer of the stage's own on the three ports, and a
setup margin above 5 ps in the global-route repair or a timing repair on
the routed database.

e12: port buffers of the stage's own, a wider setup margin and a threshold swap
-------------------------------------------------------------------------------

Three changes for se11's two misses:

- A new cell's pin on an input port's net moves behind the port's base
  buffer, or, where the patch removed it, behind a ``BUFx2`` of the stage's
  own (``eco_port_buf_*``), placed at the centre of the pins that it takes,
  after the patch and again after the global-route repair. These buffers
  are ``dont_touch`` in both repairs.
- The global-route repair works to a setup margin of 15 ps
  (``ECO_SETUP_MARGIN_PS``; e11 worked to 5 and read -9.9 ps extracted),
  and may give a base cell on a touched path another width
  (``ECO_BASE_RESIZE=1``); the legalizer then moves it.
- A stage on the routed database (``flow/ser_bank/eco_vt.tcl``,
  ``9_vt.odb``) gives the cells on the worst setup path their LVT flavour
  until setup meets a 5 ps margin. An ASAP7 cell's flavours have the same
  size and pin shapes, which the stage compares before each swap (a check
  seen to tell ``INVx1`` from ``INVx2``), so no wire changes and nothing is
  placed or routed again. OpenROAD's own ``repair_timing -sequence vt_swap``
  stopped with a segmentation fault in the global router's callback
  (``grt::GlobalRouter::addDirtyNet``) on this database, so the stage swaps
  the cells itself.

The first e12, on the lost machine, ran the global-route stage and was cut
off in its detailed route. On the new machine, ``make eco-bank THREADS=4``
on b9 (commit a48fbc4 for the stages up to the route):

- the stage moved 38 new pins behind a buffer and added 5 buffers of its
  own, on ``ring_in_data[0]`` to ``[4]``; after the global-route repair no
  pin was left on a port's net;
- the global-route repair added 2 cells and gave 9 base cells another width
  (``u_intake/_4440_``, ``place1980`` and 7 more); 1,304 cells added, 32
  moved or resized, 536 removed;
- timing (``eco_timing.rpt``), setup at the slow corner and hold at the
  fast one: after the edits -123.1 and -19.3 ps; after the placement repair
  -5.7 and +1.6 ps; at global route before its repair -30.8 and +4.8 ps;
  after it +17.6 and +4.8 ps (hold +10.8 ps slow);
- the detailed route (4 threads beside the top's, 5,879 s) had 8,519,
  2,148, 1,769, 265, 32, 6, 4, 4 and 0 markers after its passes;
  extracted, setup -12.7 ps (TNS -61.7 ps, 8 endpoints, worst
  ``u_scatter/place_pos[2]_reg`` to ``u_scan/window_lanes[27]_reg``) and
  hold +3.7 ps fast, +8.7 ps slow. The route lost 30 ps against the global
  route's estimate, on the same new logic as in e11.
- the threshold swap (commit 9d6a74f) gave 14 cells of that path LVT, 13 of
  them the patch's own and one base inverter (``u_scatter/_06530_``), in
  one iteration: setup +20.5 ps, hold +3.7 ps fast and +8.7 ps slow,
  unchanged (``vt.rpt``, ``final.rpt``).

``make eco-bank-views``, then sign-off (run se12, ``signoff run
signoff/ser_bank-eco.toml -j 4 --out build/signoff/ser_bank-eco``, 18
minutes)::

    PASS  frozen       6 of 6 items passed   (cells_added 1304, cells_moved 3, cells_resized 33, cells_removed 536)
    FAIL  electrical   19 of 20 items passed
            fail pending/port_buffers: nothing fails under the pending row ser_bank-eco:electrical:port_buffers: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row ser_bank-eco:slack: remove the row
    OPEN  goals        1 of 2 items passed
            fail eco_cells: 1307 (at most 300) [open: ...]
    OPEN  record       (no signed-off figures to record yet)
    figures: synth_cells=17253 die_area_um2=7493 core_area_um2=7458.9 cell_area_um2=3044.7 wire_length_um=1.1255e+05 power_mw=46.933 period_ns=1.25 setup_slack_ns=0.022279 hold_slack_ns=0.003727 timed_endpoints=25416 exceptions=0 excepted_endpoints=0 eco_cells=1307
    SIGNOFF FAIL ser_bank-eco (not signed off): 26 passed; failed: slack, electrical; open: goals, record; not applicable: antenna, rebuilt, levels, faults

Setup (+22.3 ps) and the port buffers now pass, and the two failures are
the pending rows of se11 that nothing fails under any more; they were
removed. Every other check passed: lock, design, size, structure, frozen,
LVS, equivalence to the patched RTL, placement, routing, bench, parasitics,
corners, crossings, grid, exceptions, clocks, constrained, sdc, coverage,
macros, power, gatesim (18 of 18), rtl, IR, DRC and mutants. Hold is
+3.7 ps at the fast corner. What is open is the cell limit (1,307 against
300) and with it the record.

The release run rel_eco_bank (``signoff run signoff/ser_bank-eco.toml
--release -j 4 --out build/signoff/rel_eco_bank``), with the two rows
removed, says ``SIGNOFF FAIL ser_bank-eco (not signed off): 28 passed;
failed: goals, record``; a release run fails on a pending row rather than
leaving it open. ``make handoff-eco-ser_bank`` built the ECO partition's
hand-off folder from e12 (11 of 11 files).

The ECO revision's top (sz1)
----------------------------

``signoff/zither_ser-eco.toml`` first named the base top's own final
database as both the layout and the ``[frozen]`` start, and sign-off
refused it (``error run: frozen.start is the final layout itself``; a
copy of the file was refused the same way). ``make eco-top`` now reads the
base top's final DEF again with the ECO partition's abstract
(``flow/zither_ser/eco_top.tcl``) and streams its GDS from that DEF with the
ECO partition's GDS merged in, into ``build/eco/top``.

sz1: ``signoff run signoff/zither_ser-eco.toml -D top_build=build/top_r13
-D eco_top=... -D bank_views=... -D bank_gds=... -D bank_report=...``, with
r13 as the base top and e10's views, GDS and se10's report (e11 was still
routing when it started), -j 6. The frozen check passed (7 of 7: ports,
netlist, clock tree, placement, pins, pin order, outline), as did bench
(16 of 16 on the patched top bench), gatesim, coverage, mutants, IR, grid,
power and macros. Slack, clocks, electrical, routing, LVS, equivalence
and rtl fail with the base top's figures of s17 (setup -323.2 ps, hold
-130.3 ps fast, port registers 146.9 ps, 88 router markers, 11 shorts, 32
``scan_in`` pins); the partition's ECO changes none of them.
The run took 3,207 s (DRC the last) and ended::

    FAIL  levels       0 of 1 items passed
            fail ser_bank: .../signoff/report.json says FAIL
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for zither_ser-eco: run once with --record, and commit it
    SIGNOFF FAIL zither_ser-eco (not signed off): 21 passed; failed: equiv, rtl, routing, drc, lvs, slack, clocks, electrical, levels, record

The levels check fails because the partition's own run (se10) failed. The
pending rows of the base top (``zither_ser:...``) were not applied to this
run, whose failing lines carry no ``[open: ...]`` note, so the ECO top's
misses are listed here and not in ``signoff/pending``.

``make handoff-eco-ser_bank`` and ``make handoff-eco-zither_ser
TOP_BUILD=build/top_r12e`` built both ECO folders of the hand-off from e11
and r12 E; the listing found all 11 files in each.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (b9, s18)
     - ECO (e12, se12)
   * - cells placed
     - 19,211
     - 19,979 (1,304 added, 536 removed)
   * - registers
     - 3,890
     - 3,953
   * - cells added or moved (limit 300)
     - 0
     - 1,307: 1,304 added (1,207 from the patch, 5 port buffers, 92 from
       the repairs), 3 moved; 33 resized, 14 of them by the threshold swap
   * - setup slack, slow corner, extracted
     - +20.2 ps
     - +22.3 ps (se12); -12.7 ps before the threshold swap
   * - hold slack, fast corner, extracted
     - +4.7 ps
     - +3.7 ps (se12)
   * - router markers
     - 0
     - 0 (e12, 9 passes)
   * - global route overflow
     - 0
     - 0 (full global route)

The picture is e12's final database (``make eco-bank-picture``), the
patch's gates highlighted.

.. image:: ser_bank_eco_route.png

Run e13 and sign-off run se13: the ECO on the partition of the mended RTL
-------------------------------------------------------------------------

``make eco-bank eco-bank-views THREADS=4`` at 8b5315b on b11 (the base
partition of ea48e39's RTL; the ECO patch's hunks are e12's, moved by one
context line). Stage times: patch 107 s, edits and global route 57 s,
detailed route 3,487 s (0 markers, 10.6 GB), threshold swap 23 s, final
files 31 s. From ``reports/eco.rpt``, ``route.rpt`` and ``vt.rpt``::

    eco: 1290 cells added, 21 moved or resized, 537 removed
    eco: 63 registers added, 104 cells of them added by the repair
    router violations: 0
    setup WNS -12.3 ps, TNS -41.9 ps (slow)
    threshold swap: 13 cells to LVT in 1 iterations, worst setup 9.6 ps against a margin of 5.0 ps; 0 refused for other pin shapes
    setup WNS 9.6 ps, TNS 0.0 ps (slow)
    hold WNS 4.5 ps, TNS 0.0 ps (fast)

``signoff run signoff/ser_bank-eco.toml -j 4 --out build/signoff/se13``::

    figures: synth_cells=17906 die_area_um2=7493 core_area_um2=7458.9 cell_area_um2=3105.5 wire_length_um=1.1774e+05 power_mw=46.977 period_ns=1.25 setup_slack_ns=0.009645 hold_slack_ns=0.005372 timed_endpoints=25560 exceptions=0 excepted_endpoints=0 eco_cells=1295
    SIGNOFF FAIL ser_bank-eco (not signed off): 26 passed; failed: electrical; open: goals, record; not applicable: lock, antenna, rebuilt, levels, faults

Frozen, equivalence to the patched RTL, slack (+9.6 ps, hold +5.4 ps),
routing, DRC, LVS and IR (0.9657%) pass. ``electrical`` fails on slew at the
slow corner, 87 pins over 0.32 ns in both modes, the worst the inputs of
the patch's own cells ``u_scan/eco_cell_3541`` and ``eco_cell_3591`` at
0.356 ns (0.236 ns at the typical corner); e12's run passed it. The stage's
global-route repair mends setup and hold but was not seen to mend slew on
the patch's new nets, which are longer in b11's placement. Not mended yet;
it needs a slew repair in the ECO stage before its route and a new route.
The cell count, 1,295 in sign-off's count (1,290 added and 21 moved or
resized in the stage's), misses the limit of 300 as e12's did.

On e13's final database ``make scan-sim-bank`` shifts four chains of 981,
997, 1,015 and 982 flops (``SCAN SHIFT PASS: 4 chains``, 3,975 flops, 63
more than b11's) and ``make slvt-check-bank`` reads 3.3% of 20,430 cells.

Run e14 and sign-off runs se14 and se15: slew repair on the global route
------------------------------------------------------------------------

The ECO stage's global-route repair now runs ``repair_design`` with slew
and capacitance margins of 20% (``ECO_DRV_MARGIN``) on the touched nets
before its setup and hold repair, with the same ``dont_touch`` set as the
first repair, taken again from the touched nets as they stand then. Two
tries stopped on ``RSZ-3006``: first with the first repair's set (a
scan-enable net that had become touched still had held registers on it),
then with the clock's sinks held (``u_scatter``'s queue registers on the
same net). The committed stage frees the clock's sinks, holds the clock nets
and the cells that drive them, and holds any touched net that still has a
held load (23 nets: ``ring_in_data`` bits, ``rst_n``, and the enables of
two clock gates in ``u_scan``), which sign-off's slew check then judges.

``make eco-bank eco-bank-views THREADS=4`` at 37da735 on b11 (the stage's
commits 7d35265, 6bc9fe8 and 37da735; later commits change the top's flow
only): edits and global route 63 s, detailed route
3,532 s (0 markers, 8.6 GB), threshold swap 27 s. From ``reports/eco.rpt``
and ``vt.rpt``::

    eco: the global-route repair_design (margins 20%) left 23 touched nets with a held load alone: ...
    eco: the global-route repair added 9 cells, to a setup margin of 15 ps, and gave 8 base cells another width (ECO_BASE_RESIZE=1): ...
    eco: 1299 cells added, 20 moved or resized, 537 removed
    setup WNS -27.4 ps, TNS -59.6 ps (slow)
    threshold swap: 26 cells to LVT in 2 iterations, worst setup 22.0 ps against a margin of 5.0 ps; 0 refused for other pin shapes
    setup WNS 22.0 ps, TNS 0.0 ps (slow)
    hold WNS 4.1 ps, TNS 0.0 ps (fast)

The net of se13's worst pins now has a buffer (``load_slew4516``, a
``BUFx6f``, between ``u_scan/eco_cell_3324`` and its loads), and the
register behind the other slow net, ``u_scan/step[1]_reg``, is an
``SDFHx2``.

``signoff run signoff/ser_bank-eco.toml -j 4 --out build/signoff/se14``::

    figures: ... setup_slack_ns=0.021923 hold_slack_ns=0.005134 timed_endpoints=25560 exceptions=0 excepted_endpoints=0 eco_cells=1304
    SIGNOFF FAIL ser_bank-eco (not signed off): 26 passed; failed: electrical; open: goals, record; not applicable: lock, antenna, rebuilt, levels, faults

``electrical`` fails only on its pending row, under which nothing fails any
more (worst slew at the slow corner 0.251 ns on ``u_scan/eco_cell_3885/A``
against 0.32); the row is removed. Setup +21.9 ps, hold +5.1 ps (fast),
port registers 34.6 ps from their mean, clock-pin slew 28.7 ps, IR 0.9657%,
routing, DRC, LVS, frozen and equivalence to the patched RTL pass. The cell
count is 1,304 against 300 (1,299 added, 21 resized, 5 moved in sign-off's
count). se15, the same run (``--out build/signoff/se15``) with the row removed::

    SIGNOFF OPEN ser_bank-eco (not signed off): 27 passed; open: goals, record; not applicable: lock, antenna, rebuilt, levels, faults

Only the cell limit (``goals``) and the record that waits for a passing
run stay open.

On e14's final database ``make scan-sim-bank CHECK_BANK_DB=build/eco/bank/final.odb
CHECK_BUILD=build/checks/eco`` shifts all four chains (``SCAN SHIFT PASS: 4
chains``, 3,975 flops) and ``make slvt-check-bank
SLVT_BANK_DB=build/eco/bank/final.odb`` reads 3.2% of 20,439 cells (R
14,006, L 5,771, SL 662).

What is open
------------

- The ECO adds and moves 1,304 cells in sign-off's count (se14) against the
  specification's 300.
  The patch alone is 1,207 cells (1,052 copied, 71 inverters on existing
  nets, 63 registers, 21 hold multiplexer cells), of which ``u_scan``
  takes 979. The window table, the read sequence, the running sum and the
  ring read of register 2 are rebuilt from their registers, because the
  patched netlist has no net that computes the base's partial functions
  there. The synthesized estimate was 638 to 931 (runs/eco_count.rst).
  With it the ECO partition's run is not signed off, and its figures are
  not recorded (se12).
- The ECO routes every net again, globally and in detail, so the base's
  own paths change too. The requirements' ECO keeps the macros, pins and
  clock tree, which the frozen check holds; the base's wires are not kept.
- 45 of the 63 new registers stand on leaves that have 17 or 18 sinks with
  them, up to two over the tree builder's 16, because the free clock's
  leaves had 21 free places in all for its 51 new registers. se12's clock
  checks pass.
- The threshold swap's 5 ps margin was not held against a second route;
  it needs none, since no wire changes.
- The top's ECO revision fails sign-off with the base top's misses (sz1;
  sz2 below when run).

Sign-off run se16: e14 with the new testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ser_bank-eco.toml -j 3 --out build/signoff/se16`` on
e14 with the testbench of runs/bench.rst (workload fixed cases, write array
stress, 12 uneven ring rounds)::

    figures: synth_cells=17906 die_area_um2=7493 core_area_um2=7458.9 cell_area_um2=3106.9 wire_length_um=1.1784e+05 power_mw=46.977 period_ns=1.25 setup_slack_ns=0.021923 hold_slack_ns=0.005134 timed_endpoints=25560 exceptions=0 excepted_endpoints=0 eco_cells=1304
    SIGNOFF OPEN ser_bank-eco (not signed off): 28 passed; open: goals, record; not applicable: antenna, rebuilt, levels, faults

The figures are se15's; the cell limit (1,304 against 300) and the record
stay open. Mutants 27 of 30 and 17 of 20, coverage 98.2% and 97.7%.
