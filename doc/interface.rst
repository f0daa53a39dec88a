Zither-SER interface
====================

This document gives what is seen at the ports and the ring registers of
``zither_ser`` and of its partition ``ser_bank``. It is the reference for the
testbench and the reference model. How the unit works inside is in the
Zither-SER plan.

Conventions
-----------

All ports of the core side are sampled and driven on the rising edge of
``clk``. The ring ports use ``ring_clk``. A transfer on a valid/ready pair
happens at a rising edge at which both are high. Once valid is high, it and the
data stay unchanged until the transfer. A cycle is named by the edge that ends
it: a value "presented in cycle c" is sampled at edge c. Bit fields that pack
several items put item 0 in the least significant bits.

Keys, banks and bins
--------------------

A thread is a 12-bit key ``k`` and an 11-bit pointer. The top maps each key to
a bank and a bin with a bijection::

    bank = k[2:0] ^ k[5:3] ^ k[8:6] ^ k[11:9]
    bin  = k[11:3]

so the key is rebuilt from the pair as ``k = {bin, bank ^ bin[2:0] ^ bin[5:3]
^ bin[8:6]}``. For example, key 0x123 has fields 3, 4, 4 and 0 from bit 0
up, so it goes to bank 3 ^ 4 ^ 4 ^ 0 = 3 and bin 0x24.

Top-level ports
---------------

Intake
~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``intake_valid``
     - in
     - 1
     - a beat of up to eight threads is offered
   * - ``intake_ready``
     - out
     - 1
     - the unit takes the beat at this edge
   * - ``intake_lane_valid``
     - in
     - 8
     - lane i carries a thread
   * - ``intake_key``
     - in
     - 96
     - key of lane i in bits 12i+11:12i
   * - ``intake_ptr``
     - in
     - 88
     - register pointer of lane i in bits 11i+10:11i
   * - ``intake_last``
     - in
     - 1
     - this beat ends the batch; it may carry no thread

A batch is every thread from the first beat after the previous ``intake_last``
beat up to and including the next ``intake_last`` beat. A batch should hold at
most 2,048 threads, since pointers are 11 bits, but the unit does not check
this. Threads of one beat count in lane order, and beats in order.
``intake_ready`` is registered and may fall at any time: when a beat sends
more than two threads to one bank, when a bank's record queue is full, and
while a bank's round is closed (see below).

Descriptors
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``desc_valid``
     - out
     - 1
     - a warp descriptor is offered
   * - ``desc_ready``
     - in
     - 1
     - the scheduler takes it at this edge
   * - ``desc_slot``
     - out
     - 6
     - warp slot whose remap lanes hold the warp's pointers
   * - ``desc_lane_valid``
     - out
     - 32
     - lanes that carry a thread; always lanes 0 to n-1, n from 1 to 32
   * - ``desc_key``
     - out
     - 12
     - key of lane 0
   * - ``desc_key_start``
     - out
     - 32
     - bit i is set where lane i is valid and starts a new key; bit 0 is always set

The scheduler reads the key of every later group from the payload of the
group's first lane, because each thread's hit record stays in its registers
behind the pointer. The descriptor carries only the key of lane 0.

Remap
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``remap_req_valid``
     - in
     - 1
     - a lookup; one can be presented every cycle, and none is refused
   * - ``remap_req_slot``
     - in
     - 6
     - warp slot to look up
   * - ``remap_rsp_valid``
     - out
     - 1
     - high in exactly the sixth cycle after an accepted lookup
   * - ``remap_rsp_ptr``
     - out
     - 352
     - pointer of lane i in bits 11i+10:11i
   * - ``remap_free_valid``
     - in
     - 1
     - the collectors return a warp slot
   * - ``remap_free_slot``
     - in
     - 6
     - the slot returned

A lookup presented in cycle c is answered in cycle c+6. Lanes 4p to 4p+3 come
from bank p. ``remap_rsp_ptr`` holds its last value in cycles where
``remap_rsp_valid`` is low, except in the nine cycles after ``rst_n`` falls.
Lanes whose ``desc_lane_valid`` bit is low return unspecified pointers.

