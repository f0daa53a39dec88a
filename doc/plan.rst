Zither-SER plan
===============

Zither-SER is the shader execution reordering unit of a streaming
multiprocessor. Ray traversal hands it threads as a 12-bit hit-shader key and
an 11-bit register pointer, and it regroups them so that threads with equal
keys run in consecutive lanes of the same warp. Only pointers move; payloads
stay in the register file. The unit is built on ASAP7 at 800 MHz as a top
level, ``zither_ser``, with eight instances of one hardened partition,
``ser_bank``, placed around an L. This document is the specification of the
design. The ports and ring registers are specified in the Zither-SER interface
document.

Operation
---------

Intake
~~~~~~

The top takes up to eight threads a cycle on the intake port and maps each key
to one of eight banks and one of 512 bins with the bijection of the interface
document. The hash is an XOR fold, so the bank can rebuild a key from its bin
and its own index. The intake crossbar sends each bank up to two records a
cycle (bin and pointer, 20 bits). A beat that has more than two threads for
one bank is split over several cycles.

Each bank works in rounds. The top counts the records that it has sent to each
bank in the current round, and closes the round after the 512th record or at
the end of the batch. A round goes through four phases.

Phase 1, count
~~~~~~~~~~~~~~

Counts are 10-bit fields, six to a 64-bit word, held in two 1R1W count RAMs
(``fakeregfile_64x64`` with a bit mask). The bin's six-bin group q = bin div 6
selects the RAM by its lowest bit, so word i of count RAM A holds bins 12i to
12i+5 and word i of count RAM B holds bins 12i+6 to 12i+11. That is 43 words
in each RAM. Bin 511 is field 1 of word 42 of RAM B.

Each record is written into the record buffer (one ``fakeram_256x64``, two
records a word) and its bin's count is read, incremented and written back
with a masked write. A buffer word holds two records of the same count RAM,
so that the scatter phase can feed each count RAM from its own end of the
buffer: words of RAM A fill the buffer from address 0 up and words of RAM B
from address 255 down. The intake keeps up to four records for each RAM in
holding registers and writes a word as soon as one side holds two, so the
holding registers never stop the input queue. At the close the last word may
hold one record of each RAM, or a single record. Every other word holds two
records, so 512 records always fit in the 256 words, and held records count
toward the 512 of the round as soon as the top has sent them.

Example: records for bins 0, 6, 12 and 18 arrive in that order. Bins 0 and 12
are on RAM A and are written together at address 0, and bins 6 and 18 are on
RAM B and are written together at address 255.

The count pipeline has a read-modify-write hazard, because consecutive threads
often share a bin. A read can be issued before the previous update of the same
word has been written. The bypass compares each read address against every
update still in flight, over a depth that follows from the RAMs' read and write
latency (parameters of ``ser_bank_count``, 1 and 1 for the macro), and returns
the newest word, so each increment is visible to the next record in the
following cycle. Two records of one cycle on the same word are merged into one
read and one masked write. Two records for different words of one count RAM
are split, and the second waits a cycle. The bank's input queue (16 records,
returned to the top as credits) absorbs these waits.

Phase 2, scan
~~~~~~~~~~~~~

Both count RAMs are read one word a cycle each, so a scan cycle covers the
12 consecutive bins 12i to 12i+11, 43 cycles in all. The exclusive prefix sum
of the counts, kept as an absolute running sum, gives each bin its list start,
which is written back in place and then serves as the bin's cursor. The scan
also fills a 16-entry window table with the number of valid lanes in each
32-position window of the list. In the base revision the table reads 32 for
every full window, the remainder for the last one and 0 beyond it. The scan
writes an entry as the running sum leaves its window, so the ECO can cut a
window short by changing one write.

Phase 3, scatter
~~~~~~~~~~~~~~~~

