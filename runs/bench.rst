Testbench at the RTL: workload figure and mutants
==================================================

The top-level testbench was run through ``signoff run --only
lock,design,bench`` on both configurations, and through ``--only mutants``.
The workload run prints the throughput figure and reads the slowest bank's
phase lengths from the ring registers.

Workload figure
---------------

.. list-table::
   :header-rows: 1

   * - RTL
     - batch_cycles
     - twice_batch_cycles
     - slowest bank: count / scan / scatter / readout
   * - first complete RTL
     - 598
     - 583
     - 255 / 47 / 157 / 131 (bank 5)
   * - scatter per count RAM
     - 589
     - 581
     - measured by the same run
   * - scatter per count RAM, worst of 336 draws
     - 601
     - 581
     - 255 / 46 / 146 / 131 (bank 2, first draw)
   * - buffer by count RAM, pairing in the side queues
     - 596
     - 580
     - measured by the same run
   * - the same, run with the fixed cases and draws at 160 of 256
     - 603
     - 580
     - measured by the same run

The goal is at most 600 cycles. The first RTL met it by two cycles, and a
partition smoke run over 12 seeds gave 600.5 on average and 604 at most, so
the scatter was changed: each count RAM now issues its own cursor accesses
from a queue, and a word with two records of one side no longer stalls the
other side. Over the same 12 seeds the figure fell to 589.5 on average and
594 at most. ``twice_batch_cycles`` is the batch with every key exactly twice
(second review, case S2): with the list RAM chosen by the parity of the
position it stays below the goal too.

Throughput over many draws
~~~~~~~~~~~~~~~~~~~~~~~~~~

The single draw of the workload hid its tail. The workload run now makes 320
draws of the workload from an idle unit, and 16 more in which one bank has 150
of its 256 records on one count RAM (each bank once on RAM A and once on RAM
B), and prints the worst as ``batch_cycles``. On the scatter above it read 601
(320 draws 584 to 601, mean 589.6; the 16 draws 590 to 599). A longer study
with a copy of the bench, on the same draws before and after the change below:

.. list-table::
   :header-rows: 1

   * - draws
     - before: worst / mean / over 600
     - after: worst / mean / over 600
   * - 2,000 of the workload
     - 606 / 589.4 / 9
     - 598 / 584.6 / 0
   * - 2,000 with the lanes of each beat in a fixed order
     - 607 / 589.5 / 10
     - 601 / 584.6 / 1
   * - 600 with 150 of a bank's 256 records on one count RAM
     - 604 / 593.3 / 5
     - 594 / 586.4 / 0
   * - 600 with 160 of 256 on one count RAM
     - 608 / 601.9 / 456
     - 604 / 594.7 / 5

Cycle by cycle, the slow bank of a draw with 150 of 256 records on RAM A
spent them as follows (before and after):

.. list-table::
   :header-rows: 1

   * - part
     - before
     - after
   * - first intake transfer to the bank's first record
     - 5
     - 5
   * - count phase
     - 255
     - 255
   * - round close to scan start, and scan
     - 2 + 44
     - 2 + 44
   * - scatter start to first cursor access
     - 3
     - 2
   * - cursor accesses (A busy, B idle)
     - 150 (A 147 + 3 idle, B 105 + 42 idle)
     - 142 (A 142, B 106)
   * - list write drain
     - 7
     - 2
   * - scatter end to first warp, readout, last descriptor to the port
     - 1 + 130 + 3
     - 1 + 130 + 3
   * - total
     - 600
     - 586

Every fixed step was already short, so the tail came from the scatter. The
busy side paired only about 2% of its records, since only a queue's first two
records could share an access, and its full queue stopped the shared buffer
reads of words that held one record of each side, which starved the other
side. The buffer now holds two records of one count RAM a word, A words from
the bottom and B words from the top; the scatter reads for the side with
fewer records on the way, and a side's head is paired with any of the three
records behind it on the same count word, found a cycle ahead into registers.
Each half alone missed: the separate feed without the deeper pairing reached
603 at 150 of 256, and the pairing without the separate feed 599. The change
costs 638 cells at synthesis (16,610 to 17,248), and the new scatter paths are
at most 650 ps at the slow corner with ideal clocks before placement. A draw
whose slow bank has 160 or more of 256 records on one count RAM still needs
about 150 cursor accesses and can take up to 604 cycles; about one draw in
1,600 has such a bank (plan, Sizing and throughput). The twelve runs took 5 s
of simulation together, against 1 s with one draw.

