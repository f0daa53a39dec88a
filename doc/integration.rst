Zither-SER integration notes
============================

Zither-SER is one hard macro, ``zither_ser``, for each streaming
multiprocessor, 128 on the chip. It is an L-shaped block on ASAP7 at
800 MHz, routed on M1 to M7, with eight instances of the hardened partition
``ser_bank`` inside and the ray-tracing unit in its notch. The units are
joined by a daisy-chained register ring. How the unit works is in the
Zither-SER plan, and the port rules and ring registers are in the Zither-SER
interface document. The design is not signed off, and its open items are
listed at the end.

Outline
-------

We draw the unit with its far long edge at y = 0 and its short end at the
top. The outline is the polygon (0, 0), (416.88, 0), (416.88, 151.2),
(76.896, 151.2), (76.896, 534.6), (0, 534.6) in um, which encloses
92,514 um2 in a box of 416.88 x 534.6 um. The notch lies above and to the
right of the inner corner at (76.896, 151.2). The database's die is the L
itself, and OpenROAD puts an obstruction on every layer over the notch. The
outline has stood since run r3 and follows from the partition's size in
``flow/zither_ser/outline.tcl``.

The long arm holds banks 3 to 7 from west to east, and the short arm holds
banks 2, 1 and 0, with bank 0 at the short end. Every partition is
63.072 x 118.8 um and stands unrotated. The channels between partitions are
4.32 um wide in the long arm and 5.4 um in the short arm, with no cells in
them (run r7, ``make top-check``).

Ports
-----

The unit has 794 signal pins. Each budget below is the part of the cycle
that the chip takes outside the unit, as input or output delay, counted from
the mean clock arrival at the unit's port registers. The unit's side was
timed with a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every
output. Every port with a budget under 700 ps is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - budget outside
     - edge, layer and place (um)
   * - intake
     - ``intake_valid``, ``intake_lane_valid``, ``intake_key``,
       ``intake_ptr``, ``intake_last`` in, ``intake_ready`` out
     - 195
     - 560 ps
     - Handshake, lane valids and lanes 0 to 3 on the long arm's notch edge
       (y = 151.2, M5, x = 78 to 127). Lanes 4 to 7 on the short arm's
       notch edge (x = 76.9, M4, y = 152 to 196). Pin pitch 0.48.
   * - descriptors
     - ``desc_valid``, ``desc_slot``, ``desc_lane_valid``, ``desc_key``,
       ``desc_key_start`` out, ``desc_ready`` in
     - 84
     - 625 ps
     - far long edge (y = 0, M5), x = 79 to 113, under the west half of
       bank 3
   * - remap
     - ``remap_req_valid``, ``remap_req_slot``, ``remap_free_valid``,
       ``remap_free_slot`` in, ``remap_rsp_valid``, ``remap_rsp_ptr`` out
     - 367
     - 680 ps, in and out
     - Far long edge (y = 0, M5). Requests, frees, ``remap_rsp_valid`` and
       the answer lanes of banks 0 to 2 at x = 1 to 76. Lanes 4p to 4p+3 of
       banks 3 to 7 under bank p.
   * - ring
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready`` in,
       ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data`` out
     - 68
     - 4 ns of the 10 ns ``ring_clk`` period
     - short end (y = 534.6, M5), x = 1 to 35
   * - clocks and resets
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 4
     - resets 1.25 ns from the pin to their synchronizers
     - short end, x = 35.7 to 37.2
   * - test
     - ``scan_en``, ``scan_mode``, ``scan_in[36:0]``, ``scan_out[36:0]``
     - 76
     - 4 ns in shift, 100 ps in the functional mode
     - short end, x = 37.7 to 75.7

The places were read from the pin stage of run r12. In the functional mode
``scan_en`` and ``scan_mode`` are held low. While ``scan_mode`` is high the
handshake outputs stay inactive, so the unit takes and offers nothing. The
scan chains are 36 on ``clk`` and one (``scan_in[36]``) on ``ring_clk``.
Setup on every port path is met, and the port registers arrive within
50.7 ps of the mean clock arrival at the slow corner, 62.5 ps being
allowed (rel_top9 on r14p).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift mode
     - relation
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - core clock of every bank and of the top's logic
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``clk``