The record buffer is read one word a cycle, starting during the scan in
cycles without a buffer write, into a queue for each count RAM (eight records
each). Words of RAM A are read from the bottom of the buffer and words of RAM
B from the top, and each read goes to the side with fewer records queued or
on their way, so one side's full queue never starves the other. Each side
issues one cursor access a cycle from its own queue. When one of the three
records behind a side's head shares the head's count word, the two are taken
in one access. That partner is found a cycle ahead, so the access still starts
from registers. The two sides issue at most two records a cycle between them,
which is what the list RAMs can write, and the side with more words in the
round has the first claim. The scatter phase then lasts about as long as the
busier side's accesses after pairing. Each record reads and advances its
bin's cursor through the same pipeline and bypass as the count phase, and
writes its pointer and bin at that position of the membership list. The list
is spread over two 256x32 RAMs (``fakeram7_256x32``): position p goes to list
RAM ``^p`` (the XOR of all nine position bits) at address p[8:1]. Positions 2m
and 2m+1 differ only in bit 0, so any aligned pair of positions lies in both
RAMs, and readout reads two positions a cycle. A write queue of 16 entries in
front of each list RAM absorbs cycles in which both records go to one RAM.

Selecting the RAM by parity rather than by bit 0 matters when list starts are
regular. With every key occurring exactly twice, all bins have two records and
every list start is even. With the RAM chosen by bit 0, the first record of
every bin would go to list RAM 0 and the second to RAM 1, and the buffer,
written in arrival order, would send 128 writes in a row to one RAM. With
parity the starts 0, 2, 4, 6 alternate their RAM in the Thue-Morse pattern and
the two RAMs share the work.

Phase 4, readout
~~~~~~~~~~~~~~~~

The list is read two positions a cycle, 32 positions to a warp. For each window
with valid lanes the bank takes a warp slot from the top, sends the warp's
pointers as lane pairs through the remap crossbar into the remap slices, and
then reports the warp's descriptor: slot, lane mask from the window table, the
bin of lane 0, and the lanes at which the bin changes. The order of the pairs
follows the rotation of the interface document, so the bank reads the two
list positions that the cycle's slice and pair need. It keeps the warp's 32
bins until the last pair, and then compares neighbours for the key-start mask.
The count RAMs are cleared in the same phase, so the next round can open as
soon as the scatter has finished with the buffer and the clear is done.

Remap slices and lookups
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank holds a remap slice (a third ``fakeregfile_64x64``): word s holds
lanes 4p to 4p+3 of warp slot s, 44 of its 64 bits. The crossbar needs no
arbitration, because in cycle t bank p sends the pair for slice
(p + floor(t/2)) mod 8, its first pair on even cycles and its second on odd
ones. A warp started in any cycle is written in 16 cycles.

A lookup is answered in six cycles: the port register at the far long edge,
a fan-out register near the banks, the bank's input register, the slice read,
the bank's output register and the answer register at the port.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
   * - 0
     - ``remap_req`` presented at the pin
     - far long edge
   * - 1
     - port register
     - port strip
   * - 2
     - fan-out register, drives ``lk_valid`` and ``lk_slot``
     - channels beside the banks
   * - 3
     - bank input register, slice read address
     - bank
   * - 4
     - slice read data
     - bank
   * - 5
     - bank output register ``lk_ptr``
     - bank
   * - 6
     - ``remap_rsp`` register, drives the pins
     - port strip below the bank

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ser_intake``
     - port registers, hash, beat splitting and the intake crossbar, record credits
   * - ``ser_batch``
     - per-bank record counts, round close, batch end, open flags
   * - ``ser_slot_alloc``
     - 64-bit allocation map, find-first-free, one grant a cycle, frees
   * - ``ser_desc_out``
     - one descriptor buffer for each bank, round-robin choice, the descriptor port
   * - ``ser_remap_xbar``
     - lane pairs from eight banks to eight slices by the rotation
   * - ``ser_remap_lookup``
     - lookup port, fan-out and answer registers
   * - ``ser_ring_bridge``
     - the ring between ``ring_clk`` and ``clk``, the unit counter, the top's station
   * - ``ser_reset``
     - reset synchronizers, port closing and the equal-depth reset pipeline

