Reset, scan and coverage checks
===============================

Besides sign-off, the project runs two simulations of its own: a four-state
reset simulation of the whole unit in Icarus, and a scan shift simulation of
the placed netlists through every chain. Sign-off's coverage check was also
run at both levels and added to CI.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - run time
   * - ``make reset-check``
     - pass, ``intake_ready`` opens at edge 36 after the release
     - 2 s
   * - ``make reset-check-bad``
     - both spoiled copies rejected
     - 3 s
   * - ``make scan-sim-bank``
     - pass, 4 chains
     - 43 s
   * - ``make scan-sim-bank-bad``
     - both spoiled databases rejected
     - 47 s
   * - ``make scan-sim-top``
     - pass, 37 chains
     - 11 min 42 s
   * - ``make scan-sim-top`` (r9 final)
     - pass, 37 chains (on r8's final: chain 36 failed, behind the unclocked
       clone)
     - 9 min 49 s
   * - ``make flat-timing`` (s9)
     - fail: hold misses at the fast corner in both modes
     - about 10 min
   * - ``make scan-sim-top`` (r11 final)
     - pass, 37 chains
     - 12 min 53 s
   * - ``make flat-timing`` (s13)
     - fail: setup -11.9 ps in the functional mode, hold -50.0 ps at the
       fast corner; the shift mode passes both
     - about 10 min
   * - ``make ir-split`` (s5, s13ir)
     - pass: VDD 0.9657% + 1.9603% = 2.93%, VSS 0.9023% + 1.8444% =
       2.75%; on s13's own report it fails, as it must, on the pending
       item that it cannot read
     - 1 s
   * - ``make flat-timing-bad`` (s13)
     - the partitions' missing parasitics rejected (155,762 nets)
     - about 2 min
   * - ``make flat-timing-bad``
     - the partitions' missing parasitics rejected (155,762 nets)
     - about 2 min
   * - ``make ir-split`` (s5, s9)
     - fail: the top drops 21.2% of VDD against its 2% share
     - 1 s
   * - ``signoff run signoff/ser_bank.toml --only coverage``
     - pass, 100% of lines, 99.7% of branches
     - 31 s
   * - ``signoff run signoff/zither_ser.toml --only coverage``
     - pass, 100% of lines, 99.8% of branches
     - 29 s

Four-state reset
----------------

The bench (``reset_check_tb``) holds both resets low from time zero for their
minimum length of 80 ns with both clocks running, and releases them off the
clock edges. Every register and every macro word starts unknown, which is
Icarus' default. From the fourth edge of each port's clock on, every
single-bit output of the top must be 0 or 1 (``intake_ready``,
``desc_valid``, ``remap_rsp_valid``, ``ring_in_ready`` and
``ring_out_valid``), and so must the descriptor fields and ``ring_out_data``
whenever they are valid. After the release ``intake_ready`` must open by edge
64, the ring must read the top's ``id`` and every bank's ``phase``, and a beat
of eight threads, one for each bank, must come back as eight one-lane warps
whose lookups give the pointers. The window is 600 ``clk`` edges after the
release.

The first run failed. ``intake_ready`` opened, but no descriptor ever came
out::

    intake_ready opened at clk edge 11 after the release
    RESET CHECK FAIL at 1229.375 ns: 0 of 8 descriptors came out
    RESET CHECK FAIL: 1 failures

The count RAM clear was started only by the fall of ``rst_n``, seen through
``rst_n_last``. A reset held from power-up has no fall, so ``rst_n_last`` and
the clear address stayed unknown. The thermometer that tracks progress filled
anyway, so the bank opened its round, but every clear write went to an
unknown address and the counts of the first round were unknown. In silicon
the clear writes every reset cycle from whatever address it holds, so a
power-up reset of the minimum length covers every word there. Only the
four-state simulation was blind.

We now restart a pass whenever one ends while ``rst_n`` is still low, as well
as at the fall. That term needs no edge, so after power-up the first full
thermometer starts a pass at word 0 with a known address. The restarts would
leave a pass under way at every release, so the clear is cut short at the
release when a pass began and ended inside the reset. A reset shorter than a
pass still finishes its pass after the release. The change adds two flops to
each bank.

.. list-table::
   :header-rows: 1

   * - figure
     - edge start only
     - restart by level
   * - ``make reset-check``
     - fail, no descriptor
     - pass
   * - ``intake_ready`` after a power-up reset of 80 ns (four-state)
     - edge 11, counts unknown
     - edge 36
   * - ``FIGURE batch_cycles``
     - 589
     - 589
   * - mutants of ``ser_bank``, all / control
     - 28 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - mutants of ``zither_ser``, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - partition placement: flops, setup WNS with ideal clocks
     - 3,888, +15.8 ps
     - 3,890, -8.0 ps

The testbench passes every run at both levels after the change. Every reset
of the minimum length during operation still opens ``intake_ready`` by edge
16 (the ``reset_min`` and ``reset_sweep`` runs). After power-up the clear's
own state is unknown, so the first pass that counts starts only when the
thermometer has filled, and ``intake_ready`` opens at edge 36.

The new restart term drew a surviving mutant in ``ser_bank`` (number 7, the
restart stuck at 0). The testbench cannot see it, because Verilator starts
from random known values and every reset there is long enough. The four-state
check rejects it with the same failure as the old RTL.

The partition was placed again with the change. The floorplan check passes,
but setup at placement went from +15.8 to -8.0 ps::

    setup WNS -8.0 ps
    setup TNS -22.2 ps
     -8.0  rst_n                                        u_ctrl/scatter_cycles[15]_reg/D
     -7.4  rst_n                                        u_ctrl/scatter_cycles[0]_reg/D

Both runs are limited by ``rst_n``, which arrives 750 ps into the cycle and
fans out through four buffers. The failing endpoints are in ``ser_bank_ctrl``,
not in the clear, so the loss is likely the placement of the reset buffer
tree rather than the new logic. This was not followed further.

