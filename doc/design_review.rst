Zither-SER design review
========================

The plan was reviewed twice by reading, against the requirements, for faults
in ordinary operation, at limits, in errors and mode changes, and against the
budgets. Each finding below was worked through a concrete case, and the plan
was fixed where the case held. The table names the test or run that covers
each finding. Testbench runs are named by their plusargs (``test=workload``
and so on), and flow runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 256 random-bin records a bank, about half of the buffer words pair
       two records on one count RAM, and nearly all of those on different
       words, so scatter splits some 63 words and the batch takes about 639
       cycles.
     - high
     - The intake pairs records by count RAM, with holding registers for
       each side. Counts are 10-bit fields, six to a word, so the scan reads 12
       bins a cycle.
     - ``test=workload``: ``batch_cycles`` and the phase lengths of the
       slowest bank, read from its ring registers
   * - R2
     - All banks start readout together and send lanes 2c and 2c+1 to the same
       slice in each cycle c, so arbitration serializes them.
     - high
     - A fixed rotation: in cycle t bank p writes slice (p + floor(t/2)) mod 8,
       with no arbitration.
     - ``test=workload``: ``batch_cycles``; every descriptor's lanes checked by
       lookup in every run
   * - R3
     - With bins 0 to 255 in count RAM A and 256 to 511 in B, the first scan
       cycle reaches bin 256 before its absolute start is known, so the ECO
       cannot round it up.
     - high
     - Group q = bin div 6 selects the RAM by its lowest bit, so a scan cycle
       covers 12 consecutive bins.
     - ECO bench run on the patched RTL (round-up near position 512)
   * - R4
     - Threshold 16, bin 3 with 10 records and bin 7 with 20: the ECO puts bin 7
       at 32, and positions 10 to 31 hold stale pointers that a dense readout
       would send.
     - high
     - The base scan writes a 16-entry table of valid lanes per window, and
       readout takes the lane mask from it.
     - ECO bench run (lane masks of padded windows); ``test=equal_keys``
       (partial windows in the base)
   * - R5
     - ``ring_rst_n`` alone clears the ring half while the core half holds a
       raised request, and a word goes out after the reset.
     - high
     - Each reset is synchronized into the other clock, and either reset
       resets both halves of the bridge and flushes the core ring's hop
       registers.
     - ``test=ring_reset``, ``test=reset_min`` (reset in each cycle of a ring
       transfer)
   * - R6
     - The reset lag lets ``intake_ready`` stay high for three cycles after
       ``rst_n`` falls, and a lookup in the first cycle after the release
       reaches logic still in reset.
     - medium
     - Ports close before the logic behind them enters reset, and open only
       after it has left reset. The release lags are specified in cycles, and
       lookups and frees before them are ignored.
     - ``test=core_reset`` (close and open edges, accesses in the first cycle
       after the reset)
   * - R7
     - The collectors hold slot 9 across a core reset that reloads a free list
       of 64, then return it: the list overflows or gives slot 9 twice.
     - medium
     - A 64-bit allocation map and a 64-bit map of sent descriptors; a free
       is taken only for a slot whose descriptor has been sent since the last
       core reset, and every other free is ignored and counted in
       ``free_ignored``.
     - ``test=core_reset`` (slots held across the reset, and every slot held
       before a reset freed after it), ``test=lookups`` (frees of unallocated
       slots)
   * - R8
     - The partition's check feeds its M5 straps directly and the top sees
       only the abstract, so the drop along M5 between the top's M6 straps
       (about 1% at an 8.64 um pitch) is in neither budget.
     - medium
     - The top's M6 pitch (5.4 um) and offset (1.35 um) over partitions are
       fixed in the Zither-SER plan, and the partition's IR check is fed only
       at those crossings.
     - partition ``ir`` check with its sources at the crossings
       (``signoff/ser_bank.power.toml``, written from the placed partition):
       0.9657% on VDD in run s5, after a second strap pair over each narrow
       macro
   * - R9
     - At 12 bins a cycle the round-up needs about 250 to 280 cells against
       300 added or moved.
     - medium
     - Free sites and spare clock-leaf fanout beside the scan and count RAMs;
       the ECO's patch synthesized early to count it.
     - ECO synthesis count in ``runs/``. The first draft added 1,617 cells.
       Six structures were synthesized, and the best (a held scan word padded
       through the existing start adders) adds 638 cells and 63 flops. The
       parts that the function needs on their own take about 345, so the
       finding stands: the limit cannot be met at 12 bins a cycle.
   * - R10
     - A descriptor has only the key of lane 0, so the scheduler does not
       learn the keys of later groups.
     - not adopted
     - Each thread's hit record stays in its registers, so the SM reads each
       group's key from its first lane's payload. The Zither-SER interface
       states this under Descriptors.
     - interface document
   * - R11
     - About 500 ps of insertion delay would break the 680 ps remap output
       budget if budgets counted from the clock source.
     - not adopted as stated
     - Budgets count from the mean arrival at the port registers. Kept: the
       port registers form one balanced group within 5% of the period, and
       the partitions' clock pins are fed early.
     - top clock trees (port registers within 36.0 ps of their mean in run
       r7, 62.5 ps allowed); flat timing has not run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One bank receives bins 0, 12, 24 and so on, all on count RAM A and on
       different words. Its holding registers fill, and with unmatched
       records written only at the end of a round, intake hangs. Writing
       singles early instead fills the 256 words after 256 records.
     - high
     - When a side's holding registers are full or the round closes, two
       held records of one side are written as one word, and scatter splits
       it over two cycles. Only the last word of a round may hold one record,
       and held records count toward the 512.
     - ``test=equal_keys`` (a batch of one key, rounds closed by a full
       buffer); the bins-0-12-24 batch in ``test=equal_keys``
   * - S2
     - Every key occurs twice (key = i mod 1024), so every list start is even
       and, with the list RAM chosen by bit 0, scatter sends 128 writes in a
       row to one single-port RAM: the batch takes about 683 cycles.
     - high
     - The list RAM is chosen by the XOR of all nine position bits.
     - ``test=workload``: ``FIGURE twice_batch_cycles``
   * - S3
     - Handshake outputs forced low straight from an asynchronous reset
       change between the clock edges of neighbours that are not in reset, and
       can arrive in their setup window.
     - high
     - Every handshake output comes from a flop on its port's clock, cleared
       by the synchronized reset, and the logic behind a port enters reset
       only after the port has closed. The minimum reset is 80 ns.
     - ``test=core_reset``, ``test=ring_reset``, ``test=reset_min``; the
       structure and crossings checks of sign-off on the netlist
   * - S4
     - On a chip ring of 128 identical units, a word for SM 5 is answered by
       the first unit, since every station has the same address.
     - high
     - A 7-bit ``unit`` field in the ring word: each unit decreases it and
       performs the word only at 0.
     - ``test=ring`` (words with ``unit`` other than 0 pass and are decreased)
