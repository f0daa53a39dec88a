Release 1.0
===========

Release 1.0 is not signed off. The base partition passes its release run.
The ECO partition fails its release run only on the specification's cell
limit (1,307 cells added or moved against 300) and on the record that
follows from it. Both revisions of the top fail theirs on the classes that
stand in ``signoff/pending``; the top judged is r14p, the first route
rebuilt at commit a48fbc4's flow (r14) with the threshold swap of commit
8094aff (r14v), the design-rule stage of commit 960a66c with its defaults
(late taps trimmed, hold chains, the notch keep-out; the repair stage off)
and the swap stage of commit 5d69a96 (which judges the partitions' input
pins), which the committed flow's defaults rebuild.

A release was to be made by ``make signoff`` from a clean checkout at a
named commit and ``signoff run --release`` at each level and revision.
``make signoff`` was not run as one command: the top's first detailed
route alone took 11,372 s (r14), and the whole command is longer than a
working session on this machine. The machine was new and its build folders
empty, so every run below was built from an empty ``build/`` by the make
targets that ``make signoff`` calls, at the commits named, and the release
runs judged those builds.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - revision, level
     - run, build
     - command
     - verdict line
   * - base, ``ser_bank``
     - rel_bank on b9 (commit a48fbc4)
     - ``signoff run signoff/ser_bank.toml --release -j 3 --out build/signoff/rel_bank``
     - SIGNOFF PASS ser_bank: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ECO, ``ser_bank``
     - rel_eco_bank on e12 with its threshold swap (commit 9d6a74f with the pending rows of 032e13e)
     - ``signoff run signoff/ser_bank-eco.toml --release -j 4 --out build/signoff/rel_eco_bank``
     - SIGNOFF FAIL ser_bank-eco (not signed off): 28 passed; failed:
       goals, record; not applicable: antenna, rebuilt, levels, faults
   * - base, ``zither_ser``
     - rel_top9 on r14p: r14d's stages up to the threshold swap, r14k's
       design-rule stage and the swap stage run again (built and run at
       5d69a96)
     - ``signoff run signoff/zither_ser.toml --release -j 5 --out build/signoff/rel_top9``
     - SIGNOFF FAIL zither_ser (not signed off): 25 passed; failed: equiv,
       rtl, clocks, electrical, record; not applicable: frozen, antenna,
       rebuilt, faults
   * - ECO, ``zither_ser``
     - rel_eco_top7 on r14p with e12's partition (run at 5d69a96)
     - ``signoff run signoff/zither_ser-eco.toml --release -j 4 -D bank_report=build/signoff/rel_eco_bank/report.json --out build/signoff/rel_eco_top7``
     - SIGNOFF FAIL zither_ser-eco (not signed off): 25 passed; failed:
       equiv, rtl, clocks, electrical, levels, record; not applicable:
       antenna, rebuilt, faults

Earlier release runs of the top, on builds that the flow no longer makes
as its default or with pending rows since corrected:

.. list-table::
   :header-rows: 1

   * - run, build
     - verdict line
     - what differs
   * - rel_top8 on r14k (run at 960a66c)
     - SIGNOFF FAIL zither_ser (not signed off): 25 passed; failed: equiv,
       rtl, clocks, electrical, record
     - the swap stage before it judged the partitions' input pins: every
       sign-off figure as rel_top9 (DRC 2,844 s), but flat timing missed
       hold by 0.7 ps at the fast corner on three paths into the
       partitions
   * - rel_eco_top6 on r14k (run at 960a66c)
     - SIGNOFF FAIL zither_ser-eco (not signed off): 25 passed; failed:
       equiv, rtl, clocks, electrical, levels, record
     - the base top's misses of rel_top8; hold +1.5 ps fast, DRC 3,633 s
   * - rel_top7 on r14s (run at 57a176f)
     - SIGNOFF FAIL zither_ser (not signed off): 24 passed; failed: equiv,
       rtl, routing, clocks, electrical, record
     - r14i with the swap stage's first version: slack met (setup +25.0
       ps, hold +1.6 ps fast, +2.6 ps slow), 8 slew pins, clock-pin slew
       448.2 ps on 131 pins, 7 router markers; DRC (2,886 s) and LVS pass
   * - rel_eco_top5 on r14s (run at 57a176f)
     - SIGNOFF FAIL zither_ser-eco (not signed off): 24 passed; failed:
       equiv, rtl, routing, clocks, electrical, levels, record
     - the base top's misses of rel_top7; slack met, frozen 7 of 7, bench
       16 of 16
   * - rel_top6 on r14i (run at c74e028)
     - SIGNOFF FAIL zither_ser (not signed off): 23 passed; failed: equiv,
       rtl, routing, slack, clocks, electrical, record
     - before the swap stage and the notch keep-out: setup +24.2 ps, hold
       -12.1 ps slow and -12.6 ps fast, 24 slew pins, clock-pin slew 448.2
       ps on 131 pins, 7 router markers; DRC (2,717 s) and LVS pass
   * - rel_eco_top4 on r14i (run at c74e028)
     - SIGNOFF FAIL zither_ser-eco (not signed off): 23 passed; failed:
       equiv, rtl, routing, slack, clocks, electrical, levels, record
     - the base top's misses of rel_top6; frozen 7 of 7, bench 16 of 16
   * - rel_top5 on r14d (run at de4e30e)
     - SIGNOFF FAIL zither_ser (not signed off): 23 passed; failed: equiv,
       rtl, routing, slack, clocks, electrical, record
     - before the taps were trimmed and the hold chains added: setup +10.2
       ps, hold -125.2 ps slow and -89.7 ps fast, port registers 149.3 ps
       from their mean, 13 slew pins, clock-pin slew 434.9 ps on 148 pins,
       6 router markers; DRC (3,394 s) and LVS pass
   * - rel_eco_top3 on r14d (run at de4e30e)
     - SIGNOFF FAIL zither_ser-eco (not signed off): 23 passed; failed:
       equiv, rtl, routing, slack, clocks, electrical, levels, record
     - the base top's misses of rel_top5; frozen 7 of 7, bench 16 of 16
   * - rel_top4 on r14v (run at 6de2082)
     - SIGNOFF FAIL zither_ser (not signed off): 23 passed; failed: equiv,
       rtl, routing, slack, clocks, electrical, record
     - before the design-rule stage: setup +17.3 ps, hold -125.8 ps slow
       and -78.7 ps fast, 113 slew and 5 capacitance pins, clock-pin slew
       454.6 ps on 141 pins, 8 router markers
   * - rel_eco_top2 on r14v (run at 6de2082)
     - SIGNOFF FAIL zither_ser-eco (not signed off): 23 passed; failed:
       equiv, rtl, routing, slack, clocks, electrical, levels, record
     - the base top's misses of rel_top4; frozen 7 of 7, bench 16 of 16
   * - rel_top3 on r14v (run at b58fcd5)
     - SIGNOFF FAIL zither_ser (not signed off): 21 passed; failed: equiv,
       rtl, routing, drc, lvs, slack, clocks, electrical, record
     - DRC and LVS pass and fail only on the pending rows of s17, removed
       at 6de2082; every figure as rel_top4
   * - rel_top2 on r14, before the threshold swap (run at 911688a)
     - SIGNOFF FAIL zither_ser (not signed off): 21 passed; failed: equiv,
       rtl, routing, drc, lvs, slack, clocks, electrical, record
     - setup -2.6 ps (``desc_ready`` to a clock gate's enable), 311 slew
       pins; DRC and LVS as rel_top3
   * - rel_eco_top on r14 with e12's partition (run at 911688a, ended after
       that commit)
     - SIGNOFF FAIL zither_ser-eco (not signed off): 21 passed; failed:
       equiv, rtl, routing, drc, lvs, slack, clocks, electrical, levels,
       record
     - the base top's misses of rel_top2; DRC (3,584 s) and LVS pass and
       fail only on the stale ``zither_ser-eco`` rows; frozen 7 of 7, bench
       16 of 16