Bank units
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ser_bank_intake``
     - input queue, pairing by count RAM, record buffer writes
   * - ``ser_bank_count``
     - count pipeline and bypass, cursors, count RAM clear
   * - ``ser_bank_scan``
     - prefix scan and window table
   * - ``ser_bank_scatter``
     - buffer reads, list writes with their queues
   * - ``ser_bank_readout``
     - list reads in rotation order, lane pairs, descriptors, slot use
   * - ``ser_bank_remap``
     - slice writes and lookup reads
   * - ``ser_bank_ring``
     - the bank's ring station and registers
   * - ``ser_bank_ctrl``
     - phase sequencer and cycle counters

Sizing and throughput
---------------------

The sizing parameter is the bank's ``RECORDS_PER_CYCLE``, 2 by default, and 1
if the first synthesis of the partition runs well over its planned 24,000
cells. At 1 the bank counts and scatters one record a cycle.

The first synthesis of the partition (run b1) gave 16,606 cells with
``RECORDS_PER_CYCLE`` = 2, the top of its range, against the 24,000 that we
had estimated, so the parameter stays at 2. The top's own logic came to
16,419 cells at synthesis (run t1) against an estimate of 14,000. These
counts replace the estimates as the planned sizes. Neither design was padded
or cut to move its count towards the estimate.

The throughput workload is a batch of 2,048 threads with evenly spread keys:
each beat of eight threads carries one thread for every bank, and the bins
within a bank are random. ``batch_cycles`` counts from the first intake
transfer of the batch to the transfer of its last descriptor, with
``desc_ready`` held high and the collectors freeing slots as they go. The goal
is at most 600 cycles for every draw. The testbench's workload run measures
640 draws, 32 in which one bank has 150 of its 256 records on one count RAM,
64 in which it has 160, and the bins of two banks that take 603 cycles (run
record "Testbench at the RTL: workload figure and mutants"), each with four
draws of the other banks, and reports the worst. It reads 603, so the goal is
missed (below).

.. list-table::
   :header-rows: 1

   * - part
     - cycles
     - reason
   * - intake
     - 256
     - 2,048 threads at eight a cycle
   * - scan
     - 43
     - 12 bins a cycle
   * - scatter
     - 128
     - 256 records at two a cycle, the list RAMs' write rate
   * - side imbalance
     - about 7
     - the slowest bank's cursor accesses beyond 128 after pairing, about 13
       when one bank has 150 of its 256 records on one count RAM
   * - readout
     - 128
     - eight warps of 16 cycles
   * - total before overhead
     - 562
     -
   * - fixed overhead
     - 17
     - four of intake pipeline, two from the close to the scan, the scan's
       44th cycle, two to the first cursor access, two to the last list write,
       one to the first warp, two of readout pipeline and three to the port
   * - list drain and port order
     - about 6
     - list RAM writes left at the end of the scatter (at most 13) and banks
       that finish together at the descriptor port (at most 7)
   * - total
     - about 585
     -

The tail of the workload, not its mean, sets the margin. A bank's side
imbalance is binomial: about one draw in 18 has a bank with 150 or more of
its 256 records on one count RAM, and about one in 1,600 a bank with 160 or
more. A bank of the second kind needs about 150 cursor accesses and can take
up to about 604 cycles. Each phase starts
from a prefetched pipeline, the slot for the next warp is held by the bank
before it needs it, and the count RAM clear runs during readout.

A long stretch of positions on one list RAM fills its
16-entry write queue and stops both sides, which the budget above does not
count: the first fixed bins of the workload run (one list RAM up to 44 writes
ahead of the other) take 603 cycles with 133 of 256 records on count RAM A.