Ring
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - a ring word from the previous unit
   * - ``ring_in_ready``
     - out
     - 1
     - the unit takes it at this ``ring_clk`` edge
   * - ``ring_in_data``
     - in
     - 32
     - the word
   * - ``ring_out_valid``
     - out
     - 1
     - a ring word for the next unit
   * - ``ring_out_ready``
     - in
     - 1
     - the next unit takes it at this ``ring_clk`` edge
   * - ``ring_out_data``
     - out
     - 32
     - the word

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode; holds every handshake output inactive
   * - ``scan_in``
     - in
     - 37
     - chain inputs: 4b+c passes through chain c of bank b, 32 to 35 hold
       only the top's ``clk`` flops, 36 is the ``ring_clk`` chain
   * - ``scan_out``
     - out
     - 37
     - chain outputs, numbered as ``scan_in``

In functional mode ``scan_en`` and ``scan_mode`` are low. While
``scan_mode`` is high only the handshake outputs and ``scan_out`` are
defined.

Rules at the top ports
----------------------

Batches and warps
~~~~~~~~~~~~~~~~~

Each bank collects its threads in rounds. A round of bank p holds the next
records for p in arrival order and closes after its 512th record or at the end
of the batch, whichever comes first. A batch of 2,048 threads that all go to
one bank therefore makes four rounds in that bank.

For each round the bank sorts its records by bin into a list. Bins follow
each other in ascending order, so equal keys fill consecutive list positions.
The order of records inside one bin is free. The list is cut into windows of
32 positions, and each window that holds a record becomes one warp, with
``desc_lane_valid`` giving how many positions hold records. ``desc_key`` is
the key of list position 32w, and ``desc_key_start`` marks every valid lane
whose bin differs from the lane before it, and lane 0.

A bank sends its warps in list order, and all warps of one round before any
of its next round. The order among banks is free. Descriptors of one batch
can come before the last descriptors of the previous batch from other banks.

Example: a batch of 40 threads in bank 0 with 10 threads in bin 3 and 30 in
bin 7 gives two warps. The first has all 32 lanes valid, key_start bits 0 and
10, and the key of bank 0, bin 3 (0x01B). The second has lanes 0 to 7 valid,
key_start bit 0, and the key of bin 7 (0x03F).

Warp slots
~~~~~~~~~~

The unit owns 64 warp slots, free after reset. A bank takes a free slot for
each warp that it starts, and the slot stays allocated until
``remap_free_valid`` returns it. Every bank holds one slot ahead of need, so
``slots_in_use`` reads 8 with the unit idle, from a few cycles after every
reset. With no free slot, readout stops until a slot is returned.

A free is taken only for a slot whose descriptor was transferred in an
earlier cycle since the last core reset and that has not been freed since.
Every other free, such as one of a slot whose descriptor has not been sent
since the last core reset, is ignored and counted in the ring register
``free_ignored``. The collectors must return or drop the slots that they held
before a core reset before they take a descriptor that carries the same slot,
because once that slot has been sent again the unit cannot tell a stale free
from a real one. A slot freed in cycle c can be allocated again from cycle
c+2.

Lookups
~~~~~~~

A lookup of slot s presented in the cycle after the transfer of s's descriptor,
or later, returns the warp's pointers, until s is freed and written again. A
lookup of a slot whose descriptor has not been sent returns unspecified
pointers. A lookup and a free of the same slot in one cycle return the warp's
pointers. Lookups never stall and never wait for anything.

Descriptor flow
~~~~~~~~~~~~~~~

While ``desc_ready`` is low, the unit holds the offered descriptor and at most
three more for each bank, and then stops readout in the banks that wait.

Intake stops
~~~~~~~~~~~~

A bank takes at most two records a cycle. A beat whose threads need more is
split by the unit over several cycles, with ``intake_ready`` low meanwhile. A
bank that has closed a round takes no more records until it has regrouped that
round, so a beat with a thread for that bank waits. The end of a batch closes
every bank's round.

Ring words and registers
------------------------

The ring is a chain of units, each passing on every word it receives. A ring
word has these fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - ``done``
     - set by the station that performed the access
   * - 30
     - ``write``
     - 1 for a write, 0 for a read
   * - 29:23
     - ``unit``
     - hop count: the unit that receives the word with ``unit`` = 0 performs it
   * - 22:19
     - ``station``
     - 0 for the top, 1 to 8 for banks 0 to 7
   * - 18:16
     - ``register``
     - register within the station
   * - 15:0
     - ``data``
     - write data, or the value read