Throughput: fixed cases, pairing over the side queue and a shared write array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload run above missed two kinds of draw. In the first, bank 4's bins
(133 of 256 records on count RAM A) put the positions, taken in issue order,
up to 44 writes ahead on one list RAM; its 16-entry write queue filled and the
room check stopped both sides. In the second, bank 1 had 160 of its 256
records on count RAM A and paired one record of 160, since a partner was
looked for only three places behind the head. Both took 603 cycles with any
bins in the other banks. The workload run now carries both banks' bins as
fixed cases (four draws of the other banks each), 640 plain draws, 32 draws
with a bank at 150 of 256 on one count RAM and 64 at 160, and prints the worst
of all as ``batch_cycles``. On the RTL before the change it read 603 (11
draws above 600).

A copy of the bench with plusargs for the draw counts (``+spread_draws``,
``+heavy_draws``, ``+tail_draws``) measured each candidate on 2,000 plain
draws and 400 at 160 of 256 (seed 21); the scatter's area comes from a
synthesis of the scatter alone with the partition's settings (slow corner):

.. list-table::
   :header-rows: 1

   * - scatter
     - worst plain / at 160 of 256 / fixed A / fixed B
     - scatter area (um2)
   * - before: side queues of 8, pair within three places, two 16-entry
       write queues
     - 600 / 604 / 603 / 603
     - 950
   * - same with 32-entry write queues
     - 598 / 602 / 593 / 603
     - not measured
   * - side queues of 16 searched whole, claim by records left, two
       32-entry write queues (first commit)
     - 589 / 589 / 593 / 583
     - 1,580 (partition 3,620 of cells, 76.1%: its trees' detailed
       placement failed)
   * - side queues of 8 searched whole, shared write array of 32
     - 595 / 599 / 592 / 592
     - 1,241
   * - the same with a ring of four buffer words in front of each side
       queue
     - 591 / 598 / 593 / 592
     - 1,379
   * - the same, pairing any two records of one word in the queue
     - 592 / 598 / 593 / 592
     - 1,503
   * - side queues of 8, a deeper shared fetch queue of 6 or 8 words
     - 596 to 598 / 600 to 601 / 594 / 592
     - not measured
   * - side queues of 8, reads held for a side without room
     - 600 / 602 / 594 / 603
     - not measured
   * - side queues of 8, 10, 12 or 16, shared write array of 24
     - 595, 592, 589, 589 / 599, 594, 591, 589 / 593, 595, 595, 596 /
       592, 586, 587, 585
     - 1,060, 1,153, 1,231, 1,407

The candidate carried on to layout had side queues of 12 records searched
whole for the head's partner, the claim given to the side with more records
left, and one array of 24 entries for the places that wait for the list RAMs,
shared as two stacks from its ends (commits ef3ad8f and 6017d33). A place's
position fixes its RAM and address, so the order of writes within a RAM does
not matter, and a long stretch on one RAM takes most of the array. Its
workload run read 595. The partition's outline is frozen at 63.072 x 118.8
um, sized for 55% starting utilization, and b11 started at 56.5% (2,690.3
um2 of cells), which leaves about 23 um2 below the 57% that the floorplan
check allows. The first candidate (16-record queues, two 32-entry queues)
started at 76.1% and its trees' detailed placement failed (DPL-0036); the
second started at 63.1% (3,002 um2) and routed clean (setup +9.1 ps, hold
+6.5 ps, 0 router markers, and a trial sign-off passed every check but the
RTL comparison, which was of a later commit), but CI's floorplan check
failed it::

    FAIL utilization: 63.1% (3002 um2 of cells, 4758 um2 free), target 55 +-2

