ser_bank from placement to a routed database
============================================

Run b3 takes the placed partition of b2 through its own clock tree, global
routing and detailed routing on M2 to M5. It did not reach a clean route, so
fill, the final database, GDS and the views were not made. Made with
``make bank-route THREADS=8``. The layer adjustments of
global routing are make's ``BANK_LAYER_ADJUST`` (0.30, 0.20, 0.20 and 0.10 on
M2 to M5). Every run repeats exactly at eight threads (the tree stage gave the
same slack and cell count twice). Slack rests on the SRAMs' typical-only
Liberty, so every figure here is an estimate.

Clock tree
----------

The tree is built from ``clk`` with BUFx4, x8 and x12 (LVT), leaves of at most
16 sinks within 20 um, and clock wires estimated on M5. The 85 clock gates
get their own subtrees. The six macros are taken off ``clk`` before the tree
and hung on it afterwards.

Our first attempt put each macro's clock pins on the nearest leaf. The macro
pins and 10 to 26 um of wire took those leaves to a clock-pin slew of 121 ps
at the slow corner (sign-off allows 60 at typical) and the skew to 72 ps. Each
macro now gets a buffer of its own, fed from the net above the nearest leaf
buffer, so it sits one buffer below the same branch as its neighbours::

    clock: g_count_ram\[0\].u_ram/u_macro (wclk, rclk) on clkbuf_macro_5 from clknet_3_5__leaf_clk_regs

.. list-table::
   :header-rows: 1

   * - registers (3,888)
     - slow
     - fast
   * - mean latency
     - 270.0 ps
     - 154.3 ps
   * - earliest to latest
     - 238.2 to 288.3 ps
     - 134.0 to 164.6 ps
   * - skew
     - 50.0 ps
     - 30.6 ps

The worst clock-pin slew is 34.8 ps. There are 341 leaf nets with 11.7 sinks
on average. Leaves are held to 16 sinks, so there is spare fanout beside the
scan logic (50 leaves, 144 free places) and the count pipeline (49 leaves,
174 free places) for the ECO's five flops, and no new buffer is needed.

Repair after the tree
---------------------

The SDC is read again with ``::clock_tree_built`` set, so the port budgets
count from the mean register arrival, and setup and hold are repaired at both
corners. Hold is repaired with a 10 ps margin over the SDC's 8 ps.

With buffers alone, hold repair added 4,188 cells (16,685 to 20,873, 69.0%),
most of them the five buffers that each fakeram input needs for its 50 ps.
The HB delay cells are barred by the platform's ``*xp*`` pattern. Freed for
hold repair only, they brought this down to 2,382 delay cells. One round of
hold repair also stopped early on ``scan_en`` and the chains::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold WNS -16.4 ps, TNS -135.9 ps (fast)

The worst path ran from ``scan_en`` to ``u_readout/wb_desc_key_start[11]_reg/SE``.
A second round found 9 endpoints left and cleared them, so the stage repeats
hold repair while any endpoint fails.

.. list-table::
   :header-rows: 1

   * - after the tree
     - setup WNS / TNS (slow)
     - hold WNS / TNS (fast)
     - cells
     - utilization
   * - before repair
     - -54.4 / -393.8 ps
     - -46.1 / -16,183.3 ps
     - 16,691
     - 64.9%
   * - after repair
     - +13.9 / 0 ps
     - +9.0 / 0 ps
     - 19,074
     - 68.2%

Utilization counts cells, taps and macros over the core. SLVT stays at 2.7%
of the cells.

Global routing
--------------

Global routing ended with no overflow at the first setting, so the detailed
router was started on it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              115918         47050           40.59%             0 /  0 /  0
    M3              182899         82864           45.31%             0 /  0 /  0
    M4              141957         20770           14.63%             0 /  0 /  0
    M5              147013         15236           10.36%             0 /  0 /  0
    Total           587787        165920           28.23%             0 /  0 /  0

Setup on global-route parasitics fell to -15.8 ps (TNS -499.4 ps) and was
repaired by resizing to +13.3 ps. Hold at the fast corner stayed at +7.1 ps
(+6.3 ps once the straps were cut, see below). The ASAP7 technology LEF has no
antenna rules, and check_antennas found 0 nets.