Scatters that meet 600 on every draw of the workload run were built: side
queues searched whole for the head's partner, the claim given to the side with
more records left, and deeper or shared list write queues. They add 110 to
630 um2 of cells to the partition at synthesis, and the partition's outline is
frozen at 63.072 x 118.8 um, sized for 55% starting utilization, which leaves
about 23 um2 below the 57% that its floorplan check allows (one of them
started at 63.1%). The scatter therefore stays as above, and the throughput
goal stands as a miss at 603 cycles (run record "Testbench at the RTL:
workload figure and mutants").

With keys that each occur exactly twice (key = i mod 1024 for thread i), the
list starts are all even, and the parity selection of the list RAM keeps the
scatter at about 128 cycles. The workload run of the testbench includes that
batch too.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle, routed on M1 to M5, and sized from the first
synthesis for a starting utilization of 55% of the area outside the macros and
their halos. Its six macros stand in two columns with their pins facing the
logic between them. The west column (mirrored, pins east) holds count RAM A,
count RAM B and the record buffer, from north to south. The east column (pins
west) holds list RAM 0, list RAM 1 and the remap slice, with the slice at the
south end. The count pipeline, scan and scatter sit between the count RAMs and
the lists, with free sites and spare clock-leaf fanout left next to the scan
logic and the count RAMs for the ECO.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
   * - count RAM A, B, remap slice (``fakeregfile_64x64``)
     - 8.36 x 28.0
     - 234 each
   * - record buffer (``fakeram_256x64``)
     - 16.72 x 42.0
     - 702
   * - list RAM 0, 1 (``fakeram7_256x32``)
     - 8.36 x 42.0
     - 351 each
   * - total
     -
     - 2,106

The east column is 42 + 42 + 28 = 112 um tall, so the partition is at least
about 118 um tall with halos. The width then follows from the cell area of the
first synthesis. Signal pins are on the south edge on M5, with the ring
entering at the west end and leaving at the east end. Over the macros only M5
is free for signals, so the M5 supply straps are kept sparse there.

Top
~~~

The top is an L around the ray-tracing unit, which holds the notch, routed on
M1 to M7. The long arm runs along the far long edge with five partitions in a
row (banks 3 to 7, west to east). The short arm holds banks 2, 1 and 0 above
the corner, bank 0 at the short end. Every partition stands unrotated, so its
M5 straps run across the top's M6 straps. The corner square holds the hub of
top logic (intake crossbar, remap crossbar, slot pool, descriptor buffers)
beside the inner corner of the notch, where both crossbars turn. A strip along
the far long edge holds the remap and descriptor port registers, with each
bank's 44 answer bits leaving the edge below that bank (banks 0 to 2 below the
hub). Channels between partitions are at most 10 um wide and carry only
repeaters and pipeline registers. Top nets cross the partitions on M6 and M7.

Over a partition only M6 runs east-west, so the traffic along the long arm
(intake records, remap lane pairs, lookups and descriptor bins for five
banks) needs the rows beside the partitions. The strip along the far long
edge is therefore 21.6 um tall, and the strip between the partitions and the
notch is 10.8 um wide. With half those widths the first global route
overflowed by 95,000 (mostly on M6 over banks 3 to 5 and at the inner
corner), and with these widths by 2,171 after two iterations. The L is then
416.9 um by 534.6 um across, 92,514 um2 inside.

The top's cells are kept out of the channels between partitions and out of
the two channels beside the hub: those have no rows, so they hold wires only.
The strip between the long arm and the notch has rows only in a band 2.7 um
deep along the intake pins of lanes 0 to 3, for their port registers. With
rows there the remap crossbar settled in that strip above banks 3 to 5 and
sent its wires west over bank 3, where only M6 runs east-west. The hub's logic
thus stays in the corner square and in the strip along the far long edge.

Intake pins lie on the notch's two edges near its inner corner, descriptors
and remap on the far long edge, and the ring, clocks, resets and scan on the
short end.

Clocking
--------

``clk`` enters at the short end and is carried by a designed spine down the
short arm and along the long arm. It drives each partition's clock pin and the
top's own leaves. Each partition's clock pin is fed earlier by the partition's
internal insertion delay, so that its leaves line up with the top's.