Every unit sends each word on with ``unit`` decreased by one, modulo 128. A
chip of 128 units in a closed ring therefore returns each word to the ring
master with its original ``unit`` field, and a word sent with ``unit`` = n is
performed by the (n+1)th unit after the master. A unit performs a word when it
arrives with ``unit`` = 0, ``done`` = 0 and a ``station`` from 0 to 8. A read
replaces ``data`` with the register's value. A write loads the register from
``data`` and leaves ``data`` unchanged. Either sets ``done``. A register that is
not listed reads as 0 and ignores writes, and the word still gets ``done``. A
word with ``station`` 9 to 15 passes with ``done`` = 0.

Each unit holds at most one ring word at a time: ``ring_in_ready`` stays low
from the transfer of a word on ``ring_in`` until that word has been
transferred on ``ring_out``. A word passes through a unit in about 60 ns (up
to three ``ring_clk`` cycles to cross in, ten ``clk`` cycles around the
stations, up to three ``ring_clk`` cycles to cross out).

Top station (station 0)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - access
     - reset
     - meaning
   * - 0
     - ``id``
     - read
     - 0x5E01
     - unit identifier and revision
   * - 1
     - ``free_ignored``
     - read, write clears
     - 0
     - ignored frees, saturating at 0xFFFF
   * - 2
     - ``slots_in_use``
     - read
     - 0
     - allocated slots, 0 to 64
   * - 3
     - ``batches``
     - read
     - 0
     - batches whose ``intake_last`` beat was taken, wrapping at 16 bits
   * - 4
     - ``scratch``
     - read, write
     - 0
     - no effect on the unit

Bank station (station 1+p)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - access
     - reset
     - meaning
   * - 0
     - ``phase``
     - read
     - 0
     - bits 2:0, the phase of the newest round: 0 count, 1 scan, 2 scatter,
       3 readout, 4 closed, waiting for readout or clear. It reads 0 once the
       next round is open, even while the last round's readout runs.
   * - 1
     - ``rounds``
     - read
     - 0
     - rounds that held records and were regrouped since reset, wrapping at
       16 bits
   * - 2
     - ``threshold``
     - read, write
     - 0
     - reserved for the warp-boundary threshold of the ECO revision; the base
       revision reads 0 and ignores writes
   * - 3
     - ``round_records``
     - read
     - 0
     - records in the last closed round, 0 to 512. A batch end that finds the
       bank's open round empty closes it, which shows phase 4 for one cycle,
       loads 0 here and changes no other register. A bank still regrouping a
       round closed by its 512th record has no open round at the batch end and
       keeps 512.
   * - 4
     - ``count_cycles``
     - read
     - 0
     - cycles from the last closed round's first record to its close
   * - 5
     - ``scan_cycles``
     - read
     - 0
     - cycles of that round's scan, from its close to the start of scatter
   * - 6
     - ``scatter_cycles``
     - read
     - 0
     - cycles of that round's scatter
   * - 7
     - ``readout_cycles``
     - read
     - 0
     - cycles from the end of scatter to the bank's last descriptor

The cycle counts of registers 4 to 7 saturate at 0xFFFF. They are loaded when
the round's readout ends and stay until the next round's readout ends. The
top's record paths have the same latency to every bank, so banks that receive
the same records in the same cycles report the same ``count_cycles``,
``scan_cycles`` and ``scatter_cycles``. A read that passes a station in the
cycle in which the logic updates the register returns either the old or the
new value. A clear of ``free_ignored`` in the cycle of an ignored free leaves
it at 0 or 1.

Bank station in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision changes register 2 of every bank station and the list
layout that it controls. Every other register, port and rule of this
document stays as it is, and the top's ``id`` still reads 0x5E01.

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - access
     - reset
     - meaning
   * - 2
     - ``threshold``
     - read, write
     - 0
     - bits 4:0: the warp-boundary threshold, 0 for off. Bits 15:5 read 0.
       ``rst_n`` clears it, and ``ring_rst_n`` leaves it as it is.