``make reset-check-bad`` runs the check on two spoiled copies of the RTL and
passes only when both fail with the message named on the patch's first line.
One starts the clear by the edge alone (``reset_bad_clear_edge.patch``), the
other drops the reset of the descriptor buffers' ``held_valid``
(``reset_bad_desc_held.patch``)::

    RESET CHECK FAIL at 1229.375 ns: 0 of 8 descriptors came out
    reset-check-bad: clear_edge rejected
    RESET CHECK FAIL at 89.375 ns: desc_valid is x at clk edge 72
    reset-check-bad: desc_held rejected

Scan shift
----------

``scripts/scan_trace.tcl`` reads the placed database, writes its netlist
without the physical-only cells, and traces every chain from ``scan_in[k]``.
From each net it follows buffers and inverters to the one chain end that the
net reaches: a scan flop's SI, a partition's ``scan_in`` pin or the chain's
own ``scan_out[k]``. It counts the flops and the inversions (one for every
SDFH, whose only output is QN). A net with no chain end or with more than one,
a flop reached twice, a chain that ends on another output, and a scan flop or
partition chain on no chain all fail. At the top, each ``ser_bank`` instance
counts with the trace of the partition's own database.

The bench (``scan_shift_tb``) then runs the netlist in Icarus with the kit's
cell models and the project's macro models, with ``scan_en`` and
``scan_mode`` high. Every chain gets its own pseudo-random sequence, and each
``scan_out[k]`` must give back 256 bits of it, delayed by exactly the traced
length and inverted when the count of inversions is odd. The kit has models
for RVT cells only, so ``scripts/scan_cells.sh`` makes run-time copies under
``build/checks/cells`` for the LVT and SLVT names. The copies also give every
flop output a delay of 1 ps. Without it, in a netlist without delays, a flop
behind a clock gate takes the value that its neighbour on the ungated clock
has just launched.

.. list-table::
   :header-rows: 1

   * - database
     - chains
     - scan flops
     - simulation
   * - partition, before the reset fix
     - 4 of 972
     - 3,888, all on chains
     - 1,229 cycles in 43 s
   * - partition, after the reset fix
     - 973, 973 (inverting), 972, 972
     - 3,890, all on chains
     - 1,230 cycles in 40 s
   * - top, trial placement on the partition before the fix
     - 32 through the banks (972 each), ``clk`` chains of 1,085, 1,085 and 1,085 (inverting) and 1,084, a ``ring_clk`` chain of 76
     - 4,415 of the top's own, all on chains, and all 32 partition chains
     - 1,342 cycles in 11 min 20 s

The traced lengths agree with the scan step's own report of the chains, which
the check does not read.

``make scan-sim-bank-bad`` spoils the middle scan flop by name
(``u_scan/pair_first[24]_reg``) in two copies of the partition's database::

    spoil cut: SI of u_scan/pair_first\[24\]_reg disconnected
    FAIL chain 1: 0 chain ends on net u_scan/_0350_ after 431 flops
    scan-sim-bank-bad: cut rejected
    spoil enable: SE of u_scan/pair_first\[24\]_reg disconnected
    SCAN SHIFT FAIL: 1 of 4 chains
    scan-sim-bank-bad: enable rejected

The trace stops the cut chain. The open SE leaves the chain whole, so only the
simulation sees it. A table with chain lengths one short and one long, and
with one parity inverted, also failed those three chains in the simulation.

Coverage
--------