The spine starts with an express trunk of ``BUFx16f`` buffers, one every
140 um and with no load on the way, from the ``clk`` pin along the short end
and down the strip between the short arm's partitions and the notch, to the
middle of the spine just above the inner corner. There it splits into two
binary trees along the spine, one for the top's own leaves and one for the
eight partition pins, and every level of a tree stands at the middle of the
stretch that it serves. Taps stand every 70 um along the spine, every clock
gate has a tap of its own (the tree below a gate makes its registers later
than the plain ones beside it), and each partition pin has a ``BUFx24`` next
to it. The clock tree builder then builds a tree under every tap, and the
flow pads the taps with delay buffers to a common arrival. The trunk and tree
nets have a rule of double spacing and are routed on M6 and M7. The partition
side aims at the top's mean arrival less the partition's insertion delay,
read from the earliest clock tree path of the partition's slow timing view.

Port budgets count from the mean clock arrival at the port registers. The
intake, descriptor and remap port registers, though spread along the L, are
leaves of one balanced group and must sit within 5% of the period (62 ps) of
their mean arrival.

``ring_clk`` clocks only the ring side of ``ser_ring_bridge`` at the short end.
The bridge carries one ring word at a time with a request and acknowledge
handshake through two-flop synchronizers. Inside the unit the ring runs on
``clk`` from the top's station through banks 0 to 7 and back, one register a
hop, with pipeline registers where a hop is long.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - outside the unit
     - inside, after 35 ps uncertainty
   * - intake inputs
     - 560 ps
     - 655 ps to the port register next to the pin
   * - ``intake_ready``
     - 560 ps
     - 655 ps from the port register
   * - descriptor outputs, ``desc_ready``
     - 625 ps
     - 590 ps
   * - remap inputs and outputs
     - 680 ps
     - 535 ps
   * - ring
     - 4 ns
     - 5.965 ns of the 10 ns ``ring_clk`` period

