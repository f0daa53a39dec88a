Release 1.0
===========

Release 1.0 is not signed off. The base partition passes its release run.
The ECO partition fails its release run only on the specification's cell
limit (1,307 cells added or moved against 300) and on the record that
follows from it. Neither revision of the top has a release run at this
commit.

A release was to be made by ``make signoff`` from a clean checkout at a
named commit and ``signoff run --release`` at each level and revision.
``make signoff`` was not run as one command: the top alone takes longer
than a session (first route about 2.5 to 3 hours, repair stage about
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
     - none at this commit
     - ``signoff run signoff/zither_ser.toml --release``
     - not run: r14, the top rebuilt on the new machine, was still in its
       first detailed route (runs/zither_ser_route.rst); the last release
       run, rel_top on r12 E (commit 4263da5), said SIGNOFF FAIL with 23
       passed
   * - ECO, ``zither_ser``
     - none at this commit
     - ``signoff run signoff/zither_ser-eco.toml --release``
     - not run: it needs the base top's final database; sz1 (whole run, on
       r13) said SIGNOFF FAIL with the base top's misses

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
     - s15 on r12 E: setup -11.9 ps, hold -96.3 ps slow and -50.0 ps
       fast, port registers 122.6 ps from their mean, 438 ps of clock-pin
       slew, 112 slew pins, 3 router markers, 32 ``scan_in`` pins; s17 on
       r13: setup -323.2 ps, 88 markers
     - Every class stands in ``signoff/pending`` with its best figure and
       its cause; runs/zither_ser_route.rst has the attempts.
   * - ECO top
     - sz1 on r13: the base top's misses, and the partition's own run
     - Follows from the base top and the ECO partition's cell limit.

The base partition is signed off. The ECO partition is not signed off, on
the cell limit alone. Neither revision of the top is signed off.
