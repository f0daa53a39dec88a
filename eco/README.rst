ECO revision of ser_bank
========================

The ECO revision rounds the list start of a large bin up to the next warp
boundary, so that a nearly full group of equal keys is not split across two
warps. It is a patch on the ``ser_bank`` master (``ser_bank_threshold.patch``)
that touches the scan, the ring station, the count pipeline's write mask, the
scatter's place stage and the wiring between them. The frozen RTL stays as it
is, and make applies the patch to a copy.

Operation
---------

Register 2 of the bank station, ``threshold``, becomes a 5-bit read and write
register that ``rst_n`` clears. The scan keeps its own copy, taken when the
round closes, so a ring write after the close only affects the next round.
With a threshold of 0 the scan runs exactly as in the base revision, cycle for
cycle.

With a nonzero threshold, every bin whose count is at least the threshold
qualifies. The twelve compares sit on the count word as it arrives, and only
their mask goes on with the word into stage 1. A word with a qualifying bin
stays in stage 1, which the base revision already loads only with a scan word,
and the two reads behind it are dropped and read again when the hold ends.
Stage 3 first computes the word with the running base as usual. Then, for each
qualifying bin in bin order, it takes these steps:

.. list-table::
   :header-rows: 1

   * - step
     - what happens
   * - probe
     - the last computed starts are written (fields from the previous padded
       bin on), the word is read again, and the bin is named to the scatter's
       place stage, slot 0
   * - wait, arrive
     - the reread word passes the count pipeline's bypass, which returns the
       whole word just written
   * - check
     - the bin's start s comes back from the place stage, and the padding is
       granted if the list, padding included, still ends at or before position
       512. A granted padding fills the windows up to s and gives window
       s div 32 the lanes s mod 32
   * - update
     - the running base rises by the granted padding
   * - compute
     - the same start adders compute the word with the new base

After the last qualifying bin the word is accepted and its remaining fields
are written. The scatter is idle during the scan, since it arms only after
the scan has ended, so the probe can use its place stage. The list length
register starts at the round's record count and grows by every granted
padding, which is the plan's test s + pad + (n - u) <= 512.

For example, with threshold 16, bin 3 holding 10 records and bin 7 holding 20,
bin 7 starts at 32 instead of 10. The round then makes two warps, one with
lanes 0 to 9 of bin 3 and one with lanes 0 to 19 of bin 7, where the base
revision makes one warp of 30 lanes.

A held word costs three cycles, or none if it is the last (bins 504 to 511),
and each of its qualifying bins costs six more. With padding on, the scan ends
with its last write, so a round whose threshold is nonzero scans four cycles
longer even without a qualifying bin.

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
     - runs the round-up, overrun, multiple-bin and scan-cost tests on the
       base RTL, and passes only when each of them ends in BENCH FAIL
   * - ``eco-bench-icarus``
     - runs the testbench on the patched RTL in Icarus Verilog
   * - ``eco-tb``
     - copies the top's testbench to ``build/eco/tb`` and applies
       ``eco/zither_ser_tb.patch``, which expects register 2 to keep the
       threshold that is written to it
   * - ``eco-patch``
     - compares the routed base partition with the patched synthesized
       netlist point by point, proves the edited netlist equal to the
       patched one at every compare point, and writes the edits
       (``build/eco/bank/patch.tcl``)
   * - ``eco-patch-bad``
     - builds the same patch with one round of patch and proof, so that it
       rests on random values alone, and passes only when the proof rejects it
   * - ``eco-bank``
     - applies the edits to a copy of the routed base partition, places,
       clocks, stitches, repairs and routes the new logic, and writes the
       final database, netlists, SPEF and GDS into ``build/eco/bank``
   * - ``eco-bank-views``
     - writes the ECO partition's abstract and its three timing models into
       ``build/eco/bank/views``, one corner a session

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
   * - ``scan_cost``
     - the review round at thresholds 0, 31, 16 and 3, printing the
       ``scan_cycles`` register of each
   * - ``random``
     - eight random rounds back to back, each threshold written while the
       round before it is scanned

Netlist ECO stage
-----------------

The ECO revision of the partition is built from a copy of the routed base
partition, never by routing the patched RTL from scratch. ``ECO_BASE`` names
the base's build folder (``build/ser_bank`` by default). Its files are hashed
into the stage's stamps but are not make prerequisites, so that the ECO
targets never rebuild the base. The stage adds the changed logic as cells,
hangs the new registers on existing clock leaves, joins them to the scan
chains and routes only the touched nets, as described in the run record
"ser_bank ECO: the netlist patch on the routed partition". Everything it
writes is under ``build/eco/bank``, in the base's file names
(``final.odb``, ``final.v``, ``final_fill.v``, ``final.spef``,
``final.gds`` and ``views/``). The sign-off configurations of the ECO
revision are ``signoff/ser_bank-eco.toml`` and ``signoff/zither_ser-eco.toml``.

Measurements
------------

These figures come from the RTL of this checkout, synthesized without
placement. The patch does not fit the limit of 300 cells added or moved. The
structures tried and the cost of each part are in the run record "ECO
structure and the base scan: cell counts".

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - change
   * - cells of the partition
     - 16,660
     - 17,216
     - +556
   * - cells added, summed over the types that grew
     -
     -
     - 638
   * - cells of ``u_scan``
     - 1,969
     - 2,500
     - +531
   * - cells of ``u_ring``
     - 214
     - 249
     - +35
   * - flops
     - 3,888
     - 3,951
     - +63
   * - worst slack into the scan
     - 447.6 ps
     - 389.7 ps
     -
   * - cell stages on that path
     - 16
     - 15
     -
