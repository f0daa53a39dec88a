ser_bank trial netlist, synthesis to placement
===============================================

The first full-size runs of the partition, from the RTL through global
placement, at 1.25 ns with scan flops, inferred clock gates, 5% derates
(10% on the typical-only SRAM views) and 35 ps setup uncertainty. Clocks are
ideal and parasitics come from placement, so every slack here is an estimate.
Made with ``make bank-place bank-check THREADS=4``.

Sizing decision
---------------

The first synthesis gave 16,200 ASAP7 cells at two records a cycle, against
the 24,000 planned for a partition. Two records a cycle is therefore kept
(``RECORDS_PER_CYCLE`` = 2): one record a cycle would take the batch to about
700 cycles (a round of 256 records took 694 cycles inside the bank in a
smoke run) and move the count further from the plan.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesis cells (LVT / RVT / SLVT)
     - outline (um)
     - start util.
     - placed cells
     - setup WNS
     - TNS
   * - b1
     - first complete RTL
     - 16,606 (26.0 / 66.4 / 7.5%)
     - 63.072 x 118.8
     - 55.1%
     - about 17,160
     - +7.1 ps
     - 0
   * - b2
     - per-side scatter, registered ``bank_index``
     - 16,663 (26.0 / 66.9 / 7.1%)
     - 63.072 x 118.8
     - 55.2%
     - 17,252
     - +15.8 ps
     - 0

By unit at b2 (synthesis): scatter 6,574 is the largest, then intake 2,883,
count 2,290, scan 1,978, readout 1,455, ctrl 886, remap 274 and ring 214.
After placement the SLVT share is 2.6% and LVT 35.9%, since the port and
repair buffers are LVT.

b1: the bank number
-------------------

The worst paths of b1 started at ``bank_index``, which reached the list RAM
address and the ring station's compare through logic::

     7.1  bank_index[2]   g_list_ram[0].u_ram/u_macro/addr_in[3]
    18.1  bank_index[2]   g_list_ram[1].u_ram/u_macro/addr_in[3]
    18.9  bank_index[0]   u_ring/ring_out_data[14]_reg/D

The partition's own rule is that every input is registered before logic, and
a tied input still has to be timed, because sign-off allows no input that is
cut in every mode. The fix was in the RTL: ``bank_index`` is registered at
the pin.

b2: reset fan-out
-----------------

After the change the worst path starts at ``rst_n``, which drives the
synchronous resets of about 3,900 flops and meets the 750 ps input budget::

    setup WNS 15.8 ps
    15.8  rst_n   u_count/g_ram[1].match[1]_reg/D
    32.6  rst_n   u_readout/wb_ptr[17]_reg/D

``rst_n`` stays unregistered on purpose, so that the banks and the top's own
units leave reset in the same cycle. The clock tree will add its skew to this
path, so it is the first to watch at the next stage.

Floorplan check
---------------

``make bank-check`` passed all eight items on b2::

    PASS scan: 4 chains of 972, 972, 972, 972 flops cover all 3888 flops, none ends on a first synchronizer stage
    PASS layers: routing and supply shapes on M1 to M5, max routing layer M5
    PASS straps: 32 M5 straps cross every M6 strap of the top from 1.350 to 114.750 um
    check_floorplan: all 8 checks passed

``make bank-check-bad`` moves the remap slice 5 um off the east edge and
allows M6, and the check then fails on macros, layers and keep-outs.

Not checked here
----------------

Hold (no hold repair yet), the clock tree, routing and everything after it.
The free sites reserved for the ECO shape global placement only: the placer
treats blockages as hard, so they are removed before legalization, and later
stages can still fill them. Spare clock-leaf fanout belongs to the clock tree
stage.

.. image:: ser_bank_place.png
