Trial patches
=============

Changes to the flow that runs recorded in ``runs/zither_ser_route.rst``
tried and that were not kept, so that those runs can be made again. Each
applies to commit 5d69a96 (``git apply``) and was run on a copy of r14k's
build folder with ``make top-gds TOP_BANK_VIEWS=build/ser_bank/views
TOP_BANK_GDS=build/ser_bank/final.gds THREADS=7`` and the settings named.

.. list-table::
   :header-rows: 1

   * - run
     - patches
     - settings
     - what it changes, and why it was not kept
   * - r15s
     - ``r15s_drv.patch``, ``r15s_mk.patch``
     - ``TOP_DRV_GATE_SLEW_PS=150 TOP_DRV_LEAF_SLEW_PS=60``
     - The design-rule stage's hold search with its slack limit in ps (the
       committed stage gives it in seconds) and the partitions' input
       pins judged under ``TOP_DRV_BLOCK_HOLD_MARGIN_PS``; chains for 1,490
       inputs, whose route did not converge.
   * - r15c
     - ``r15c_drv.patch``, ``r15c_mk.patch``
     - none (``TOP_DRV_SCAN_FROM_PORTS=1`` is the patch's default)
     - The design-rule stage enters each partition chain from its port and
       moves the chain's way out behind its way back, with repeaters on
       the long hops. It has a fault: its walk back from the ``scan_out``
       port passes buffers that also feed functional logic and moves them
       (a changed netlist). Superseded by the placement's
       ``TOP_SCAN_PARTITION_FIRST``.
