ECO revision of ser_bank
========================

The ECO revision rounds the list start of a large bin up to the next warp
boundary, so that a nearly full group of equal keys is not split across two
warps. It is a patch on the ``ser_bank`` master (``ser_bank_threshold.patch``)
that touches the scan, the bank's ring station and the wiring between them. The
frozen RTL stays as it is, and make applies the patch to a copy.

Operation
---------

Register 2 of the bank station, ``threshold``, becomes a 5-bit read and write
register that ``rst_n`` clears. The scan keeps its own copy, taken when the
round closes, so a ring write after the close only affects the next round. With
a threshold of 0 the scan runs exactly as in the base revision, cycle for cycle.

With a nonzero threshold, every bin whose count is at least the threshold
qualifies. The qualifying bins of a scan cycle are found as the count words
come out of the count pipeline, and they travel with the prefix sums. Stage 3
first writes the word's starts as in the base revision and then makes one pass
for each qualifying bin, in bin order. A pass takes the bin's current start s
and its padding pad, the distance from s up to the next multiple of 32. It pads
only if pad is at most the room left, where the room starts at 512 less the
round's records and shrinks by every padding granted. This is the plan's test
s + pad + (n - u) <= 512, since s - u is the padding so far. A granted pass moves
the bin and every later bin of the word by pad, rewrites the word, moves the
running sum, and writes s mod 32 as the valid lanes of the window that held s.
Readout is unchanged, because it already takes its lane masks from the window
table.

For example, with threshold 16, bin 3 holding 10 records and bin 7 holding 20,
bin 7 starts at 32 instead of 10. The round then makes two warps, one with
lanes 0 to 9 of bin 3 and one with lanes 0 to 19 of bin 7, where the base
revision makes one warp of 30 lanes.

The count pipeline has no stall input, so a pass cannot hold the words that
are already being read. The scan drops the four words behind a pass and reads
them again, which makes a scan cycle with q qualifying bins take q + 3 cycles
more than in the base revision. The Zither-SER plan, section ECO, counts one
extra cycle only for each qualifying bin after the first. Holding the words
instead would need a stall in ``ser_bank_count``, which this patch leaves
alone, and a hold on the scan's first two stages. Since passes can follow the
last read, the scatter starts with the last write of the scan whenever the
threshold is nonzero, three cycles later than with threshold 0.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco-rtl``
     - copies ``rtl/`` to ``build/eco/rtl`` and applies the patch with no fuzz
   * - ``eco-count``
     - synthesizes the base and the patched partition with the partition's
       synthesis script and settings, writes ``build/eco/cell_diff.rpt``, and
       fails when the patch adds more than 300 cells
   * - ``eco-timing``
     - reports the worst register-to-register setup paths into the scan of both
       netlists at the slow corner, with ideal clocks and no wires
   * - ``eco-bench``
     - runs the testbench ``tests/eco/ser_bank_eco_tb.sv`` on the patched RTL
       in Verilator, and every run must end in BENCH PASS
   * - ``eco-bench-base``
     - runs the round-up, overrun and multiple-bin tests on the base RTL, and
       passes only when each of them ends in BENCH FAIL
   * - ``eco-bench-icarus``
     - runs the testbench on the patched RTL in Icarus Verilog

The testbench drives the partition as the top does, with record credits,
``rec_close``, slot grants, descriptor credits, the remap writes of the
rotation and ring words. It checks every descriptor and every lane pointer
against a model of the padded list, and looks up each warp's lanes in the
bank's own slice. Its tests are chosen with ``+test=``.

.. list-table::
   :header-rows: 1

   * - test
     - case
   * - ``round_up``
     - bins rounded up to a warp boundary, lane masks of the cut windows, and
       a qualifying bin that already starts on a boundary
   * - ``overrun``
     - 500 records at thresholds 20 and 1, where bins that would pass position
       512 stay in place and later bins that fit are padded, one of them with
       a padding equal to the room left
   * - ``multi``
     - up to five qualifying bins in one scan cycle, in both halves and in the
       last scan cycle
   * - ``off``
     - threshold 0 after a nonzero one gives the base layout
   * - ``sampled``
     - a write that reaches the station one cycle after ``rec_close`` is taken
       does not reach the closed round, and a write during a round's count
       phase applies to that round
   * - ``random``
     - eight random rounds back to back, each threshold written while the
       round before it is scanned

Measurements
------------

These figures come from the RTL of this checkout, synthesized without
placement. Units whose RTL the patch does not change still move by a few cells
between the two runs (``u_scatter`` by 10).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - change
   * - cells of the partition
     - 16,663
     - 18,137
     - +1,474
   * - cells of ``u_scan``
     - 1,978
     - 3,407
     - +1,429
   * - cells of ``u_ring``
     - 214
     - 249
     - +35
   * - flops
     - 3,888
     - 3,958
     - +70
   * - worst slack into the scan
     - 412 ps
     - 184 ps
     -
   * - cell stages on that path
     - 17
     - 20
     -

The cell types that grow add up to 1,617 cells, against a limit of 300 cells
added or moved, so the patch as drafted does not fit the ECO. The new flops
are the 5 of ``threshold``, the scan's copy of it (5), the qualifying masks of
stages 1 and 2 and of the passes (36), the room (10), the replay counter (3),
the cut window's lanes (6) and ``window_before`` (5), which the base revision
shares with the first start register. About half of the scan's growth is the
second input of the 120 start registers and the 12 adders that move the starts
in a pass. The worst new path runs from the pass
mask through the choice of the bin, its padding and the room check into those
adders. It meets the clock before placement, but with 20 stages against 17 on
the base revision's worst path into the scan, and with half of its slack. Wires
will take a good part of the 184 ps that remain.

.. list-table::
   :header-rows: 1

   * - testbench
     - patched RTL
     - base RTL
   * - ``round_up``, ``overrun``, ``multi``
     - pass
     - fail
   * - ``off``
     - pass
     - pass
   * - ``sampled``, ``random`` (seeds 1 to 3)
     - pass
     - fail

All eight runs also pass in Icarus Verilog. The ``scan_cycles`` register,
counted from the close to the start of the scatter, reads 71, 128 and 80 in the
last rounds of ``round_up``, ``overrun`` and ``multi``, against 51, 49 and 51
on the base RTL.