Sign-off measures line and branch coverage of the RTL over every testbench
run and requires 90% of each. Both levels pass without any exclusion, so none
is listed. The one branch missed at either level is the saturation of the
phase cycle counters in ``ser_bank_ctrl`` (``value == 16'hFFFF``), which
needs a phase of 65,535 cycles.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - run time
   * - ``ser_bank``
     - 702 of 702
     - 316 of 317
     - 31 s
   * - ``zither_ser``
     - 1,139 of 1,139
     - 473 of 474
     - 29 s

Together they take about a minute, so CI runs both, next to the reset check
and, after the partition's placement, the partition's scan simulation.

Top outline
-----------

``make top-check`` holds the placed top to the floorplan targets that
sign-off does not measure. Since RTL freeze the outline is one of them. The
specification's goal on ``die_area_um2`` (222,900 um2) sees only the L's
bounding box, so the check also reads the die area polygon from the database
and compares its vertices in order with the frozen L, which the check lists
itself. A vertex more than one database unit (1 nm) away from its frozen
place fails.

.. list-table::
   :header-rows: 1

   * - vertex, clockwise
     - x (um)
     - y (um)
   * - south-west corner
     - 0
     - 0
   * - north-west corner, at the short end
     - 0
     - 534.6
   * - north-east corner of the short arm
     - 76.896
     - 534.6
   * - inner corner of the notch
     - 76.896
     - 151.2
   * - north-east corner of the long arm
     - 416.88
     - 151.2
   * - south-east corner
     - 416.88
     - 0

The list follows from the partition's 63.072 x 118.8 um. For example, the
notch corner stands 3.024 + 63.072 + 10.8 um from the west edge and
21.6 + 118.8 + 10.8 um from the south edge. The vertices are typed into the
check rather than taken from the floorplan script, so a new partition size or
margin fails the check too.

The spoiled copy of ``make top-check-bad`` now also moves the notch corner
5.4 um north and 5.4 um east, with its two neighbours, so that the copy is
still an L. The target passes only when the check fails on the outline, the
channel to bank 7 and the pin sides::

    FAIL outline: vertex (82.296, 534.600) where (76.896, 534.600) was frozen; vertex (82.296, 156.600) where (76.896, 151.200) was frozen; vertex (416.880, 156.600) where (416.880, 151.200) was frozen
    FAIL channels: u_bank6 to u_bank7 12.32 um
    FAIL pins: desc_valid is on the short_end, not the far_long_edge
    check_top: 3 targets missed
    top-check-bad: the check rejected the spoiled database

.. list-table::
   :header-rows: 1

   * - command
     - database
     - result
   * - ``make top-check``
     - r12 E, placed
     - pass, 6 of 6 targets, the outline as frozen
   * - ``make top-check-bad``
     - a spoiled copy of r12 E, placed
     - rejected on the outline, the channels and the pins

Both ran with the partition's views of its final database and took about a
second each. Make was given ``-o`` on the placed database, because
otherwise it would first bring the partition and the top up to date with
this checkout and overwrite r12 E. The bad case ran on a copy of the placed
database in a scratch folder (``TOP_BAD`` names the folder for the spoiled
copy), so r12 E's own folder was not written.

Flat timing
-----------

``scripts/flat_timing.tcl`` links both levels' final netlists from their
whole sign-off runs in sta, reads the top's SPEF and the partition's SPEF
once for each of the eight instances, and times one mode at one corner a
session: setup and hold at the slow corner, hold at the fast one. Port delays
count from the mean clock arrival of the top's own registers, as in sign-off,
where the partitions are macros. Linked flat, the partitions' registers would
join that mean (883 against 805 ps at the slow corner on s8).

Paths that start and end inside one partition instance form a path group of
their own. The report therefore gives a line for the top's paths and one for
each partition's internal paths, for every check, with the worst slack, the
failing endpoints and the worst path. Paths between a partition and the top
or between two partitions count as the top's.

The check fails on a setup or hold miss, on a net with a load that is left
unannotated or partly annotated, on a clock gate whose output gets no clock
although its clock input has one and the output is not held constant, and on
a group without a path. ``scripts/flat_sections.sh`` then requires the top's
line and every partition's line for each check in each report. A driver
whose output reaches no load has no wire, and is not counted as unannotated.

Shift mode at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On s13 the flat check read +2.9 ps of hold in the shift mode at the fast
corner, where sign-off read -50.0 ps (``u_intake/work_record[97]_reg/QN`` to
``u_intake/skid_key[84]_reg/SI``). The old script gave the same +2.9 ps on
s15. In that run neither register of the path had a clock arrival, and sta's
``report_edges`` on the launching register's clock gate shows why::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 16.50:17.10
      v -> v 15.39:15.94
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 15.54:16.09
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 15.39:15.94

The kit's ICG cells have an unconditional CLK to GCLK arc and two fall arcs
with a ``when``. In the shift mode the SDC holds ``scan_en`` at 1, and the
scan step joined ``scan_en`` to every clock gate's SE, so ``ENA+(!ENA*SE)``
is always true. The timer turns off an unconditional arc whenever another
arc between the same pins has a condition that holds, so only the falling
edge passed each gate and every register behind a clock gate lost its clock.
In the functional mode SE is held at 0, the condition reduces to ENA, and
nothing is turned off. That is why both modes agreed there.

Sign-off times with its own copies of the sequential libraries, which it
keeps in its run folder. They differ from the kit's in one line for each ICG
cell: the ``when`` of the GCLK fall arc is removed (the same in s14 and s15).
The flat script now reads those copies from the top's sign-off run. It also
counts the clock gates that stop the clock without a constant on their
output, so that the same fault makes the check fail instead of improving
its figure.

.. list-table::
   :header-rows: 1

   * - shift mode, fast corner, s15 with s14
     - kit's sequential libraries
     - sign-off's copies
   * - flat hold, worst
     - +2.9 ps
     - -50.0 ps
   * - clock gates passing no clock
     - 754
     - 0
   * - register clock pins without a clock, top
     - 3,877 of 4,438
     - 225 of 4,438
   * - register clock pins without a clock, partitions
     - 19,160 of 31,168
     - 0 of 31,168

The 225 registers that still have no clock sit behind clock gates whose
enable the shift mode ties low through ``scan_mode`` (for example
``u_intake/_9395_``, enabled by ``u_intake/transfer``). The timer holds the
output of such a gate at 0 from its enable and does not look at SE, although
SE passes the clock in silicon. Sign-off's shift-mode timing of s15 leaves
the same 225 registers without a clock, so their shift paths are timed at
neither level.

Results on s15
~~~~~~~~~~~~~~

The flat figures below come from ``make flat-timing`` on the partition's
sign-off run s14 and the top's sign-off run s15 (layout r12 E). The
partition's own figures are its sign-off's on s14, overall and, in
parentheses, for register-to-register paths alone, because its worst setup
paths start at its ports (``rst_n`` and ``scan_en``), which the flat run
drives from the top's registers.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - sign-off s15, top
     - flat, top's paths
     - flat, inside the partitions (worst of eight)
     - partition's sign-off s14
   * - func, slow, setup
     - -11.9 ps, 1 endpoint
     - -11.9 ps, 1 endpoint
     - +135.1 ps
     - +20.2 ps (+135.1 ps)
   * - func, slow, hold
     - -96.3 ps, 158 endpoints
     - -96.3 ps, 158 endpoints
     - +19.4 ps
     - +18.6 ps
   * - func, fast, hold
     - -50.0 ps, 316 endpoints
     - -50.0 ps, 329 endpoints
     - +4.1 ps
     - +4.7 ps
   * - shift, slow, setup
     - +669.6 ps
     - +669.6 ps
     - +8,885.1 ps
     - +5,520.4 ps (+8,885.1 ps)
   * - shift, slow, hold
     - -96.3 ps, 67 endpoints
     - -96.3 ps, 67 endpoints
     - +19.4 ps
     - +18.6 ps
   * - shift, fast, hold
     - -50.0 ps, 178 endpoints
     - -50.0 ps, 191 endpoints
     - +4.1 ps
     - +4.7 ps

At the top the flat worst slack equals sign-off's in every mode and corner.
Every session fails, as expected, on the top's known hold misses. Inside the
partitions the worst hold path is the partition's own worst path
(``u_scan/window_lanes[50]_reg/QN`` to
``u_scatter/g_pairs.g_queue[0].entry[208]_reg/SI`` at the fast corner,
``u_scatter/place_data[0]_reg/QN`` to
``u_scatter/g_pairs.g_queue[1].entry[101]_reg/SI`` at the slow one). It is
worst in ``u_bank0`` and ``u_bank1`` and 1.2 to 1.7 ps better in the other
six. Inside the chip a partition thus keeps +4.1 ps of hold at the fast
corner, 0.6 ps less than its own sign-off, and +19.4 ps at the slow corner,
0.8 ps more. Its clock enters from the top's tree instead of from the port
model of its own sign-off. Setup inside the partitions equals the
partition's own register-to-register figure.

The flat run finds 13 more hold misses at the fast corner than sign-off.
They are paths from a partition's output registers to the top, where
sign-off reads the partition's Liberty view. In the functional mode 14 such
paths miss flat against one in sign-off, the worst by -6.9 ps
(``u_bank0/u_readout/wb_desc_key_start[18]_reg`` to
``u_desc_out/arrive_starts[18]_reg/D``, -4.8 ps in sign-off), and
``u_bank6/u_remap/lk_ptr[17]_reg`` to
``u_remap_lookup/remap_rsp_ptr[281]_reg/D`` reads -1.9 ps flat against
+4.2 ps in sign-off. The partition's view is thus up to 6.1 ps optimistic on
hold at its outputs, which the top's hold repair must allow for.

``make flat-timing`` took 9 min 1 s for the four sessions. The shift-mode
figures of earlier runs (s8 -24.9 ps, s9 -18.8 ps, s13 +2.9 ps) were taken
with the clock stopped at every clock gate and are void. Their functional
figures stand.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - func, slow (setup)
     - func, fast (hold)
     - shift, slow (setup)
   * - s8 (r8)
     - +18.0 ps
     - -49.5 ps
     - +658.4 ps
   * - s9 (r9)
     - +9.4 ps
     - -51.3 ps, 622 endpoints
     - +669.3 ps
   * - s13 (r11)
     - -11.9 ps
     - -50.0 ps
     - +669.6 ps
   * - s15 (r12 E)
     - -11.9 ps
     - -50.0 ps, 329 endpoints
     - +669.6 ps

``make flat-timing-bad`` runs three bad cases and passes only when each
fails for its own reason. The first reads the top's SPEF for the partitions
as well, which leaves 155,762 nets unannotated. The second times the shift
mode at the fast corner with the kit's sequential libraries, which stops the
clock at 754 clock gates. The third hands ``scripts/flat_sections.sh`` a
report without the line of ``u_bank5``. It took 4 min 50 s::

    FLAT TIMING FAIL: func slow setup worst -11.9 ps (top -11.9 ps, inside the partitions 262.1 ps), hold worst -153.8 ps (top -153.8 ps, inside the partitions 21.9 ps), 155762 unannotated nets, 0 clock gates passing no clock
    flat-timing-bad: the check rejected the partitions' missing parasitics
    FLAT TIMING FAIL: shift fast hold worst 2.9 ps (top 2.9 ps, inside the partitions 5.6 ps), 0 unannotated nets, 754 clock gates passing no clock
    flat-timing-bad: the check rejected the clock stopped at the clock gates
    FLAT TIMING FAIL: no hold line for u_bank5 in tests/cases/flat_sections_bad/shift.fast.rpt
    flat-timing-bad: the report check rejected the missing line

The project's checks on r14v
----------------------------

On the release build r14v (the top with its threshold swap, b9's
partition), with the sign-off outputs of rel_bank and rel_top4:

- ``make top-check``: ``check_top: all targets met`` (SLVT 15.4% of 22,078
  cells against at most 35%; layers up to M7).
- ``make scan-sim-top`` on the final databases: ``SCAN SHIFT PASS: 37
  chains``, 4,438 scan flops, all on chains, 32 block chains passed (608 s
  of simulation).
- ``make ir-split``: ``IR SPLIT PASS`` (VSS at the top 1.8653% of 2.0%,
  together 2.7676% of 3.0%).
- ``make flat-timing``: FAIL, on the top's hold misses, which sign-off
  reports too::

    FLAT TIMING FAIL: func slow setup worst 17.3 ps (top 17.3 ps, inside the partitions 135.1 ps), hold worst -125.8 ps (top -125.8 ps, inside the partitions 19.4 ps), 0 unannotated nets, 0 clock gates passing no clock
    FLAT TIMING FAIL: func fast hold worst -78.7 ps (top -78.7 ps, inside the partitions 4.1 ps), 0 unannotated nets, 0 clock gates passing no clock
    FLAT TIMING FAIL: shift slow setup worst 651.6 ps (top 651.6 ps, inside the partitions 8885.1 ps), hold worst -57.9 ps (top -57.9 ps, inside the partitions 19.4 ps), 0 unannotated nets, 0 clock gates passing no clock
    FLAT TIMING FAIL: shift fast hold worst -40.5 ps (top -40.5 ps, inside the partitions 4.1 ps), 0 unannotated nets, 0 clock gates passing no clock

  Flat setup and functional hold equal sign-off's (+17.3, -125.8 and
  -78.7 ps). Shift-mode hold reads 5.9 ps (slow) and 2.0 ps (fast) worse
  flat than in sign-off's run with the partition's views (-52.0 and -38.5
  ps). The flat worst paths start inside a partition and end on a top
  register: ``u_bank5/u_remap/lk_ptr[16]_reg`` to
  ``u_remap_lookup/remap_rsp_ptr[236]_reg/D`` at the slow corner reads
  -57.9 ps flat and -46.1 ps in rel_top4's shift-mode report, and
  ``u_bank3/u_remap/lk_ptr[2]_reg`` to ``remap_rsp_ptr[134]_reg/D`` at the
  fast corner -40.5 ps flat and -35.8 ps there. So the difference is the
  partition's Liberty view, which is optimistic on hold at its outputs by
  11.8 ps (slow) and 4.7 ps (fast) on these paths, more than the 6.1 ps
  seen before; a hold fix at the top must take its figures from flat
  timing. Inside the partitions, hold is +4.1 ps at the fast corner,
  against +4.7 ps for the partition alone.