The cheapest candidate that met 600 (side queues of 8, shared array of 24:
1,060 um2 for the scatter alone) adds about 110 um2 to the partition, and
side queues of 8 with the two 16-entry queues (+30 um2) reached 601. The
outline is a locked limit and the starting utilization a target, so the
scatter stays as it was (commit e5699d5) and the throughput goal is listed
as missed at 603 cycles in ``signoff/pending``.

Study of the candidate carried to layout with the same copy (seeds 31 to 34,
8,000 draws each):

.. list-table::
   :header-rows: 1

   * - draws
     - worst / mean / over 600
   * - 24,000 plain
     - 597 / 583.5 / 0
   * - 1,600 with a bank at 150 of 256 on one count RAM
     - 590 / 583.5 / 0
   * - 6,400 with a bank at 160 of 256 on one count RAM
     - 594 / 584.6 / 0
   * - fixed bins A, four times each seed
     - 595 / 595.0 / 0
   * - fixed bins B, four times each seed
     - 586 / 583.5 / 0

Counters added to another copy (seed 41: 1,000 plain draws, 200 at 150 and
400 at 160 of 256) read, for the slowest bank of each draw, a scatter of 139.7
cycles on average (at most 146 plain, 147 at 150, 149 at 160 and 153 with
fixed bins A); about 20 pairs per bank; the busier count RAM's accesses at
most 141 plain and 147 at 160 of 256; and at most 18 places waiting on one
list RAM in plain draws, 23 with fixed bins A.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - draw over all modules
     - control draw, before
     - control draw, after the new tests
   * - zither_ser
     - 30 of 30
     - 16 of 20
     - 18 of 20
   * - ser_bank
     - 28 of 30
     - 19 of 20
     - 19 of 20

The new tests are rounds of uneven sizes packed into one scan cycle (an
inverted window compare added a warp) and a check that banks given the same
records report the same scan and scatter cycles (a wrong reset value of the
scatter counter). Five survivors remained, each listed with what was tried. The count RAM
clear's restart, added after the four-state reset check, brought a sixth
(partition 27 of 30 over all modules, control 19 of 20):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what was tried
   * - zither_ser 93
     - the remap crossbar loads bank 7's ``rw_pair`` while its valid is low
     - ``rw_pair`` has a meaning only with ``rw_valid``; nothing at the ports changes
   * - zither_ser 98
     - a lost reset of the scatter's ``stage_last`` in bank 2
     - a core reset swept cycle by cycle over the end of scatter (70 steps) and random power-up states; no run failed
   * - ser_bank 92
     - a lost reset of the count pipeline's ``stage_valid``
     - resets at 24 offsets during counting; no run failed
   * - ser_bank 27
     - ``all_read`` stuck at 1 in the scatter's last issue
     - 39 mixes of one-sided rounds of 110 to 490 records matched the unmutated design cycle for cycle
   * - ser_bank 12
     - count RAM A's read enable stuck at 1
     - reads while idle that nothing uses; phase registers unchanged
   * - ser_bank 7
     - the count RAM clear's restart without a falling edge stuck at 0
     - the bench's two-state runs start every register at a random value, so
       the clear still covers every word; the four-state reset check
       (``make reset-check``, runs/checks.rst) fails on it

These were the six survivors before the work below, in runs
``mutant_work/top_before`` and ``mutant_work/bank_before`` with the bench of
the frozen commit, and in the partition's whole sign-off run s14.

Survivors answered
~~~~~~~~~~~~~~~~~~

Two of the six, 7 and 92, change what a core reset leaves in the count RAMs
when the reset is shorter than a clear pass. The interface document gives the
opening edge of ``intake_ready`` for a reset that did not last its minimum
(section Resets, by edge 64), and its partition section Reset says that a
clear pass starts when ``rst_n`` falls and, if it does not fit into the
reset, finishes after the rise. Whatever the reset's length, the next round
must therefore start from counts of zero. The bench had never given the unit a
reset shorter than 80 ns, so ``test=core_reset`` (seeds 6 and 12) now ends
with sixteen of them, each landing 30 to 180 cycles into a batch. Half of that
batch's threads go to one bank, which keeps its input queue full and both of
its count pipelines busy when the reset comes. Every bank takes this load
twice, first with a reset of 30 to 54 ns, too short for a whole pass of 44
cycles, then with one of 56 to 79 ns. After each reset the bench checks that
the first intake beat is taken by edge 65, regroups a batch of 200 to 400
random keys against the model, and reads every bank's ``rounds`` and
``round_records``.