Both clocks are timed with 35 ps of setup and 8 ps of hold uncertainty and
a 5% derate for on-chip variation, at the slow, typical and fast corners.
They meet only in the ring bridge and the reset block, through two-flop
synchronizers and a request and acknowledge handshake. Those paths are
bounded to 1.25 ns without clock latency and have no hold check. The chip
therefore needs no phase relation between the two clocks and need not
balance one against the other.

``clk`` enters at the short end, and a designed spine carries it down both
arms to the partitions and the top's own leaves. Port budgets count from the
mean arrival at the port registers, so the chip balances the ``clk`` pin
with the unit's insertion delay, which the Liberty view gives in its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

Resets
------

Both resets are active low and may be asserted at any time, asynchronously
to both clocks. Each must stay low for at least 80 ns while both clocks run,
and the two may overlap in any way. The Zither-SER interface document,
section Resets, derives the 80 ns and gives the port behaviour cycle by
cycle. An edge in the table below is the one at which the port's flop
changes, and edge 1 is the first after the fall or after the rise.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - ports close
     - ports open
   * - ``rst_n``
     - All core logic, the slot map, the ring stations' registers (the ECO
       revision's ``threshold`` too), the ring bridge and the hop registers.
       The count RAMs are cleared while it is low.
     - core ports at ``clk`` edge 3 after the fall, ring ports by the third
       ``ring_clk`` edge
     - Lookups and frees from edge 7. ``intake_ready`` by edge 16 after a
       reset of the minimum length, otherwise by edge 64, which also holds
       for the first reset after power-up. Ring ports within three
       ``ring_clk`` edges, not before edge 7.
   * - ``ring_rst_n``
     - the ring bridge and the hop registers, the station registers keep
       their values
     - ring ports by the third ``ring_clk`` edge after the fall
     - ring ports within three ``ring_clk`` edges after the rise

At power-up both clocks are started, both resets are held low for at least
80 ns, and they are released in either order. Ring writes that set up the
unit go after the release of ``rst_n``, because it clears the station
registers. The synchronizers can add one cycle of their clock to every
figure in silicon. The wire from each reset pin to its first synchronizer
stage is bounded to 1.25 ns at the unit's side.

Ring addressing
---------------

The ring ports of neighbouring units are chained, ``ring_out`` of one unit
to ``ring_in`` of the next, and the last unit returns to the ring master.
Each unit passes on every word with its 7-bit ``unit`` field (bits 29:23)
decreased by one, modulo 128, and performs a word that arrives with
``unit`` = 0, ``done`` = 0 and a station from 0 to 8. A word sent with
``unit`` = n is therefore performed by the (n+1)th unit after the master,
and on a closed ring of 128 units it comes back to the master with its
original ``unit`` field. Station 0 is the top, and station 1+p is bank p.
The other fields are ``done`` (bit 31), ``write`` (30), ``station``
(22:19), ``register`` (18:16) and ``data`` (15:0).

For example, the master writes threshold 16 into bank 5 of the fourth unit
after it with the word 0x41B20010 (write, unit 3, station 6, register 2,
data 16). A word takes about 60 ns through one unit, so a turn of the whole
ring takes about 7.7 us.

Power
-----

The unit has one supply and one ground net, ``VDD`` and ``VSS``, with
their pins on M7, and uses no layer above it. Each net has 39 vertical M7
straps in run r12's grid, 0.544 um wide at a pitch of 10.8 um, centred at x = 3.276 + 10.8k um
for ``VDD`` and x = 2.540 + 10.8k um for ``VSS``. Each strap runs the height
of the arm that it crosses. Below them M6 pairs run east-west every 5.4 um
and join the partitions' M5 straps where they cross.