Not checked
-----------

The scan simulation checks shift only. Capture is left to sign-off's timing
in the shift mode and to the testbench on the netlists. ``ring_clk`` is
driven with ``clk``'s waveform during shift, which the chains allow because
none of them mixes clocks. The top ran on the top's trial placement and on
the partition from before the reset fix. The four-state check runs one
power-up sequence, with ``rst_n`` released 0.43 ns before ``ring_rst_n``.
Resets during traffic are left to the testbench, which starts from random
known values rather than unknown ones. The partition's timing after the fix
was seen only at placement.

The project's checks on r14d
----------------------------

On r14d (the top after its design-rule stage, b9's partition), with the
sign-off outputs of rel_bank and rel_top5:

- ``make top-check TOP_CHECK_DB=build/zither_ser/9_final.odb``:
  ``check_top: all targets met`` (SLVT 12.7% of 28,725 cells of the final
  database against at most 35%; layers up to M7).
- ``make scan-sim-top`` on the final databases: ``SCAN SHIFT PASS: 37
  chains``, 4,438 scan flops, all on chains, 32 block chains passed (934 s
  of simulation). The stage's buffers on scan hops shift as they should.
- ``make ir-split``: ``IR SPLIT PASS`` (VSS at the top 1.8657% of 2.0%,
  together 2.7680% of 3.0%).
- ``make flat-timing``: FAIL, on the top's hold misses::

    FLAT TIMING FAIL: func slow setup worst 10.2 ps (top 10.2 ps, inside the partitions 135.1 ps), hold worst -125.2 ps (top -125.2 ps, inside the partitions 19.4 ps), 0 unannotated nets, 0 clock gates passing no clock
    FLAT TIMING FAIL: func fast hold worst -89.7 ps (top -89.7 ps, inside the partitions 4.1 ps), 0 unannotated nets, 0 clock gates passing no clock
    FLAT TIMING FAIL: shift slow setup worst 648.5 ps (top 648.5 ps, inside the partitions 8885.1 ps), hold worst -53.8 ps (top -53.8 ps, inside the partitions 19.4 ps), 0 unannotated nets, 0 clock gates passing no clock
    FLAT TIMING FAIL: shift fast hold worst -37.9 ps (top -37.9 ps, inside the partitions 4.1 ps), 0 unannotated nets, 0 clock gates passing no clock

  Setup and functional hold equal sign-off's (+10.2, -125.2 and -89.7 ps);
  shift-mode hold reads 2.0 ps (slow) and 2.5 ps (fast) worse flat than in
  rel_top5 (-51.8 and -35.4 ps).

The first ``make scan-sim-top`` and ``make top-check`` of this build were
started without the partition's views and GDS on the command line
(``TOP_BANK_VIEWS``, ``TOP_BANK_GDS``). Since the final database is their
prerequisite, make redid the top's stages from synthesis on the stand-in
views until it was stopped, and redid the finish stage. The stages up to
global route were put back from a copy of the build folder taken before
(the same files, and make then redid nothing up to 8_drv.odb), and the
finish stage was run again with the right settings. Both release runs had
copied their inputs before. The scan simulation above was run afterwards
with the views named, and the floorplan check above again afterwards on a
copy of the final database (``scripts/check_top.tcl`` with ``CHECK_DB``
set), with the same lines.

The project's checks on r14i
----------------------------

On r14i (the top after the design-rule stage with its taps trimmed and 233
hold cells added, b9's partition), with the sign-off outputs of rel_bank
and rel_top6, every make given ``TOP_BANK_VIEWS`` and ``TOP_BANK_GDS``:

- ``make top-check TOP_CHECK_DB=build/zither_ser/9_final.odb``:
  ``check_top: all targets met`` (SLVT 12.6% of 28,948 cells against at
  most 35%; layers up to M7).
- ``make scan-sim-top CHECK_TOP_DB=build/zither_ser/9_final.odb
  CHECK_BANK_DB=build/ser_bank/final.odb``: ``SCAN SHIFT PASS: 37
  chains``, 4,438 scan flops, all on chains, 32 block chains passed (656 s
  of simulation). The hold chains that the stage put on scan inputs shift
  as they should.
- ``make ir-split FLAT_BANK_OUT=build/signoff/rel_bank
  FLAT_TOP_OUT=build/signoff/rel_top6``: ``IR SPLIT PASS`` (VSS at the top
  1.8706% of 2.0%, together 2.7729% of 3.0%).
- ``make flat-timing FLAT_BANK_OUT=build/signoff/rel_bank
  FLAT_TOP_OUT=build/signoff/rel_top6 FLAT_OUT=build/flat_r14i``: FAIL, on
  the top's hold misses::

    FLAT TIMING FAIL: func slow setup worst 24.2 ps (top 24.2 ps, inside the partitions 135.1 ps), hold worst -12.1 ps (top -12.1 ps, inside the partitions 19.4 ps), 0 unannotated nets, 0 clock gates passing no clock
    FLAT TIMING FAIL: func fast hold worst -12.6 ps (top -12.6 ps, inside the partitions 4.1 ps), 0 unannotated nets, 0 clock gates passing no clock
    FLAT TIMING FAIL: shift slow setup worst 649.1 ps (top 649.1 ps, inside the partitions 8885.1 ps), hold worst -12.1 ps (top -12.1 ps, inside the partitions 19.4 ps), 0 unannotated nets, 0 clock gates passing no clock
    FLAT TIMING FAIL: shift fast hold worst -12.6 ps (top -12.6 ps, inside the partitions 4.1 ps), 0 unannotated nets, 0 clock gates passing no clock

  Setup and hold in both modes equal sign-off's (rel_top6: +24.2, -12.1
  and -12.6 ps). The shift-mode gap of rel_top5 (2.0 and 2.5 ps worse
  flat) does not show here: the worst shift paths are now the same
  ``ring_clk`` scan hops as in the functional mode.

The project's checks on r14k
----------------------------

On r14k (the release build: r14i's first route and threshold swap, the
design-rule stage with the notch keep-out, and the swap stage; b9's
partition), with the sign-off outputs of rel_bank and rel_top8, every make
given ``TOP_BANK_VIEWS`` and ``TOP_BANK_GDS``:

- ``make top-check TOP_CHECK_DB=build/zither_ser/9_final.odb``:
  ``check_top: all targets met`` (SLVT 12.6% of 28,948 cells: L 11,138, R
  14,161, SL 3,649; layers up to M7).
- ``make scan-sim-top CHECK_TOP_DB=build/zither_ser/9_final.odb
  CHECK_BANK_DB=build/ser_bank/final.odb``: ``SCAN SHIFT PASS: 37
  chains``, 4,438 scan flops, all on chains, 32 block chains passed (579 s
  of simulation). The swap stage changes no connection, only flavours.
- ``make ir-split FLAT_BANK_OUT=build/signoff/rel_bank
  FLAT_TOP_OUT=build/signoff/rel_top8``: ``IR SPLIT PASS`` (VDD at the top
  1.9317% of 2.0%, together 2.8974% of 3.0%; VSS 1.8703%, together
  2.7726%).
- ``make flat-timing FLAT_BANK_OUT=build/signoff/rel_bank
  FLAT_TOP_OUT=build/signoff/rel_top8 FLAT_OUT=build/flat_r14k``: FAIL, on
  hold at the fast corner::

    FLAT TIMING PASS: func slow setup worst 28.4 ps (top 28.4 ps, inside the partitions 135.1 ps), hold worst 3.1 ps (top 3.1 ps, inside the partitions 19.4 ps)
    FLAT TIMING FAIL: func fast hold worst -0.7 ps (top -0.7 ps, inside the partitions 4.1 ps), 0 unannotated nets, 0 clock gates passing no clock
    FLAT TIMING PASS: shift slow setup worst 644.5 ps (top 644.5 ps, inside the partitions 8885.1 ps), hold worst 3.1 ps (top 3.1 ps, inside the partitions 19.4 ps)
    FLAT TIMING FAIL: shift fast hold worst -0.7 ps (top -0.7 ps, inside the partitions 4.1 ps), 0 unannotated nets, 0 clock gates passing no clock

  Three paths from the top's registers into partition registers miss, by
  0.7, 0.4 and 0.4 ps (``u_intake/bank_rec_ptr[50]_reg`` to
  ``u_bank2/u_intake/in_ptr[6]_reg/D``, ``u_reset/bank_leaf_n[1]_reg`` to
  ``u_bank1/u_intake/ring[35]_reg``, ``u_remap_xbar/bank_rw_ptr[121]_reg``
  to ``u_bank5/u_remap/write_ptr_q[11]_reg``), which sign-off, timing the
  partition by its Liberty view, passes (hold +2.3 ps at the fast corner
  at worst). The swap stage slowed pads of the partitions' clock
  (``clk_bank_1`` to ``_7`` and ``clk_bank_tree``) for paths out of the
  partitions, and its hold search, like the design-rule stage's, skips the
  partitions' input pins, so it did not judge these paths; the view's
  optimism on them is the weakness recorded above (4 to 6 ps, as the
  partition's own hold margin). Setup and hold at the slow corner equal
  sign-off's (+28.4 and +3.1 ps). Not mended: it needs the stage to judge
  the partitions' inputs, or a margin for the view, and a new run of the
  stage and of sign-off.

The project's checks on r14p
----------------------------

On r14p (r14k's stages through the design-rule stage, and the swap stage
of commit 5d69a96, which judges the partitions' input pins; b9's
partition), every make given ``TOP_BANK_VIEWS`` and ``TOP_BANK_GDS``:

- ``make top-check TOP_CHECK_DB=build/zither_ser/9_final.odb``:
  ``check_top: all targets met`` (SLVT 12.6% of 28,948 cells: L 11,137, R
  14,162, SL 3,649; layers up to M7).
- ``make scan-sim-top CHECK_TOP_DB=build/zither_ser/9_final.odb
  CHECK_BANK_DB=build/ser_bank/final.odb``: ``SCAN SHIFT PASS: 37
  chains``, 4,438 scan flops, all on chains, 32 block chains passed (528 s
  of simulation).
- ``make flat-timing FLAT_BANK_OUT=build/signoff/rel_bank
  FLAT_TOP_OUT=build/signoff/r14p_partial FLAT_OUT=build/flat_r14p``:
  PASS in both modes at both corners::

    FLAT TIMING PASS: func slow setup worst 28.4 ps (top 28.4 ps, inside the partitions 135.1 ps), hold worst 3.1 ps (top 3.1 ps, inside the partitions 19.4 ps)
    FLAT TIMING PASS: func fast hold worst 0.3 ps (top 0.3 ps, inside the partitions 4.1 ps)
    FLAT TIMING PASS: shift slow setup worst 644.5 ps (top 644.5 ps, inside the partitions 8885.1 ps), hold worst 3.1 ps (top 3.1 ps, inside the partitions 19.4 ps)
    FLAT TIMING PASS: shift fast hold worst 0.3 ps (top 0.3 ps, inside the partitions 4.1 ps)

  The three paths into partition registers that missed on r14k now hold;
  the fast corner's worst top path has 0.3 ps to spare.

Ring reset lag, SLVT share and the checks of the ECO revision
-------------------------------------------------------------

``make ring-lag-check`` simulates the RTL in Icarus with ``ring_rst_n``
alone held for 100 ns after a held ring word (a clear of ``free_ignored``, or
a ``scratch`` write, each after five ignored frees), and forces the first
stage of ``u_reset.u_sync_ring_core``, which brings the ring side's reset
state into ``clk``, to a copy of its input delayed by nothing, 1.0 ns, 1.1
ns or one ``clk`` cycle. The SDC bounds that crossing only to 1.25 ns. On the
RTL before commit ea48e39 the 1.1 ns and one-cycle cases read
``free_ignored`` 0 where 5 was written back::

    ring lag case: 1.1 ns on the synchronizer input, free_ignored clear: ring reset into clk in 3 edges, free_ignored reads 0, expected 5
    RING LAG CHECK FAIL: 1.1 ns on the synchronizer input, free_ignored clear: free_ignored reads 0 after ring_rst_n, expected 5 (2 failures)

On the RTL of ea48e39 all eight cases pass (``RING LAG CHECK PASS (8 cases,
3347 clk edges)``, 4 s). ``make ring-lag-check-bad`` patches the request
toggle's clear back to the ring side's reset and must fail with that line;
it does. The scratch writes cannot show a repeat on their own, since the
repeated word writes the value that ``scratch`` already holds, so the
``free_ignored`` cases carry the check.

``scripts/check_slvt.tcl`` counts the standard cells of a database by
flavour, physical cells aside; for a top it also counts the partition's
cells once for each instance and judges the whole unit beside the top's own
cells. ``make slvt-check-bad`` gives every cell of the partition that has an
SLVT twin that twin and must be rejected. On builds of the RTL before
ea48e39 made on this machine (commit 49a26e1, in a folder of their own):

- the partition's floorplan database: 7.4% of 16,600 cells passed, and the
  spoiled copy, 100.0% of 16,600, was rejected;
- the final base partition: 2.9% of 19,102 cells (R 12,898, L 5,654, SL 550);
- the final ECO partition: 3.1% of 19,870 cells (R 13,565, L 5,697, SL 608).

``make scan-sim-bank`` on those final databases (make signoff now runs it on
the final partition of each revision, no longer on the placed one): the base
gives ``SCAN SHIFT PASS: 4 chains`` with 3,890 flops (973, 973, 972, 972)
and the ECO partition ``SCAN SHIFT PASS: 4 chains`` with 3,953 flops (978,
997, 1,000, 978), every flop on a chain with as many inversions as flops.
The ECO's 63 new flops thus lengthen three chains, and the simulation shifts
each chain with the length and inversion that its own trace gives. No top
of either revision was built on this machine for these two checks; the flat
timing, IR split and scan shift of the ECO top stand in ``make signoff``
and have not been run.

The project's checks on r16 and e14 (the present RTL)
-----------------------------------------------------

On r16's final database (b11's partition), its ECO top (``make eco-top``,
e14's partition) and e14's final database, every make that reaches the
top given ``TOP_BANK_VIEWS=build/ser_bank/views
TOP_BANK_GDS=build/ser_bank/final.gds``, run at commit 597547d's flow:

- ``make top-check TOP_CHECK_DB=build/zither_ser/9_final.odb``:
  ``check_top: all targets met`` (SLVT 14.6% of 28,750 cells: L 10,668, R
  13,884, SL 4,198; channels at most 5.40 um; 794 pins on their edges;
  layers up to M7). Without ``TOP_CHECK_DB`` it judges the placed top
  (17.6% of 22,417 cells).
- ``make scan-sim-top CHECK_TOP_DB=build/zither_ser/9_final.odb
  CHECK_BANK_DB=build/ser_bank/final.odb``: ``SCAN SHIFT PASS: 37
  chains``, 4,509 scan flops of the top, all on chains, 32 partition
  chains passed (612 s of simulation).
- ``make scan-sim-top CHECK_TOP_DB=build/eco/top/9_final.odb
  CHECK_BANK_DB=build/eco/bank/final.odb CHECK_BUILD=build/checks/eco``:
  ``SCAN SHIFT PASS: 37 chains``, the partitions' chains now those of e14
  (3,975 flops each, 63 more than b11's), 655 s.
- ``make scan-sim-bank CHECK_BANK_DB=build/eco/bank/final.odb
  CHECK_BUILD=build/checks/eco``: ``SCAN SHIFT PASS: 4 chains``, 3,975
  flops.
- ``make slvt-check-top``: the top 14.6% of 28,750 cells, the partition
  3.1% of 19,677, the whole unit with eight partitions 4.9% of 186,166
  (R 120,764, L 56,364, SL 9,038); ECO revision (``SLVT_TOP_DB=
  build/eco/top/9_final.odb SLVT_BANK_DB=build/eco/bank/final.odb``):
  the partition 3.2% of 20,439, the unit 4.9% of 192,262 (R 125,932, L
  56,836, SL 9,494). All under 35%.
- ``make reset-check``: ``RESET CHECK PASS (741 clk edges, 93 ring_clk
  edges)``.
- ``make flat-timing FLAT_BANK_OUT=build/signoff/s19
  FLAT_TOP_OUT=build/signoff/st1``: FAIL at the fast corner in both modes::

    FLAT TIMING PASS: func slow setup worst 23.8 ps (top 23.8 ps, inside the partitions 55.2 ps), hold worst 7.3 ps (top 7.3 ps, inside the partitions 16.8 ps)
    FLAT TIMING FAIL: func fast hold worst -5.8 ps (top -5.8 ps, inside the partitions 5.0 ps), 0 unannotated nets, 0 clock gates passing no clock
    FLAT TIMING PASS: shift slow setup worst 885.4 ps (top 885.4 ps, inside the partitions 8805.2 ps), hold worst 7.3 ps (top 7.3 ps, inside the partitions 16.8 ps)
    FLAT TIMING FAIL: shift fast hold worst -5.8 ps (top -5.8 ps, inside the partitions 5.0 ps), 0 unannotated nets, 0 clock gates passing no clock

  The three misses run from the ring bridge's ``capture_word[27]``,
  ``[20]`` and ``[19]`` registers through two ``BUFx2`` hold buffers of
  the top and the partition's own ``HB4xp67`` and input buffer into
  ``u_bank0/u_remap/write_ptr_q[14]_reg`` (-5.8 ps),
  ``u_bank0/u_readout/grant_slot_q[0]_reg`` (-5.0 ps) and
  ``u_bank0/bank_number[0]_reg`` (-3.2 ps). Sign-off through the
  partition's timing view passes them (its worst hold is +2.9 ps), and the
  swap stage, which left no partition pin under its 10 ps margin, read them
  at 10 ps or more on the same view: flat timing reads them at least 8.7 ps
  worse than sign-off and at least 15.8 ps worse than the swap stage.
- ``make ir-split FLAT_BANK_OUT=build/signoff/s19
  FLAT_TOP_OUT=build/signoff/st1``: ``IR SPLIT FAIL: VSS zither_ser
  2.0190% over its 2.0% share``; VDD 0.9663% + 1.9296% = 2.8959%, VSS
  0.9027% + 2.0190% = 2.9217% of 3%.
- ``make flat-timing FLAT_BANK_OUT=build/signoff/se15
  FLAT_TOP_OUT=build/signoff/sz3 FLAT_OUT=build/flat/eco``: FAIL at the
  fast corner in both modes on the same 3 paths, worse with e14's
  partition: -12.7 ps into ``u_bank0/u_readout/grant_slot_q[0]_reg``,
  -8.6 ps into ``write_ptr_q[14]`` and -1.9 ps into ``bank_number[0]``
  (setup +23.8 ps, hold at the slow corner +7.3 ps, inside the partitions
  +5.1 ps fast); sz3 reads hold +0.5 ps through e14's view.
- ``make ir-split FLAT_BANK_OUT=build/signoff/se15
  FLAT_TOP_OUT=build/signoff/sz3``: ``IR SPLIT FAIL: VSS zither_ser
  2.0097% over its 2.0% share``; VDD 0.9657% + 1.9170% = 2.8827%, VSS
  0.9023% + 2.0097% = 2.9120% of 3%.

Checks on r17 and its ECO top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r17 is r16 with the design-rule stage run again (runs/zither_ser_route.rst);
the partitions are b11 and e14 as before. The checks ran on r17's final
files and on the ECO top built from them (``make eco-tb eco-top``), after
sign-off runs s20, st2, se16 and sz4:

- ``make top-check``: all targets met (SLVT 17.6% of the 22,417 cells of the
  placed top). ``make scan-sim-top`` on both tops: ``SCAN SHIFT PASS: 37
  chains``. ``make slvt-check-top``: 14.6% of the top's 28,764 cells, 4.9%
  of the unit's 186,180 (ECO: 192,276). ``make reset-check``: ``RESET
  CHECK PASS (741 clk edges, 93 ring_clk edges)``.
- ``make flat-timing FLAT_BANK_OUT=build/signoff/s20
  FLAT_TOP_OUT=build/signoff/st2``: setup +22.4 ps and hold at the slow
  corner +5.4 ps pass; hold at the fast corner fails in both modes on 3
  paths into partition inputs, none of them a scan input now::

      u_desc_out/bank_wb_desc_credit[7]_reg -> u_bank7/u_readout/credit_q_reg -2.0
      u_remap_xbar/bank_rw_ptr[113]_reg -> u_bank5/u_remap/write_ptr_q[3]_reg -1.6
      u_reset/bank_leaf_n[7]_reg -> u_bank7/g_count_ram[1].u_ram/u_macro -1.2

  The paths into the scan inputs that failed on r16 (-5.8 ps) pass with the
  design-rule stage's hold cells. These three are partition data inputs,
  which the swap stage holds to 10 ps on the partition's timing view (st2
  reads hold +3.2 ps through the view), and which flat timing reads up to
  about 12 ps worse. ``make flat-timing-bad`` rejects its three bad cases.
- ``make ir-split FLAT_BANK_OUT=build/signoff/s20
  FLAT_TOP_OUT=build/signoff/st2``: ``IR SPLIT FAIL: VSS zither_ser
  2.0156% over its 2.0% share``; VDD 0.9663% + 1.9239% = 2.8902%, VSS
  0.9027% + 2.0156% = 2.9183% of 3%. ``make ir-split-bad`` rejects its case.
- ``make flat-timing FLAT_BANK_OUT=build/signoff/se16
  FLAT_TOP_OUT=build/signoff/sz4 FLAT_OUT=build/flat/eco``: setup +22.4 ps
  and hold at the slow corner +5.4 ps pass; hold at the fast corner fails in
  both modes on 10 endpoints, worst -3.5 ps from
  ``u_remap_xbar/bank_rw_ptr[121]_reg`` into
  ``u_bank5/u_remap/write_ptr_q[11]_reg`` (e14's remap inputs; -2.9 ps into
  ``write_ptr_q[3]``); sz4 reads hold +3.2 ps through e14's view. On r16
  the ECO top's worst was -12.7 ps, on a scan input.
- ``make ir-split FLAT_BANK_OUT=build/signoff/se16
  FLAT_TOP_OUT=build/signoff/sz4``: ``IR SPLIT FAIL: VSS zither_ser
  2.0063% over its 2.0% share``; VDD 0.9657% + 1.9111% = 2.8768%, VSS
  0.9023% + 2.0063% = 2.9086% of 3%.