Both mutants fail it. Mutant 7 never restarts the pass, so the clear ends at
the rise after as many words as the reset had cycles, and counts of the cut
round reach the next one. In mutant 92 the count pipeline's last two updates
survive into the reset and take the write port in its second and third
cycles, where the pass would have cleared words 0 and 1 of count RAM A. Word 0
is cleared again at the end of the pass, but word 1 only by a second pass.
The clear also writes word 1 in cycle 1, from where its last pass stopped,
unless an update holds the port then too. So a reset shorter than 47 cycles
that meets updates in its first and third cycles leaves the counts of bins
12 to 17 behind. Seed 6 meets this in bank 0, the instance that the
partition's check mutates, and seed 12 does not.

The other four change nothing at any port for any input sequence that the
specification allows. The arguments are given below. The mutation check's own
proof did not settle them, so they still count as survivors in its figures.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
     - result
   * - zither_ser 93
     - the remap crossbar loads bank 7's ``rw_pair`` while ``hub_valid[7]`` is low
     - proof A
     - equivalent, a survivor of the check
   * - zither_ser 98
     - bank 2's scatter loses the reset of ``stage_last``
     - proof B
     - equivalent, a survivor of the check
   * - ser_bank 92
     - count pipeline A loses the reset of ``stage_valid``
     - short resets in ``test=core_reset``
     - killed (seed 6)
   * - ser_bank 27
     - ``all_read`` stuck at 1 in the scatter's ``last_issue``
     - proof C
     - equivalent under the partition's input rules, a survivor of the check
   * - ser_bank 12
     - count RAM A's read enable stuck at 1
     - proof D
     - equivalent, a survivor of the check
   * - ser_bank 7
     - ``clear_restart`` never set, neither at the fall of ``rst_n`` nor at the end of a pass
     - short resets in ``test=core_reset``
     - killed (seeds 6 and 12)

All figures come from ``signoff run CONFIG --only mutants -j 2``, and the run
folders are under build/. ``bank_before`` ran on an unchanged copy of the
frozen commit and gives the same figures as s14. ``bank_after1`` matched
``bank_after2`` (28 of 30, 20 of 20, 141 s). The top's check needs no layout.
In every run the tool's own proofs replaced one equivalent mutant of the
top's draw over all modules, two of its control draw and one of the
partition's control draw.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - bench
     - over all modules
     - control
     - survivors
     - check time
   * - zither_ser
     - ``mutant_work/top_before``
     - frozen
     - 30 of 30
     - 18 of 20
     - 93, 98
     - 828 s
   * - zither_ser
     - ``mutant_work/top_after1``
     - short resets
     - 30 of 30
     - 18 of 20
     - 93, 98
     - 816 s
   * - ser_bank
     - ``mutant_work/bank_before``
     - frozen
     - 27 of 30
     - 19 of 20
     - 7, 12, 27, 92
     - 152 s
   * - ser_bank
     - ``mutant_work/bank_after2``
     - short resets
     - 28 of 30
     - 20 of 20
     - 12, 27
     - 140 s

Each ``core_reset`` run now simulates 28 us instead of 2 us, about 0.2 to
0.5 s of wall time. The mutant check takes no longer, since fewer survivors
repeat all twelve runs. With the new runs the bench and coverage checks still
pass at both levels (runs ``mutant_work/bank_bench`` and
``mutant_work/top_bench``, lines 100% at both, branches 99.7% and 99.8%).

Proofs
~~~~~~

The arguments follow the frozen RTL. Cycle 1 is the first cycle in which a
bank's ``rst_n`` is low, and the two designs start from the same state.

