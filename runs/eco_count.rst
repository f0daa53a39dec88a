ECO draft: cell count and bench
===============================

The warp-boundary round-up of the Zither-SER plan (section ECO) was drafted
as an RTL patch, ``eco/ser_bank_threshold.patch``, and synthesized once with
the partition's own script and settings to count its cells while the base
structure can still change (review finding R9). Made with ``make eco-count``
and ``make eco-bench eco-bench-base``.

Count
-----

.. list-table::
   :header-rows: 1

   * -
     - base
     - ECO
     - change
   * - partition cells
     - 16,663
     - 18,137
     - +1,474
   * - ``u_scan``
     - 1,978
     - 3,407
     - +1,429
   * - ``u_ring``
     - 214
     - 249
     - +35
   * - flops
     - 3,888
     - 3,958
     - +70

``make eco-count`` ends with::

    cells added (sum over the types that grew): 1617
    limit for cells added or moved: 300
    ECO COUNT FAIL: 1617 cells added, over the limit by 1317

The draft is five times over the 300 cells that may be added or moved, and
has 70 new flops where five were planned. Synthesizing the scan with one
feature removed at a time put the cost in updating the 12 stored starts of a
scan cycle (about 720 cells: a second input and 12 adders), the window cut
and its select (about 250), padding the running sum (about 190), control
(about 190) and the 12 threshold compares (100 to 130). A variant that pads
only the first qualifying bin of a cycle, with no rescan, still measured
about 1,385. At 12 bins a scan cycle every padding path has to alter all 12
starts, so the planned structure cannot carry the ECO within its limit.
Taking the ECO's datapath into the base revision, disabled, or scanning fewer
bins a cycle are the choices; either changes the base and needs a review
before RTL freeze. This stays open.

The deepest new path grows from 17 to 20 stages (slack 412 to 184 ps at the
slow corner with ideal wires).

Bench
-----

``tests/eco/ser_bank_eco_tb.sv`` drives the patched partition alone.

.. list-table::
   :header-rows: 1

   * - run
     - patched
     - base
   * - round-up to a warp boundary and the cut window's lane mask
     - pass
     - fail
   * - overrun near position 512
     - pass
     - fail
   * - several qualifying bins in one scan cycle
     - pass
     - fail
   * - threshold 0 (off)
     - pass
     - pass
   * - threshold sampled at the round's close
     - pass
     - fail

A scan cycle with q qualifying bins costs q + 3 cycles more, since the count
pipeline has no stall and a rescan drops the four words in flight.

Not done: the netlist-level ECO script, the ECO's sign-off configuration and
its equivalence proof.