The IR analysis takes the chip's grid above as straps at 54 um in both
directions, so each M7 strap is fed at each 54 um row inside the L
(y = 27, 81 and so on up to 513 um), 166 points a net. The chip's grid must
land on all 39 straps of each net at least that often. With the 31 feed points of an earlier model, one
strap a 54 um line, the top dropped 8.09% of VDD on run r9's layout.

The unit takes the whole of the specification's 3% per rail, shared as 1%
inside the partition and 2% at the top. The figures assume the nominal
supply at every feed point, so the chip's own drop down to the M7 straps
adds to them.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``ser_bank``
     - 1%
     - 0.9657%
     - 0.9023%
     - s5 on b6
   * - ``zither_ser``
     - 2%
     - 1.96%
     - 1.84%
     - s13ir on r11
   * - together
     - 3%
     - 2.93%
     - 2.75%
     - ``make ir-split`` on s5 and s13ir

The partition's analysis takes each SRAM's power from its Liberty at the
workload's activity, which is above the 3, 4 and 6 mW that the
specification gives. Power of the final netlist on the workload is 46.6 mW for the partition
(run s14) and 379.7 mW for the unit (run s13). All of these rest on the
SRAMs' typical-only views and are estimates.

Views and hand-off
------------------

Each Liberty view is written in its own session with one corner loaded,
because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses. It is written from the mode's SDC
without its ``set_driving_cell``, because the model would otherwise count
the driving cell into every arc. The partition's abstract is written with
its occupied layers bloated, and make then cuts its M5 supply straps into
pieces of one M6 pitch (``scripts/split_power_pins.py``), so that an IR
analysis above draws the partition's current at every crossing as the
layout does.

``make handoff`` writes one folder for each revision and level,
``build/handoff/REVISION/LEVEL/`` (``base`` or ``eco``, ``ser_bank`` or
``zither_ser``):

.. list-table::
   :header-rows: 1

   * - file
     - corners or modes
     - how it is written
   * - GDS
     - one
     - The partition's final GDS. The top's final DEF streamed by KLayout
       with that revision's partition GDS merged in.
   * - LEF abstract
     - one
     - ``write_abstract_lef``. The partition's supply straps are cut at the
       top's M6 pitch. The top's obstructions are kept to M1 to M7 and cut
       out of the notch, but its ``SIZE`` is still the bounding box.
   * - Liberty
     - slow, typical, fast
     - ``write_timing_model`` with one corner loaded, from the functional SDC
       without its driving cell, with propagated clocks and extracted
       parasitics. The top is modelled with that revision's partition views.
   * - netlist
     - one
     - the final netlist without taps and fill
   * - SPEF
     - slow, typical, fast
     - ``extract_parasitics`` in each corner's session. ASAP7 has one set of
       extraction rules, so the three files hold the same RC.
   * - SDC
     - functional, scan shift
     - the committed SDC read on the routed database with extracted
       parasitics and written by ``write_sdc``, so that its port delays name
       their reference register and it needs no other script

The folders at the release commit were built from the partitions of runs
b9 (base) and e12 (ECO) and from the top of run r14p: r14's first route
with the threshold swap of ``flow/zither_ser/vt.tcl``, the design-rule
stage of ``flow/zither_ser/drv.tcl``, which buffers ``ring_clk``'s root
wire, takes pads off the clock taps that arrive late, mends signal slew
and capacitance, adds hold-cell chains, keeps the wires off the notch's
edge and routes every net again in its first route's guides, and the swap
stage of ``flow/zither_ser/swap.tcl``, which changes threshold flavours
only and holds the partitions' input pins to a 10 ps hold margin for the
optimism of their timing views, without the repair stage. ``make handoff-check`` lists all 44 files.

The partition's views come from run b9 (a rebuild of b7 and b8 from an
empty folder, with their figures), whose sign-off run s18 and release run
rel_bank say SIGNOFF PASS. The top's release run on r14p, rel_top9, is
SIGNOFF FAIL, so the top is not signed off; its figures are below. Flat
timing of both levels' netlists passes on r14p (hold +0.3 ps at the fast
corner); the partition's timing view reads hold at its input pins up to
9.0 ps more optimistically than flat timing did on r14k, so a chip
integrator timing the unit by its views should keep that margin there.

