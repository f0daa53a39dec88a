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

Flat timing
-----------

``scripts/flat_timing.tcl`` links both levels' final netlists from their
whole sign-off runs in sta, reads the top's SPEF and the partition's SPEF
once for each of the eight instances, and times one mode at one corner a
session. Port delays count from the mean clock arrival of the top's own
registers, as in sign-off, where the partitions are macros: linked flat,
the partitions' registers would join that mean (883 against 805 ps at the
slow corner on s8). A driver whose output reaches no load has no wire and
is not counted as unannotated; every other unannotated or partly annotated
net fails the check.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - func, slow (setup)
     - func, fast (hold)
     - shift, slow (setup)
     - shift, fast (hold)
   * - s8 (r8)
     - +18.0 ps
     - -49.5 ps
     - +658.4 ps
     - -24.9 ps
   * - s9 (r9)
     - +9.4 ps
     - -51.3 ps, 622 endpoints
     - +669.3 ps
     - -18.8 ps
   * - s13 (r11)
     - -11.9 ps
     - -50.0 ps
     - +669.6 ps
     - +2.9 ps

Flat setup equals sign-off's at the top (+18.0 and +9.4 ps). Flat hold at
the fast corner is 5.7 ps worse than sign-off's on s8 (-49.5 against -43.8
ps), where the partition's view stands in for its netlist, and the same on
s9 (-51.3 ps both). The s9 figures come from the database that the ECO
stage had written after extraction, whose router patches were missing
(runs/zither_ser_route.rst); the wires that carry timing are the same.

On s13 flat timing equals sign-off's at the top in the functional mode
(-11.9 and -50.0 ps). In the shift mode at the fast corner it reads
+2.9 ps where sign-off reads -50.0 ps (``u_intake/work_record[97]_reg/QN``
to ``u_intake/skid_key[84]_reg/SI``); on s9 it was -18.8 against -40.5 ps.
The difference has not been traced: the flat check's shift-mode hold is a
weakness until it is.

The bad case reads the top's SPEF for the partitions as well, which leaves
their nets unannotated: the check fails with 155,762 unannotated nets, as it
must.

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