A round is laid out with the value that the register holds when the round
closes. A write that reaches the station during the round's count phase
applies to that round, and one that reaches it in the cycle after the bank
has taken ``rec_close`` applies only to the next round. With 0 the bank
behaves exactly as in the base revision, cycle for cycle.

With a nonzero threshold, bins still follow each other in ascending order,
but a bin that holds at least the threshold's number of records in the
round starts at the next multiple of 32 instead of straight after the bin
before it. Let s be the position where it would start, pad the distance
from s up to the next multiple of 32, n the round's records and u the
records of the bins before it. The padding is granted only when
s + pad + (n - u) <= 512. Otherwise the bin starts at s, and later bins
are still padded where they fit. Padded positions hold no record, so the
window that holds them makes a warp whose ``desc_lane_valid`` covers lanes
0 to (s mod 32) - 1. A bin that already starts on a multiple of 32 is not
moved.

Example: as in section Batches and warps, bank 0 gets 10 threads in bin 3,
but now 20 in bin 7, and the threshold is 16. The base revision gives one warp of 30 lanes with ``desc_key_start``
bits 0 and 10. The ECO revision gives two warps, the first with lanes 0 to
9 valid and key 0x01B, the second with lanes 0 to 19 valid and key 0x03F,
each with ``desc_key_start`` bit 0 alone.

A nonzero threshold lengthens the scan. Against a bank at threshold 0 that
receives the same records in the same cycles, ``scan_cycles`` reads four
cycles more, plus three for each scan cycle other than the last (bins 504 to
511) whose 12 bins hold a qualifying bin, and six for each qualifying bin.
With no qualifying bin it reads 50 against 46, for example.

Resets
------

Both resets are asynchronous to both clocks and active low. Each must be held
low for at least 80 ns with both clocks running; they may overlap in any way.
The minimum covers, for ``rst_n``, two ``clk`` cycles of synchronization, one to
close the ports, three of reset distribution and 46 for the clear of the count
RAMs, and its crossing into ``ring_clk`` (three cycles to synchronize and one to
close the ring ports); for ``ring_rst_n``, three ``ring_clk`` cycles to
synchronize, one to close the ring ports, and three ``clk`` cycles to cross
into the core and flush the ring hop registers. For either reset it also
covers three ``ring_clk`` cycles for the bridge's cleared acknowledge toggle to
reach the ring side.

No port accepts a transfer while the logic behind it is in reset. Every
handshake output (``intake_ready``, ``desc_valid``, ``remap_rsp_valid``,
``ring_in_ready``, ``ring_out_valid``) comes from a flop on its own port's
clock, which the synchronized reset clears, so each closes at a clock edge of
its port and never straight from a reset pin. Every edge given in this section
is the one at which the port's flop changes, and edge 1 is the first after the
fall or after the rise. A port that closes at edge 3 therefore still transfers
at edge 3, and one that opens at the third ``ring_clk`` edge is first seen high
at the fourth. The logic behind a port enters reset only after the port has
closed, and a port opens only after that logic has left reset. A transfer
taken in the cycles between the fall of ``rst_n`` and the port's closing is
discarded with the rest of the unit's work.

``rst_n`` alone
~~~~~~~~~~~~~~~

All core logic is reset: threads and records held, lists, the slot map (every
slot becomes free), the descriptor buffers, the lookup pipeline, the ring
stations' registers and the ring hop registers. The count RAMs are cleared
while the reset is held. Both halves of the ring bridge are reset, so a ring
word inside the unit is lost, and the ring ports close. The remap slices keep
their contents, but no descriptor points at them.

With ``rst_n`` falling and rising between ``clk`` edges, the ports close and
open as follows:

.. list-table::
   :header-rows: 1

   * - port
     - closes (after ``rst_n`` falls)
     - opens (after ``rst_n`` rises)
   * - ``intake_ready``
     - at clk edge 3
     - once every bank has opened its first round, by edge 16 if the reset
       lasted its minimum, else by edge 64. After power-up, when the clear's
       own state is unknown, the first reset may also take until edge 64.
   * - ``desc_valid``
     - at clk edge 3
     - with the first new descriptor
   * - ``remap_rsp_valid``
     - at clk edge 3
     - lookups and frees sampled from edge 7 on are taken, those before are
       ignored and not counted in ``free_ignored``
   * - ``ring_in_ready``
     - at the third ``ring_clk`` edge at most
     - at the third ``ring_clk`` edge after the rise at most, and no earlier
       than the core's edge 7
   * - ``ring_out_valid``
     - at the third ``ring_clk`` edge at most
     - with the next word