The three SRAM masters ship no layout, so they are empty cells in the GDS,
and every timing view rests on their typical-only Liberty. How the notch
of the L appears to the chip's placer in the abstract has not been
checked.

ECO revision
------------

The ECO revision changes only the ``ser_bank`` master, so all eight banks
carry it. Register 2 of each bank station, ``threshold``, becomes a 5-bit
read and write register (bits 4:0) that ``rst_n`` clears and
``ring_rst_n`` leaves alone. At 0 the bank works exactly as in the base
revision. With a nonzero threshold, every bin whose count in the round is at
least the threshold has its list start rounded up to the next multiple of
32, unless the padding would push the round's list past position 512. A
nearly full group of equal keys then fills a warp of its own instead of
splitting across two, at the cost of more warps, and so more warp slots,
for the same batch. Every round with a nonzero threshold scans four cycles
longer, plus three cycles for each scan word other than the last (bins 504
to 511) that holds a qualifying bin and six for each qualifying bin.

The threshold is programmed by a ring write to register 2 of stations 1 to
8 of the unit, with the value in data bits 4:0. The bank samples it when a
round closes, so a write counts from the next round that closes after it.
The base revision reads 0 and ignores the write, and the top's ``id``
register reads 0x5E01 in both, so software tells the revisions apart by
writing a nonzero threshold and reading it back.

The revision must keep the base's macros, pins and clock tree, so the chip
places and connects both revisions in the same way. The netlist ECO is
placed, routed, finished and given its views on a copy of the routed base
partition (run e12): 1,304 cells added and 3 moved against the limit of
300, equivalent to the patched RTL in sign-off's own check, setup +22.3 ps
and hold +3.7 ps. Its release run rel_eco_bank fails only on that cell
limit and on the record that follows from it. The ECO top is the base
top's layout with the ECO partition's abstract and GDS (``make eco-top``);
its release run rel_eco_top7 (on r14p) fails with the base top's misses
and the ECO partition's unsigned run.

Open items
----------

The figures in this section and above are of release 1.0's hand-off (the
RTL before commit ea48e39). The present RTL's builds (base partition b11
with sign-off run s20, base top r17 with st2, ECO partition e14 with se16,
ECO top with sz4) have not been handed off; their figures and open items
are in the README and in ``signoff/pending``, which holds r17's figures. At release 1.0 the
items stood as follows.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - ``zither_ser:clocks``
     - Clock pin slew 449.9 ps at the typical corner (60 allowed, 136 of
       4,438 pins, worst on the ring bridge's long leaves behind an
       ``ICGx1``). The port registers pass: 50.7 ps from their mean at the
       slow corner. Setup (+28.4 ps) and hold (+2.3 ps fast, +3.1 ps slow)
       are met in both modes.
     - rel_top9 on r14p
   * - ``zither_ser:electrical``
     - 7 pins over the 0.32 ns slew limit at the slow corner: 3 clock pins
       of the ring bridge (worst 0.460 ns) and 4 on ``scan_en``'s tree;
       capacitance met.
     - rel_top9 on r14p
   * - ``zither_ser:equiv``
     - 32 partition ``scan_in`` pins driven by the top's chain flops rather
       than by the ports as in the synthesized netlist; with the pins
       joined to their ports equiv and rtl pass, and the placement's
       option ``TOP_SCAN_PARTITION_FIRST`` stitches them so (not yet
       routed)
     - r9, still so in rel_top9; eqdiag, eqpf
   * - ``zither_ser:rtl``
     - the same 32 pins, and with them the next states of 6 intake
       registers undecided
     - rel_top9 on r14p
   * - ``zither_ser:record``
     - no signed-off figures to record yet
     -
   * - ``ser_bank-eco:goals:eco_cells``
     - 1,307 cells added or moved against 300 (1,304 added, 3 moved)
     - se12 and rel_eco_bank on e12
   * - ``zither_ser-eco:*``
     - the base top's misses above, and the ECO partition's run, which is
       not signed off
     - rel_eco_top7 on r14p
