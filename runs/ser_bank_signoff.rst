ser_bank, first whole sign-off run
==================================

``signoff run signoff/ser_bank.toml`` on the trial netlist, with no routed
database yet, to see which checks already judge the design. The RTL was the
first complete partition (before the per-side scatter).

The function checks passed::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 22 s
            note: the design has 14963 of the 48000 cells planned
    PASS  bench        15 of 15 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 36 s
    ERROR gatesim      12 of 13 items passed, 85 s
            error final/build: the configuration has no files.odb (the routed database; files.def serves too)
    PASS  mutants      2 of 2 items passed, 88 s

Gate simulation passed every run on the synthesized netlist; its final-netlist
half, and every layout, timing, deck and logic check, stopped with "the
configuration has no files.odb", since the flow ends at placement. Each of
those stands in ``signoff/pending``. ``record`` needs a first signed-off row.
The verdict was SIGNOFF FAIL, as expected before any pending row existed.

s2: whole run on the routed partition
-------------------------------------

``signoff run signoff/ser_bank.toml --out build/signoff/ser_bank -j 8`` on
the final database, GDS and netlist of run b4, in every mode and corner. All
checks that judge the layout ran. The verdict was SIGNOFF FAIL, and apart from
two misses every failure was a pending row under which nothing failed any
more::

    fail pending/*: nothing fails under the pending row ser_bank:slack: remove the row
    fail slew/func/FF: 67 pins over; worst u_ctrl/_1097_/A 0.3597 ns (at most 0.32)
    fail drop/VDD: 1.0034 % (at most 1), 7.02 mV at g_count_ram[0].u_ram/u_macro (4.18, 102.48)
    error run: runs/signoff.csv has no row for ser_bank: run once with --record, and commit it
    figures: ... setup_slack_ns=0.01657 hold_slack_ns=0.006295 timed_endpoints=25038 power_mw=46.594

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants
     - pass (mutants with survivors 7, 12, 27 and 92 listed in bench.rst)
   * - gatesim, equiv, rtl, structure, crossings
     - nothing failed; ``rtl`` rests 4 of 12,534 compare points on 20,000
       random cycles and compares with ``scan_en`` = 0
   * - placement, macros, grid, routing, antenna, drc, lvs
     - nothing failed; the kit has no antenna rules and no LVS deck, so
       ``lvs`` traced metal to the cells' pins, and ``drc`` ran 36 of 84
       windows
   * - corners, parasitics, slack, clocks, sdc, constrained, exceptions
     - nothing failed; setup slack +16.6 ps, hold +6.3 ps
   * - electrical
     - 67 pins over the 0.32 ns slew limit, all on the fanout of one buffer
       of ``readout_done`` (129 loads)
   * - ir
     - VDD drop 1.0034% against 1%, at count RAM A
   * - power
     - 46.6 mW from the workload's activity; SRAM power as the specification
       gives it
   * - record
     - no row in ``runs/signoff.csv`` yet

The stale rows are gone from ``signoff/pending``, which now lists the slew,
the drop and the record. The slew misses call for a repair on the routed
database, and the drop for more M5 copper over the west column.

A first slew repair on the routed database was tried and dropped. It read
b4's routed database, extracted it, and ran ``repair_design`` between
``global_route -start_incremental`` and ``-end_incremental``, which found the
one net and put in one buffer, with the wires of the 11 nets that it touched
destroyed. The detailed router then counted 221,840 markers at 30% of its
first pass and 492,113 at 90%, so it was stopped: it was not routing the
touched nets alone but taking the whole design apart. The next attempt is a
fanout limit in the partition's constraints, so that placement splits the
net, or the scripted netlist patch of the closing notes (the changed nets'
wires destroyed, the rest held). Every slack figure rests on
the SRAMs' typical-only Liberty and is an estimate.

s3: whole run on b5
-------------------

The same run on b5, after the fanout limit::

    FAIL  electrical   19 of 20 items passed, 83 s
            fail pending/slew/*: nothing fails under the pending row ser_bank:electrical:slew/*: remove the row
    OPEN  ir           1 of 2 items passed, 371 s
            fail drop/VDD: 1.0034 % (at most 1), 7.02 mV at g_count_ram[0].u_ram/u_macro (4.18, 102.48)
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.019389 hold_slack_ns=0.004635 ... power_mw=46.607
    SIGNOFF FAIL ser_bank (not signed off): 25 passed; failed: electrical; open: ir, record

The slew misses are gone, and the only failure was the slew row, which has
now been removed. With it gone the verdict of this database is SIGNOFF OPEN:
the VDD drop of 1.0034% at count RAM A against 1%, and the first row of
``runs/signoff.csv``, which waits for a passing run. The drop needs more M5
copper over the west column, since the feed points are fixed by the top's M6
straps. Hold slack at the fast corner is +4.6 ps, a thin margin for the flat
timing across the levels, which has not run.

s4: the same run with --record
------------------------------

``signoff run signoff/ser_bank.toml --out build/signoff/ser_bank -j 8
--record`` on b5 wrote the partition's figures to ``runs/signoff.csv``
(committed as the command wrote it). Its only failure was the record row of
the pending list, now removed, and ``ir`` stays open::

    OPEN  ir           1 of 2 items passed, 344 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ser_bank:record: remove the row
    SIGNOFF FAIL ser_bank (not signed off): 26 passed; failed: record; open: ir

With the row gone, the partition stands at SIGNOFF OPEN on its IR drop alone.
It is not signed off.

s5: whole run on b6
-------------------

``signoff run signoff/ser_bank.toml --out build/signoff/ser_bank -j 8`` on
b6 first failed only on the pending row of the drop, which no longer failed
(``fail pending/drop/VDD: nothing fails under the pending row``). With the
row removed the same run gave::

    PASS  ir           2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       16 of 16 items passed
    figures: ... power_mw=46.608 period_ns=1.25 setup_slack_ns=0.020227 hold_slack_ns=0.004722 ...
    SIGNOFF PASS ser_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The drop was 0.96571% on VDD and 0.90229% on VSS, both at the count RAMs.
The check takes each macro's power from its Liberty at the workload's
activity (7.4 mW for a ``fakeregfile_64x64``, 8.3 mW for the record buffer),
above the 3, 4 and 6 mW that the specification gives, and can only add to
that figure (``power.macro_mw``), so the drop is measured at more power than
the specification asks for. The run notes that SRAM power and the drop are
estimates, that the LVS has no ASAP7 deck and traced metal to pins, and that
the DRC deck ran on 36 of the die's 84 windows. ``runs/signoff.csv`` still
holds the figures of s4, which the record check found within 2%.

s6: the same run with --record
------------------------------

``signoff run signoff/ser_bank.toml --out build/signoff/ser_bank -j 4
--record`` on b6 passed again (``SIGNOFF PASS ser_bank: 27 passed``, the
record check not applicable while it records) and wrote b6's figures to
``runs/signoff.csv``: setup slack 0.020227 ns, hold slack 0.004722 ns, power
46.6075 mW, wire length 95,672.6 um.

s14: the whole run on b7, the partition rebuilt on a new machine
-----------------------------------------------------------------

b7 is b6's flow run again from an empty build folder (``make bank-views
bank-gds THREADS=8`` at commit d8783fa, 36 minutes to the views). Its
reports give the same figures as b6 (setup +16.8 ps, hold +4.7 ps at the
fast corner, 0 router markers). ``signoff run signoff/ser_bank.toml --out
build/signoff/s14 -j 4`` on it::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_batch_cycles=589 bench_twice_batch_cycles=581 synth_cells=16610 die_area_um2=7493 core_area_um2=7458.9 cell_area_um2=2955.3 wire_length_um=95673 power_mw=46.608 period_ns=1.25 setup_slack_ns=0.020227 hold_slack_ns=0.004722 timed_endpoints=25038 exceptions=0 excepted_endpoints=0
    SIGNOFF PASS ser_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The record check found every figure of ``runs/signoff.csv`` (s6) again
within its tolerance; the run took 720 s, mutants last.

Run b8 and sign-off runs s16 and rel_bank
-----------------------------------------

The partition was built again from synthesis with a hold margin of 12 ps in
the global-route repair (``make bank-views bank-gds
BANK_BUILD=build/ser_bank_b8 THREADS=6``), since the help of the sign-off
tool reports hold inside a block a few ps worse in flat timing than alone.
Hold was already met at global route (+7.2 ps), and the repair loop runs
only while hold is negative, so the margin changed nothing: b8's final
database and views are identical to b7's, byte for byte. Its whole
sign-off run s16 says SIGNOFF PASS (29 passed). The flat timing of s14 with
the top's s15 then showed what the margin would have been for: hold inside
the partitions reads +4.1 ps at the fast corner in the chip against +4.7 ps
alone (runs/checks.rst), so the partition keeps its margin of 5 ps and the
change was taken back. The release run rel_bank (``signoff run
signoff/ser_bank.toml --release``) on b7 also says SIGNOFF PASS, 29 passed.

Run b9 and sign-off run s18: the partition rebuilt on a new machine
-------------------------------------------------------------------

The build folders were lost with the machine, so the partition was built
again from an empty folder: ``make bank-views bank-gds THREADS=8`` at
commit fc78cb3, whose partition flow is that of b7 and b8. Stage times:
synthesis 43 s, placement 115 s, tree 85 s, global route 84 s, detailed
route 2,571 s (beside a CI run), final files 52 s. Its reports repeat b7's
(``route.rpt``, ``final.rpt``)::

    router violations: 0
    setup WNS 16.8 ps, TNS 0.0 ps (slow)
    hold WNS 4.7 ps, TNS 0.0 ps (fast)
    hold WNS 18.6 ps (slow)

``signoff run signoff/ser_bank.toml -j 3 --out build/signoff/ser_bank``
(signoff 1.6d), 24 minutes::

    figures: bench_batch_cycles=589 bench_twice_batch_cycles=581 synth_cells=16610 die_area_um2=7493 core_area_um2=7458.9 cell_area_um2=2955.3 wire_length_um=95673 power_mw=46.608 period_ns=1.25 setup_slack_ns=0.020227 hold_slack_ns=0.004722 timed_endpoints=25038 exceptions=0 excepted_endpoints=0
    SIGNOFF PASS ser_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals s14's and s16's, so the rebuild reproduced the
partition.

Runs b10, b11 and sign-off run s19: the partition of the mended RTL
-------------------------------------------------------------------

Commit ea48e39 changed the partition's intake and scatter (buffer words
kept by count RAM, side queues paired three deep, ``runs/bench.rst``), which
adds 638 cells at synthesis (17,248). The first build of it, b10
(``make bank-gds bank-views THREADS=8``), routed clean with setup +12.0 ps
and hold +5.7 ps in the flow's extraction, but its floorplan had sized the
width from the new cell area at 55% and made the outline 64.368 x 118.8 um.
Sign-off failed it::

    goals   die_area_um2  7646.9 (at most 7493)
    ir      drop/VDD      power.sources: ['M5', 19.548, 1.734] lies on no wire of VDD

The outline is the specification's, and the top's floorplan is drawn
around it, so the floorplan now keeps the frozen width of 63.072 um and the
starting utilization rises from 55.2% to 56.5% (``reports/floorplan.rpt``;
the floorplan check's window is 55 +-2). b10's sign-off folder was also
written by two runs at once by mistake, so its other figures are not used.

b11 was built from commit 3b4a0e4 with ``make bank-gds bank-views
THREADS=12`` in 27 minutes (route stage 1,322 s, 11.3 GB)::

    router violations: 0
    setup WNS 15.7 ps, TNS 0.0 ps (slow)
    hold WNS 5.6 ps, TNS 0.0 ps (fast)
    hold WNS 16.0 ps (slow)
    19786 cells, 3016.0 um2 of cells

Its first sign-off run failed only on ``record`` (cell area, synthesized
cells and wire length beyond their tolerance of the recorded b9 figures).
``signoff run signoff/ser_bank.toml -j 4 --record --out
build/signoff/s19`` at 8b5315b (signoff 1.6d), 12 minutes, wrote the new
figures to ``runs/signoff.csv``::

    figures: bench_batch_cycles=596 bench_twice_batch_cycles=580 synth_cells=17248 die_area_um2=7493 core_area_um2=7458.9 cell_area_um2=3016 wire_length_um=1.0096e+05 power_mw=47.461 period_ns=1.25 setup_slack_ns=0.020165 hold_slack_ns=0.005636 timed_endpoints=25182 exceptions=0 excepted_endpoints=0
    SIGNOFF PASS ser_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - b9 (s18)
     - b11 (s19)
   * - setup, slow corner
     - +20.2 ps
     - +20.2 ps
   * - hold, fast corner
     - +4.7 ps
     - +5.6 ps
   * - IR drop VDD, VSS
     - 0.9657%, 0.9023%
     - 0.9663%, 0.9027%
   * - cells at synthesis, placed
     - 16,610, 19,211
     - 17,248, 19,786
   * - wire length
     - 95,673 um
     - 100,957 um
   * - port-register skew, clock-pin slew
     - met
     - met (32.3 ps, 25.8 ps)
   * - bench_batch_cycles
     - 589 (one draw)
     - 596 (worst of 336 draws)

The VDD drop keeps 0.034% of margin, as before.

The release run ``signoff run signoff/ser_bank.toml -j 4 --release --out
build/signoff/rel_bank2`` on b11 with the recorded figures::

    SIGNOFF PASS ser_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

On b11's final database ``make slvt-check-bank`` gives 3.1% of 19,677
cells (R 13,360, L 5,712, SL 605), ``make scan-sim-bank
CHECK_BANK_DB=build/ser_bank/final.odb`` shifts four chains of 978 flops
(``SCAN SHIFT PASS: 4 chains``, 3,912 flops, 23 s), and ``make
bank-check`` passes all 8 checks (utilization 56.5%).

Run s20: b11 again with the workload run's new draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench gained the workload run's fixed cases, the draws with a bank
at 160 of 256 on one count RAM, the write array stress batches and 12 uneven
ring rounds (runs/bench.rst). The partition's RTL is that of b11, so b11 was
signed off again, ``signoff run signoff/ser_bank.toml -j 3 --out
build/signoff/s20``::

    figures: bench_batch_cycles=603 bench_twice_batch_cycles=580 synth_cells=17248 die_area_um2=7493 core_area_um2=7458.9 cell_area_um2=3016 wire_length_um=1.0096e+05 power_mw=47.466 period_ns=1.25 setup_slack_ns=0.020165 hold_slack_ns=0.005636 timed_endpoints=25182 exceptions=0 excepted_endpoints=0
    SIGNOFF PASS ser_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition has no throughput goal of its own, so its bench passes with
603 cycles. Mutants 28 of 30 (survivors 12 and 29, as before) and 20 of 20,
coverage 100% of lines and 99.7% of branches.