The synchronizers can add one cycle of their clock to every figure in silicon.
In simulation the edges above are exact for ``clk``.

``ring_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

Both halves of the ring bridge are reset and the core ring's hop registers are
flushed, so a ring word inside the unit is lost. The station registers keep
their values. Intake, descriptors and lookups go on undisturbed.
``ring_in_ready`` and ``ring_out_valid`` close at the latest at the third
``ring_clk`` edge after the fall, and ``ring_in_ready`` opens at most three
``ring_clk`` edges after the rise.

Shared resources
----------------

Where requests meet on one address or resource, the outcome is this:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two records of one cycle on one count word
     - both counted: one read and one masked write with both fields
   * - two records of one cycle on different words of one count RAM
     - both counted, the second one cycle later
   * - a count read whose word has an update in flight
     - the bypass returns the newest value, so the increment is seen by the next record in the next cycle
   * - two banks on one remap slice
     - cannot happen: the rotation gives each slice one bank a cycle
   * - a lookup of a slot that is being written
     - unspecified pointers, since its descriptor has not been sent
   * - a lookup of a slot freed in the same cycle
     - the warp's pointers
   * - a free and a new allocation in one cycle
     - the freed slot is free from the next cycle, the allocation takes another
   * - the slot pool empty
     - readout waits, descriptors already built go on
   * - a ring read of a register that the logic updates in that cycle
     - the old or the new value
   * - a ring write to ``threshold`` during a scan (ECO revision)
     - the scan uses the value sampled when its round closed
   * - an ignored free and a ring clear of ``free_ignored`` in one cycle
     - the register ends at 0 or 1

Partition ``ser_bank``
----------------------

All ports are on ``clk`` except the tied index. Every output comes from a
flop, and every input other than ``rst_n`` is registered before it reaches
logic of any depth. ``rst_n`` drives the flops' synchronous resets through a
buffer tree, so that every bank and top unit leaves reset in the same cycle,
and it is timed like the other inputs.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``, from the top's reset pipeline
   * - ``bank_index``
     - in
     - 3
     - tied at the top to the bank's number p
   * - ``rec_valid``
     - in
     - 2
     - record slot j carries a record; slot 1 only with slot 0
   * - ``rec_bin``
     - in
     - 18
     - bin of slot j in bits 9j+8:9j
   * - ``rec_ptr``
     - in
     - 22
     - pointer of slot j in bits 11j+10:11j
   * - ``rec_close``
     - in
     - 1
     - the round ends after this cycle's records
   * - ``rec_credit``
     - out
     - 2
     - records that left the bank's input queue this cycle, 0 to 2
   * - ``rec_start``
     - out
     - 1
     - one-cycle pulse: a new round is open
   * - ``slot_grant``
     - in
     - 1
     - one-cycle pulse: ``slot_id`` is given to the bank
   * - ``slot_id``
     - in
     - 6
     - the granted slot
   * - ``slot_taken``
     - out
     - 1
     - one-cycle pulse: the bank started a warp with its slot and can take another
   * - ``wb_valid``
     - out
     - 1
     - a lane pair for the slice that the rotation names
   * - ``wb_slot``
     - out
     - 6
     - the warp's slot
   * - ``wb_ptr``
     - out
     - 22
     - pointers of the pair's lower and upper lane, in bits 10:0 and 21:11
   * - ``wb_desc_valid``
     - out
     - 1
     - one-cycle pulse: a warp's descriptor
   * - ``wb_desc_slot``
     - out
     - 6
     - its slot
   * - ``wb_desc_bin``
     - out
     - 9
     - bin of lane 0
   * - ``wb_desc_lane_valid``
     - out
     - 32
     - as ``desc_lane_valid``
   * - ``wb_desc_key_start``
     - out
     - 32
     - as ``desc_key_start``
   * - ``wb_desc_credit``
     - in
     - 1
     - one-cycle pulse: the top's descriptor buffer for this bank is free again
   * - ``rw_valid``
     - in
     - 1
     - a lane pair to write into this bank's remap slice
   * - ``rw_slot``
     - in
     - 6
     - slot, the slice's word address
   * - ``rw_pair``
     - in
     - 1
     - 0 for lanes 4p and 4p+1, 1 for lanes 4p+2 and 4p+3
   * - ``rw_ptr``
     - in
     - 22
     - the two pointers, lower lane in bits 10:0
   * - ``lk_valid``
     - in
     - 1
     - a lookup of this bank's slice
   * - ``lk_slot``
     - in
     - 6
     - the slot
   * - ``lk_ptr``
     - out
     - 44
     - lanes 4p to 4p+3 of the slot, lane 4p+l in bits 11l+10:11l
   * - ``ring_in_valid``
     - in
     - 1
     - a ring word from the previous station
   * - ``ring_in_data``
     - in
     - 32
     - the word
   * - ``ring_out_valid``
     - out
     - 1
     - the word to the next station, one cycle later
   * - ``ring_out_data``
     - out
     - 32
     - the word, performed if it was this station's
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs; tied low in the RTL and stitched by the scan step

