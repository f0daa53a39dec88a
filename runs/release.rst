Release 1.0
===========

Release 1.0 is not signed off. The base partition passes its release run.
The ECO partition fails its release run only on the specification's cell
limit (1,307 cells added or moved against 300) and on the record that
follows from it. Both revisions of the top fail theirs on the classes that
stand in ``signoff/pending``; the top judged is its first route, rebuilt
at this commit (r14), without the repair stage, which was left out for
time.

A release was to be made by ``make signoff`` from a clean checkout at a
named commit and ``signoff run --release`` at each level and revision.
``make signoff`` was not run as one command: the top alone takes about
six hours (first route about 2.5 to 3 hours, repair stage about
3 hours more). The machine was new and its build folders empty, so every
run below was built from an empty ``build/`` by make at the commits named,
and the release runs judged those builds.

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
     - rel_top2 on r14's first route, without the repair stage (commit 911688a)
     - ``signoff run signoff/zither_ser.toml --release -j 6 --out build/signoff/zither_ser``
     - SIGNOFF FAIL zither_ser (not signed off): 21 passed; failed: equiv,
       rtl, routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   * - ECO, ``zither_ser``
     - rel_eco_top on r14 with e12's partition (commit 911688a)
     - ``signoff run signoff/zither_ser-eco.toml --release -j 5 -D bank_report=build/signoff/rel_eco_bank/report.json --out build/signoff/zither_ser-eco``
     - not ended when this record was committed: every check but DRC, levels
       and record had
       run; it failed slack, clocks, electrical, routing, equiv and rtl with
       the base top's figures, and LVS on the stale row
       ``zither_ser-eco:lvs`` (LVS itself passes on r14); frozen (7 of 7),
       bench (16 of 16), gatesim, coverage, IR and the rest passed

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

The top's base revision on r14 passes lock, design, size, structure,
bench, crossings, coverage, parasitics, corners, placement, grid, gate
simulation, macros, power, exceptions, constraints, sdc, IR, mutants, DRC
and LVS; the last two fail only on the pending rows of s17 that nothing
fails under here.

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
     - rel_top2 on r14: setup -2.6 ps (1 endpoint), hold -125.8 ps slow and
       -78.7 ps fast, port registers 150.6 ps from their mean, 454.6 ps of
       clock-pin slew (141 pins), 311 slew pins, 8 router markers, 32
       ``scan_in`` pins. Best figures elsewhere: s15 on r12 E (setup -11.9
       ps, hold -96.3 and -50.0 ps, 122.6 ps, 3 markers), s17 on r13 (2
       clock-slew pins, 66 slew pins)
     - Every class stands in ``signoff/pending`` with its best figure and
       its cause; runs/zither_ser_route.rst has the attempts. LVS and DRC
       pass on r14, so the ``zither_ser:lvs`` and ``zither_ser:drc`` rows
       (s17's shorts and markers) fail this run.
   * - ECO top
     - rel_eco_top on r14: the base top's misses, and the ECO partition's
       run, which is not signed off
     - Follows from the base top and the ECO partition's cell limit.

The base partition is signed off. The ECO partition is not signed off, on
the cell limit alone. Neither revision of the top is signed off.

Hand-off: ``make handoff-base-ser_bank handoff-eco-ser_bank`` built both
partition folders (11 of 11 files each) and ``make handoff-check-bad``
saw the listing reject its spoiled copy. ``make handoff-base-zither_ser
handoff-eco-zither_ser`` built both top folders from r14 (11 of 11 files
each), and ``make handoff-check`` lists all four folders complete.
