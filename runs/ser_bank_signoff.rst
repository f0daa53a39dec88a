ser_bank, first whole sign-off run
==================================

``signoff run signoff/ser_bank.toml`` on the trial netlist, with no routed
database yet, to see which checks already judge the design. The RTL was the
first complete partition (before the per-side scatter).

The function checks passed::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 22 s
            note: the design has 14963 of the 48000 cells planned
    PASS  bench        15 of 15 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 36 s
    ERROR gatesim      12 of 13 items passed, 85 s
            error final/build: the configuration has no files.odb (the routed database; files.def serves too)
    PASS  mutants      2 of 2 items passed, 88 s

Gate simulation passed every run on the synthesized netlist; its final-netlist
half, and every layout, timing, deck and logic check, stopped with "the
configuration has no files.odb", since the flow ends at placement. Each of
those stands in ``signoff/pending``. ``record`` needs a first signed-off row.
The verdict was SIGNOFF FAIL, as expected before any pending row existed.