Detailed routing and the pins under the straps
-----------------------------------------------

The first detailed route went from 6,758 markers to 45 within five passes and
then stopped improving. Every marker left was on M5 within 0.4 um of the
south edge, between a signal pin's net and a supply strap::

    violation type: Metal Spacing
        srcs: net:VSS net:rw_ptr[18]
        bbox = (32.8800, 0.2270) - (32.9040, 0.2470) on Layer M5

The pins (0.024 x 0.192 um on M5) are placed on tracks with no regard to
the straps, and 67 of them lie under or beside one. The straps start at
0.247 um (VSS, at its via to the bottom rail) and 0.261 um (VDD), and at their
width of 0.12 um the M5 spacing table asks 0.072 um. The router reaches such a
pin from M4 and lands its V4 on the M4 track at 0.204 um, whose M5 cover ends
at 0.227 um, 0.02 um from the strap. We stopped the run after 49 minutes.

Cutting the pins back to 0.168 um did not help, because the router kept the
same via (41 markers after ten passes, all at 0.227 um). The fix that followed
cuts the south end of each strap within 0.1 um of a signal pin back to
0.324 um, with its supply pin and the VSS via stack and pads at the bottom
rail. That cut 29 straps. The bottom rail keeps its vias at the straps away
from the pins, and check_power_grid passes on both nets after the cut.

The third route still ended near 24 markers, all at 0.227 to 0.247 um beside
VSS. The supply pin turned out to be one BPin with a box for each of the 80
straps, and the cut had looked at its first box only, so the pin shapes were
left at 0.247 um over the cut straps. The stage now rebuilds the pin with
every box cut where needed, and then fails if any M5 supply shape is left
below the cut beside a signal pin. Run on the tree's database it cuts 14 VSS
pin boxes and passes. With the pin cut skipped, it stops with
``grt: 29 supply shapes on M5 still stand beside the pins``. The route with
this fix has not been run.

.. list-table::
   :header-rows: 1

   * - detailed route
     - markers after passes 0, 1, 2, 3, ...
     - last
     - time
   * - pins and straps as placed
     - 6,758, 1,142, 941, 134, 78, 48, 45
     - 43 (all M5, south edge)
     - stopped at 49 min
   * - pins cut to 0.168 um
     - 6,751, 1,139, 924, ..., 46
     - 41
     - stopped at 10 passes
   * - strap wires cut, supply pin not
     - 6,847, 1,083, 1,015, 145, 78, 73, 34, 25
     - 24, then 40 after a stubborn pass
     - stopped at 43 min

The router's first passes take 6 to 10 minutes each at eight threads, and its
peak memory was 9.2 GB. The tree stage took 69 s (1.1 GB) and global routing
40 s (1.2 GB).

Run b4: routed clean, GDS and views
-----------------------------------

b4 rebuilt the partition from the RTL of the count RAM clear change and the
ECO's base scan change (synthesis to placement again, placed WNS +20.1 ps),
with the strap cut applied to every box of the supply pins. Made with
``make bank-gds bank-views THREADS=8``. The cut shortened 29 strap ends
(``grt: 29 strap ends cut back to 0.324 um``), and detailed routing came out
clean in 2,132 s at a peak of 13.4 GB::

    [INFO DRT-0199]   Number of violations = 0.
    router violations: 0

The first finish run stopped on fill (``DPL-0050 No fillers found for
RVTN``), because it offered LVT fillers only; every flavour now has its own.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (fast)
   * - clock tree, after repair
     - +11.3 ps
     - +8.9 ps
   * - global route, after repair
     - +7.0 ps
     - +6.1 ps
   * - detailed route, extracted
     - +14.9 ps
     - +6.3 ps