**A, zither_ser 93.** In ``ser_remap_xbar`` the unmutated design loads
``bank_rw_pair[7]`` and ``bank_rw_valid[7]`` at the same edges, those with
``hub_valid[7]`` high, and the mutant loads ``bank_rw_pair[7]`` from the same
``hub_pair`` at those edges as well. So in every cycle in which bank 7's
``rw_valid`` is high, both designs drive the same ``rw_pair``. Bank 7's
``ser_bank_remap`` registers ``rw_pair`` into ``write_pair_q`` and
``rw_valid`` into ``write_q`` at the same edge. ``write_pair_q`` reaches
nothing but the slice's write mask, which the macro applies only with
``wen_in``, that is ``write_q``. The slice contents, ``lk_ptr`` and every port
are therefore the same in both designs in every cycle.

**B, zither_ser 98.** In ``ser_bank_scatter``, ``stage_last`` is read only
by ``cursors_done``, a register that the reset clears, and ``cursors_done``
only by ``ser_bank_ctrl``, which copies it into ``clear_start`` in phase
SCATTER alone. ``stage_last[1]`` takes ``last_issue``, which needs a nonzero
``take`` and so ``armed``. The reset clears ``armed`` at the end of cycle 1,
and ``armed`` is set again only two cycles after ``scatter_start``. In the
mutant a stale one can therefore stay in ``stage_last`` up to cycle 3. It
reaches ``cursors_done``, up to cycle 4, only after a reset of one or two
cycles, since a longer reset clears ``cursors_done`` in those cycles. The phase
register is COUNT from the end of cycle 1 until a round has been opened,
closed and scanned, which takes at least 45 cycles, so no stale pulse reaches
``clear_start``. From cycle 5 on both designs hold the same state.

**C, ser_bank 27.** ``last_issue`` differs only in a cycle c in which the
scatter issues (so ``armed`` is high), ``all_read`` is low, no buffer read is
in flight and the fetch queue is empty. No read in flight means that
``buffer_read`` was low in cycle c-1. During a scatter ``fetching`` is high,
so that needs ``all_read``, ``buffer_busy`` or the fetch limit in cycle c-1.
The limit term in c-1 equals the fetch queue's count in cycle c, which is 0.
``all_read`` in c-1 but not in c needs ``word_count`` to grow, and
``buffer_busy`` is the intake's buffer write, so either way the intake
emitted a buffer word in cycle c-2 or c-1. That cannot happen while the
scatter is armed. The intake emits the words of a round until its holding
registers are flushed, at most four words after ``counted``. ``scan_start``
comes after ``counted``, ``scatter_start`` 43 cycles after ``scan_start``,
and ``armed`` two cycles later. Records of the next round reach the bank only
after its next ``rec_start``, which waits for the count RAM clear that
``cursors_done`` starts, and ``all_read`` is already high then. This rests on
the partition's rule that the top sends records only to a bank whose round
is open (interface document, section Records), which the top keeps, because
``ser_batch`` gives a bank room only while its ``open`` flag is set. A bench
of the partition alone that sends records during a scatter can tell the
mutant apart, but that input is outside the specification.

**D, ser_bank 12.** Count RAM A's read data reaches only ``read_q`` in
``ser_bank_count``, which loads it when ``stage_valid[1]`` is high, one
cycle after the read (``READ_LATENCY`` = 1). ``stage_valid[1]`` is high only
when ``ram_read[0]`` was high in the cycle before, so at every edge at which
``read_q`` loads, both designs issued the same read at the same address one
cycle earlier and the macro returns the same word. The extra reads of the
mutant change only ``rdata_out`` in cycles in which nothing samples it, and a
read never changes the memory.

We also ran the twelve runs on hand-made copies of all six mutants, with the
mutation in the same instance as the check's. Mutants 7 and 92 fail
``core_reset`` as above, and the other four pass every run. A monitor added
to a copy of the unmutated scatter saw no buffer write while armed and no
cycle of proof C's kind in any run, except in the first few nanoseconds of
the runs that start from random register values, before the reset has acted.
This agrees with the arguments but is no proof of them. No formal proof was
made, and the arguments have not been checked by a tool.