What passed
-----------

The base partition passes every check of its release run: setup +20.2 ps,
hold +4.7 ps, IR drop within 1%, DRC and LVS clean, the frozen outline of
63.072 x 118.8 um, and every figure of ``runs/signoff.csv`` again.

The ECO partition passes every check of its release run but the goal on
cells and the record: the frozen check (ports, pins, pin order, outline and
clock tree kept), equivalence of the final netlist to the patched RTL, the
ECO bench on the RTL and on the final netlist, setup +22.3 ps, hold +3.7
ps, every port behind a buffer, routing, DRC, LVS, IR, coverage and
mutants.

The top's base revision on r14p passes lock, design, size, structure,
bench, crossings, coverage, parasitics, corners, placement, grid, gate
simulation, macros, power, exceptions, constraints, sdc, IR, mutants,
routing (0 markers), DRC (2,779 s) and LVS, setup and hold at every
corner and mode (setup +28.4 ps, hold +2.3 ps fast and +3.1 ps slow), the
port registers' window (50.7 ps against 62.5 ps) and capacitance, and the
project's own checks on it pass (top check, scan shift simulation, IR
split and flat timing; runs/checks.rst).
The ECO top passes the same (hold +2.3 ps fast; DRC 3,596 s beside another release run), the frozen check (7 of 7:
ports, netlist, clock tree, placement, pins, pin order and outline of the
base top) and the patched top bench (16 of 16).

What is open and why
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and state
   * - ECO cells
     - 1,307 added or moved against 300 (rel_eco_bank)
     - The patch alone is 1,207 cells: it rebuilds the scan unit's window
       table, read sequence, running sum and ring read from their
       registers, since the patched netlist has no net that computes the
       base's partial functions there (runs/ser_bank_eco.rst,
       runs/eco_count.rst).
   * - ECO record
     - no row in ``runs/signoff.csv``
     - Figures are recorded only from a signed-off run.
   * - base top
     - rel_top9 on r14p: 449.9 ps of clock-pin slew (136 pins), 7 slew
       pins (3 on clock pins), 32 ``scan_in`` pins, 6 undecided
       intake registers (both pass with the pins joined to their ports:
       eqdiag, eqpf). Best figures elsewhere: r14g (121.0 ps of
       clock-pin slew on 14 pins; partial run), s17 on r13 (162 ps on 2
       pins), r14e (179.4 ps on 2 pins)
     - Every class stands in ``signoff/pending`` with its figure and its
       cause; runs/zither_ser_route.rst has the attempts. Setup is met
       since the threshold swap (r14v), the port registers' window since
       the taps were trimmed (r14i), hold since the swap stage (r14s,
       r14k; in flat timing too since r14p) and routing since the notch
       keep-out (r14k).
   * - ECO top
     - rel_eco_top7 on r14p: the base top's misses, and the ECO partition's
       run, which is not signed off
     - Follows from the base top and the ECO partition's cell limit.

The base partition is signed off. The ECO partition is not signed off, on
the cell limit alone. Neither revision of the top is signed off.

Hand-off: ``make handoff-base-ser_bank handoff-eco-ser_bank`` built both
partition folders (11 of 11 files each) and ``make handoff-check-bad``
saw the listing reject its spoiled copy. ``make handoff`` built both top folders again from r14p (11 of 11 files
each), and its listing check says ``handoff check: all 44 files
present``.