The clock tree reaches 3,890 registers in 209 to 264 ps at the slow corner
(skew 55.4 ps) and 120 to 155 ps at the fast one (35.4 ps), with the worst
clock-pin slew 36.3 ps. Its 351 leaf nets hold at most 16 sinks, which leaves
279 free places on the scan unit's 58 leaves and 175 on the count unit's 50
for the ECO's flops. The final partition has 19,080 cells (2,954 um2). The
GDS holds 112 cells; the three SRAM masters ship no layout and stay empty
cells. Views of the routed partition (LEF and one Liberty a corner, each in
its own session from the extracted SPEF) were written. The whole sign-off
run on this database is recorded in ``ser_bank_signoff.rst``.

Run b5: fanout limited to 32
----------------------------

The whole sign-off run of b4 found 67 pins over the 0.32 ns slew limit, all
on one buffer of ``readout_done`` with 129 loads, which met the limit on
placement estimates. The partition's constraints now limit fanout to 32
(``set_max_fanout``), so placement splits such nets (``RSZ-0035 Found 2
fanout violations``, 156 buffers in 4 nets). b5 rebuilt from the floorplan
with ``make bank-gds bank-views THREADS=8`` and routed clean again in 1,868 s
at 12.3 GB::

    == final, extracted
    setup WNS 16.7 ps, TNS 0.0 ps (slow)
    hold WNS 4.6 ps, TNS 0.0 ps (fast)
    19211 cells, 2955.3 um2 of cells

The tree reaches the 3,890 registers in 214 to 271 ps at the slow corner
(skew 56.9 ps), worst clock-pin slew 34.4 ps, and leaves 286 free leaf places
on the scan unit and 177 on the count unit.

Run b6: a second strap pair over each narrow macro
---------------------------------------------------

The whole sign-off run of b5 missed the VDD drop by 0.0034% at count RAM A
(1.0034% against 1%). Each ``fakeregfile_64x64`` is 8.36 um wide and had one
VDD and VSS strap pair over it, so its current went through the vias of one
strap. The column straps now stand one pair for each 4.18 um of macro width
(``flow/ser_bank/pdn.tcl``), 19 straps a net where there were 16, and the
partition's feed points were generated again from the new grid (418 a net,
``scripts/power_sources.tcl``). b6 rebuilt from the power grid with ``make
bank-gds bank-views THREADS=8``. The route stage took 1,910 s at 10.2 GB and ended
clean::

    == final, extracted
    setup WNS 16.8 ps, TNS 0.0 ps (slow)
    hold WNS 4.7 ps, TNS 0.0 ps (fast)
    19211 cells, 2955.3 um2 of cells

.. list-table::
   :header-rows: 1

   * - figure
     - b5
     - b6
   * - VDD drop (whole run)
     - 1.0034%
     - 0.9657%
   * - VSS drop
     - 0.9199%
     - 0.9023%
   * - setup, extracted
     - +16.7 ps
     - +16.8 ps
   * - hold, extracted
     - +4.6 ps
     - +4.7 ps
   * - router markers
     - 0
     - 0

The drop fell less than the via count rose, so most of it lies in the
macro's own rails, not in the straps. The margin is 0.034%. The clock tree is
as in b5 (213.5 to 269.8 ps, skew 56.3 ps at the slow corner) with 286 free
leaf places on the scan unit and 177 on the count unit.

Not checked or left open
------------------------

The strap cut is made at global routing because the pins and the grid belong
to the floorplan stages. The lasting fix is in the pin placement, which
should keep signal pins off the strap columns, and the cut should then go.

In b3 no detailed route was clean. b4 routed clean, so the strap cut stands
as a workaround until the pins move. The GDS merge has not been seen to fail
on a bad input.

Run b7: b6 rebuilt from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a new machine, ``make bank-views bank-gds THREADS=8`` at commit d8783fa
rebuilt the partition from synthesis in 36 minutes (route stage
1,716 s). Its reports repeat b6's: setup +16.8 ps and hold +4.7 ps at the
fast corner on the routed parasitics, 0 router markers. The whole sign-off
run on it, s14, says SIGNOFF PASS (``runs/ser_bank_signoff.rst``).

Run b9, built from an empty folder on another new machine, repeats b7
(``runs/ser_bank_signoff.rst``). The picture is b9's final database, made
by ``make bank-picture`` (power nets hidden).

.. image:: ser_bank_route.png