Every port with a budget under 700 ps is registered next to its pin. At the
partition boundary every port is registered inside the partition, and the top
drives and receives it from its own registers. The partition's constraints
give its ports 750 ps outside (the top's wire and clock-to-output), which
leaves 465 ps inside after uncertainty for the path between the pin and the
partition's first or last flop.

Resets
------

``rst_n`` is synchronized once at the short end, closes the core ports in the
next cycle, and is then carried as a synchronous reset through a pipeline of
three registers of equal depth to every bank and top unit, so every part of the
core enters and leaves reset in the same cycle, and only after its ports have
closed. Every handshake output is driven from a flop on its port's clock that
the synchronized reset clears. A reset pin never drives a port output through
logic alone, because a neighbour that is not in reset samples that output, and
a change between its clock edges could arrive inside its setup window.

Each reset is also synchronized into the other clock. Either reset resets both
halves of the ring bridge and flushes the core ring's hop registers; only
``rst_n`` resets the stations' registers. A change of a bridge toggle must
reach the other clock only while the receiving half is already in reset,
because the toggle and that half's reset cross through separate
synchronizers, and a cycle of lag between them would perform the held ring
word again. The request toggle is therefore cleared by ``rst_n`` alone, one
``ring_clk`` cycle after the ring side has entered reset, and the acknowledge
toggle by the ring side's reset state once it is back in ``clk``.

The count RAM clear runs while the bank is in reset, so the minimum length of
``rst_n`` includes it. The interface document gives the minimum length (80 ns)
and the release lags.

Scan
----

Every flop is a scan flop, and chains never mix clocks. The partition has four
chains and declares its scan ports in its RTL. At the top there are 36
``clk`` chains and one ``ring_clk`` chain, all with their pins at the short
end. Chain 4b+c runs out along the L through the top's flops, passes through
chain c of bank b, and comes back through more of the top's flops, and chains
32 to 35 hold only the top's flops. The functional mode times every hop of a
chain, because the scan flops' SI setup arcs do not depend on ``scan_en``, so
no hop may cross the notch or the length of the L. The script cuts the L into
20 um bands from the short end and shares each band's flops among the chains
that reach it, each chain in its own lane across the arm. The top's chains
are given eight times a bank chain's share in every band, because a bank chain
already holds 972 flops. Scan flops are swapped and stitched by the project's
own script, and no chain ends on a synchronizer's first stage. Because the
top's flops stand ahead of each partition, the partitions' ``scan_in`` pins
are not driven by their ports as the RTL drives them, and equivalence
fails on those 32 pins. An option of the placement
(``TOP_SCAN_PARTITION_FIRST``) enters each partition straight from its
port and then takes the chain's share of the top's flops from the far end
back, so that the port hop is the only long one; equivalence passes on a
placement made with it, and no route has yet been built from one. Clock gates (``ICGx1``) are
inferred by synthesis from register enables and take ``scan_en`` as their test
enable. The RTL has no explicit clock gate, so RTL simulation never meets the
race between a gated clock and its data.

Power
-----

The partition grid ends on M5 straps, and the top joins it from M6 and M7
straps. No layer above M7 is used. The top's M6 straps run at a pitch of 5.4 um
over every partition, at an offset of 1.35 um above the partition's lower
edge, and the partition's own IR check is fed only at the points where these
straps cross its M5 straps. The drop along the partition's M5 straps between
crossings then counts inside the partition's share. The 3% limit is shared as
1% inside the partition and 2% at the top, with macro power taken as 6 mW for
each ``fakeram_256x64``, 4 mW for each ``fakeram7_256x32`` and 3 mW for each
``fakeregfile_64x64``. The top is fed at points on its M7 straps at the pitch
of the chip's grid above, which we take as 54 um in both directions. Its
straps across the top's vertical M7 straps meet each of them, so every M7
strap takes a feed point at every 54 um row inside the L, 166 points a net.
(Until run r11 only the M7 strap nearest each 54 um line took one, 31 points
a net, which stood for an array of bumps rather than a grid.)

The partition's abstract gives its top-level IR analysis the supply pins
through which the top draws the partition's current, one node a pin
rectangle. Its M5 supply straps are therefore cut at the M6 pitch, each
piece with one crossing of the top's VDD and VSS straps, so that the
current enters the top's grid at every crossing as it does in the layout.
The grid's halo around the partitions is 0.54 um, half the rows' own, so
that the M5 straps reach the last rail of the rows beside a partition.

RTL freeze
----------

The RTL is frozen at commit f33a5c0, its last change (the ECO's base scan
word in ``ser_bank_scan``). The first full pass took both levels to GDS and
through whole sign-off runs (partition s5 and s6, top s8, s9, s11 and
s13). None of their open items calls for an RTL change: setup on one input
port path, hold, clock skew and slew, the top's supply drop (met since s13)
and the GDS's missing wires belong to the layout, and the
32 partition ``scan_in`` pins that equivalence finds rewired belong to the
scan stitching (runs/zither_ser_route.rst). A later RTL change needs a
report, a review finding or a failing test as its reason, named in its
commit message and in runs/.

ECO
---

After RTL freeze one functional ECO is applied to the ``ser_bank`` master, so
all eight banks carry it. The base revision ships without it and both
revisions are delivered. The ECO turns register 2 of each bank's ring
station, which the base revision reserves, into the 5-bit field
``threshold`` (reset 0, which means off). When a bin's count is at least
the threshold, the scan rounds that bin's start up to the next multiple of
32, unless the padding would push the round's list past 512 positions. The
test is s + pad + (n - u) <= 512, where s is the padded running start, pad the
padding, n the round's records and u the records of the bins before this one,
so every later bin still fits unpadded. Padding cuts the window that holds the
padded start short, so the scan writes that window's count as s mod 32, and
readout needs no change.

The base scan's first stage loads only with a scan word, and the ECO uses
that to hold a word with qualifying bins there while the third stage pads
them one at a time, in bin order. For each bin the scan reads back the word
it has just written and names the bin to the scatter's place stage, which is
idle during the scan, so the bin's start comes back without a select of its
own. It then raises the running base by
the padding and computes the word again with the same start adders, writing
only the fields from that bin on. A held word costs three cycles, or none
if it is the last (bins 504 to 511), and each of its qualifying bins six
more. With a nonzero threshold the scatter starts after the scan's last
write, four cycles later than with threshold 0.

Macros, pins and the clock tree stay as they are, and at most 300 cells a
partition are added or moved. The ECO's new flops join existing clock leaves
and scan chains. The ECO's RTL change is a patch in ``eco/``, which make
applies to a copy of the RTL.