Records
~~~~~~~

The top holds 16 record credits for each bank after reset and spends one for
each record that it sends. The bank returns credits on ``rec_credit`` as its
input queue drains. The top sends records only to a bank whose round is open.
A round opens with a ``rec_start`` pulse, the first one after reset once the
count RAMs are clear, and closes with ``rec_close``, which the top sends after
the round's 512th record or at the end of the batch, in the cycle of the last
record or later. A round closed with no record makes no warp. The bank pulses
``rec_start`` again once its record buffer and count RAMs are free for the
next round.

Slots
~~~~~

The bank holds at most one slot. The top grants a slot to a bank that holds
none, one grant a cycle over all banks, and a bank reports with
``slot_taken`` when it starts a warp with its slot. The bank never starts a
warp without a slot. Slots held by banks count as allocated.

Lane pairs and the rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank and the top keep a 4-bit cycle counter ``t`` that the core reset
sets to 0 in the same cycle everywhere, since the reset pipeline has equal
depth to every bank and top unit. In a cycle with counter value t, bank p's
``wb`` outputs carry the pair for slice q = (p + t[3:1]) mod 8, pair t[0]:
lanes 4q + 2t[0] and 4q + 2t[0] + 1 of the warp. A warp is sent in 16
consecutive cycles from any start, so every slice gets one write a cycle and
no two banks ever meet on one slice. The top's remap crossbar delivers the pair
to bank q's ``rw`` inputs with a fixed delay and ``rw_pair`` = t[0].

The bank pulses ``wb_desc_valid`` no earlier than the cycle after the warp's
last pair, holds one descriptor credit after reset, and sends a descriptor
only with a credit. The top's path from ``wb_desc`` to ``desc_valid`` is at
least as long as its path from ``wb`` to the slice write, so a descriptor never
leaves the unit before its lanes are in the slices.

Lookups inside
~~~~~~~~~~~~~~

``lk_ptr`` shows the lanes of the slot presented on ``lk_slot`` three cycles
earlier and holds its value when ``lk_valid`` was low then. A read of a slot
that ``rw`` writes in the same cycle returns the old lanes.

Ring station
~~~~~~~~~~~~

The station is one register: a word on ``ring_in`` appears on ``ring_out`` in
the next cycle, performed as the top-level rules say where ``unit`` is 0,
``done`` is 0 and ``station`` equals p+1. The bank does not change ``unit``.

Reset
~~~~~

While ``rst_n`` is low the bank clears both count RAMs, one word of each a
cycle, and holds every output other than ``scan_out`` and ``lk_ptr`` at 0.
A clear pass starts when ``rst_n`` falls and again whenever a pass ends while
``rst_n`` is still low. If a whole pass fitted inside the reset, the clear
ends at the rise. Otherwise the pass under way finishes first, which after
power-up can take up to 44 cycles.
After ``rst_n`` rises, it pulses ``rec_start`` once the clear is done, at the
earliest in the cycle after the rise.