Buffer by count RAM, pairing in the side queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scatter that keeps the buffer by count RAM brought two new survivors, one
in each configuration.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
     - result
   * - zither_ser 109
     - bank 6's ``fifo_high[0]`` takes ``fifo_high[1]`` when the fetch queue
       does not pop, and holds when it pops
     - uneven rounds in ``test=ring``
     - killed (seed 5)
   * - ser_bank 29
     - ``all_read`` stuck at 1 in the scatter's ``last_issue``
     - proof E
     - equivalent under the partition's input rules, a survivor of the check

``fifo_high`` is read only by ``queued``, which decides the side of the next
buffer read. The records of one bin share a side and each side's words are
read from their own end of the buffer in order, so the list, the descriptors
and the pointers stay the same and only the timing of the scatter can change.
At the end of a scan the fetch queue often stops with one word of each side,
because the head's side queue is full. The mutant then counts the head as a
word of the other side, so the first read of the scatter goes to the other
end of the buffer. Later the queue may stop on a word of the wrong side while
the other side waits. We gave 1,600 random rounds to four or eight banks at
once, with a copy of the bench and a hand-made copy of the mutant in bank 6.
In 489 of them bank 6 reported other ``scatter_cycles`` than bank 0, mostly
by one or two cycles and at most by 11, in either direction.

The ring run compared the banks on one round with evenly spread bins, which
in seed 5 happened to cost the mutant nothing. It now follows that round with
six uneven rounds, in which count RAM B and A take turns as the busier one. A
record comes from eight bins of the busier RAM with a chance of 0, 20 or 40%,
so that this side takes pairs, and otherwise lies on the busier RAM with a
chance of 70%. Every bank gets the same bins in the same beats, and each round
checks that all banks report the scan and scatter cycles of bank 0. On
the hand-made mutant, seed 5 fails in four of the six rounds. Over seeds 1 to
200 of the ring run every seed fails, each uneven round failing in 105 to 141
of them and the evenly spread round in 70. The unmutated RTL passes all 200 seeds. The
ring run now simulates 37 us instead of 18 us.

**E, ser_bank 29.** ``last_issue`` differs only in a cycle c in which the
scatter issues, so ``armed`` is high, ``all_read`` is low, no buffer read is in
flight and the fetch queue is empty. A word read in cycle c-2 is queued at the
end of c-1 and leaves only by a pop in c or later, so ``buffer_read`` was low
in both c-1 and c-2. ``fetching`` is high in both cycles, because it is set at
``scan_start``, 45 cycles before ``armed``, and falls with ``armed`` at
``done``. A read is then missing through the fetch limit, through
``read_high`` or through ``buffer_busy``. The limit in c-1 would leave two
words queued in c, and in c-2 one, so it does not apply. ``read_high`` is
reloaded every cycle from ``words_left``, so it points at a side without words
only in the cycle after a read of that side's last word, or after a cycle in
which every word had been read. The first case cannot explain the miss in c-1,
since c-2 had no read. In the second case every word had been read in c-2,
and ``all_read`` is low again in c only because the intake has added a word
since, which it writes into the buffer in c-1 or c. The miss in c-1 thus means
an intake write of the buffer in c-1 or c, while ``armed`` in c means
``scatter_start`` in c-2 or earlier. The intake writes the last
words of a round while it flushes its holding registers, a few cycles after
``counted``, and ``scatter_start`` comes 44 cycles after ``scan_start``, which
follows ``counted``. Records of the next round come only after its
``rec_start``, because the top sends records only to a bank whose round is
open (interface document, section Records). During a scan or scatter
``rec_start`` waits for the phase READOUT, which begins at ``done``. No buffer
write therefore falls between ``scatter_start`` and ``done``, and cycle c
cannot occur. As in proof C, a bench of the partition alone that writes the
buffer during a scatter can tell the mutant apart.

The step inside the scatter was also checked by a tool. A copy of
``ser_bank_scatter`` with added assertions was run through SymbiYosys
(k-induction, depth 12, yices) with four input rules as assumptions:
``buffer_busy`` low from ``start`` until ``done``, ``side_words`` unchanged
over the same cycles, ``start`` only while fetching and ``fetch_start`` only
when idle. It proved that an armed scatter with words unread always has a word
queued or in flight, and that ``last_issue`` equals the mutant's. Without the
rule on ``buffer_busy`` it finds a counterexample at step 4. The input rules
rest on the argument above, not on a tool, and the copy with its assertions
is not part of the repository.

In simulation the hand-made mutant in bank 0 passes all twelve runs. A monitor
on a copy of the unmutated bench watched every bank through the twelve runs and
through 1,600 further random rounds, about 1.6 million armed cycles of a bank
in all. It saw no armed cycle with words unread, an empty fetch queue and
nothing in flight, and no buffer write while armed, except in the first six
cycles of the three runs that start from random register values, before the
reset has acted.

Both configurations were checked again with the new bench through
``signoff run CONFIG --only design,bench,mutants -j 4``, the partition with
``coverage`` as well. The counts before come from the same check with the
bench of the change.

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - over all modules
     - control
     - survivors
     - twelve runs
   * - zither_ser
     - before
     - 30 of 30
     - 17 of 20
     - 93, 98, 109
     - 3.8 s
   * - zither_ser
     - uneven rounds
     - 30 of 30
     - 18 of 20
     - 93, 98
     - 4.8 s
   * - ser_bank
     - before
     - 28 of 30
     - 20 of 20
     - 12, 29
     - 4.2 s
   * - ser_bank
     - uneven rounds
     - 28 of 30
     - 20 of 20
     - 12, 29
     - 4.9 s

Mutant 109 is caught by ``test=ring,seed=5``. The run times are the tool's
``rtl_simulation_s``, which varies with the load of the machine by more than
the roughly 0.15 s that the ring run added. The tool's own proofs replaced one mutant
of the top's draw over all modules, two of its control draw and one of the
partition's control draw. The mutant checks took 487 s and 140 s. The
workload figures did not move (``batch_cycles`` 596, ``twice_batch_cycles``
580), and the partition's coverage stays at 100% of lines and 99.7% of
branches (332 of 333).

The throughput candidate's mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check on the candidate carried to layout (commit ef3ad8f) kept two
new survivors in the top's run. Both tests stay in the testbench, which now
runs on the scatter as kept:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
     - result
   * - zither_ser 25 (all modules)
     - bank 1's entry 3 of the write array takes no second push of list
       RAM 1 (``pushed[1] == 2'd3``)
     - two write array stress batches in the workload run: in every bank
       all positions of one list RAM arrive first, then the other's, so
       one RAM's stack fills the array to its end
     - killed (a hand-made copy of the mutant in every bank fails the
       workload run at seed 1 with wrong pointers)
   * - zither_ser 110 (control)
     - bank 6's ``fifo_high[0]`` keeps its value when the fetch queue
       pops and takes ``fifo_high[1]`` when it does not
     - 12 uneven rounds in the ring run instead of 6
     - killed (a hand-made copy of the mutant in bank 6 fails seeds 1 to
       40 of the ring run; it passed seed 5 with 6 rounds)

The longer ring run also found a defect of the candidate: in the first cycle
of a scatter the side claim came from the counters' values of the round
before, or their power-up values, so two banks given the same records could
differ by one or two scatter cycles (seeds 22, 28, 34 and 38 of 1 to 40 on
the evenly spread round). It was mended in commit 6017d33, after which all
40 seeds passed. The scatter as kept has no such counters, and seeds 5, 22
and 28 of the longer ring run pass on it. The partition's mutant 28 of the
candidate (the first push of list RAM 1 stuck off at entry 3) is of the kind
that the stress batches catch.

On the candidate after that mend (commit 6017d33, runs ``f4`` and ``fb4``,
``--only lock,design,bench,mutants,coverage``):

.. list-table::
   :header-rows: 1

   * - configuration
     - over all modules
     - control
     - survivors
     - check time
   * - zither_ser
     - 30 of 30
     - 18 of 20
     - 93, 98
     - 362 s
   * - ser_bank
     - 29 of 30
     - 20 of 20
     - 12
     - 96 s

Survivors 93 and 98 of the top and 12 of the partition are the ones
listed above with their reasons. The workload run read ``batch_cycles``
595 and ``twice_batch_cycles`` 580 in both.
