Zither-SER runs
===============

Every run that decided something, newest last. Slack is setup at the slow
corner with ideal clocks and placement parasitics; hold, overflow and DRC
wait for the clock tree and routing. Figures of the top rest on the
partition's placed views, and every figure on the SRAMs' typical-only
Liberty, so all of them are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - b1
     - ser_bank
     - placement
     - +7.1
     - 0
     - not run
     - not routed
     - not routed
     - 63.072 x 118.8 um, 55.1%
     - ser_bank_trial.rst
   * - b2
     - ser_bank
     - placement
     - +15.8
     - 0
     - not run
     - not routed
     - not routed
     - 63.072 x 118.8 um, 55.2%
     - ser_bank_trial.rst
   * - b3
     - ser_bank
     - clock tree, repaired (estimated parasitics)
     - +13.9
     - 0
     - +9.0 ps fast
     - not routed
     - not routed
     - 63.072 x 118.8 um, 68.2%
     - ser_bank_route.rst
   * - b3
     - ser_bank
     - global route, repaired; detailed route not clean
     - +13.3
     - 0
     - +6.3 ps fast
     - 0
     - 24 router markers (M5, pins under straps)
     - 63.072 x 118.8 um, 68.2%
     - ser_bank_route.rst
   * - b4
     - ser_bank
     - routed, extracted, GDS
     - +14.9
     - 0
     - +6.3 ps fast
     - 0
     - 0 router markers
     - 63.072 x 118.8 um, 19,080 cells
     - ser_bank_route.rst
   * - t1
     - zither_ser
     - placement
     - -576.9
     - -6,469.7
     - not run
     - not routed
     - not routed
     - L in 411.7 x 518.4 um, 83,073 um2
     - zither_ser_trial.rst
   * - t2
     - zither_ser
     - placement
     - -586.1
     - -2,000.3
     - not run
     - not routed
     - not routed
     - as t1
     - zither_ser_trial.rst
   * - t3
     - zither_ser
     - placement
     - +14.3
     - 0
     - not run
     - not routed
     - not routed
     - as t1
     - zither_ser_trial.rst
   * - t4
     - zither_ser
     - placement
     - +165.8
     - 0
     - not run
     - not routed
     - not routed
     - as t1
     - zither_ser_trial.rst
   * - r1
     - zither_ser
     - clock trees, global route stopped
     - -623.3
     - -6,592.4
     - -92.7
     - not finished
     - not routed
     - as t1 (t2 placement)
     - zither_ser_route.rst
   * - r2
     - zither_ser
     - clock trees, global route with congestion
     - +54.4
     - 0
     - -78.8
     - 94,995
     - not routed
     - as t1 (t4 placement)
     - zither_ser_route.rst
   * - r3
     - zither_ser
     - clock trees, global route with congestion
     - +15.4
     - 0
     - -77.2
     - 2,171
     - not routed
     - L in 416.9 x 534.6 um, 92,514 um2
     - zither_ser_route.rst
   * - w1
     - testbench
     - RTL
     - 
     - 
     - 
     - 
     - 
     - batch_cycles 598, then 589
     - bench.rst
   * - e1
     - ECO draft
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - +1,474 cells (1,617 added) against 300
     - eco_count.rst
   * - e2
     - ECO, six structures
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - +638 cells added, 63 flops, against 300
     - eco_count.rst
   * - s1
     - ser_bank
     - whole sign-off run on the trial netlist
     -
     -
     -
     -
     -
     - coverage and gate simulation of the synthesized netlist passed
     - ser_bank_signoff.rst
   * - s2
     - ser_bank
     - whole sign-off run on b4
     - +16.6
     - 0
     - +6.3 ps
     - 0
     - no judged marker
     - SIGNOFF FAIL: slew (67 pins) and IR (1.0034%) missed
     - ser_bank_signoff.rst
   * - r4
     - zither_ser
     - global route, 44 of 100 iterations, stopped
     - +15.4
     - 0
     - -77.2
     - not converged in 58 min
     - not routed
     - as r3
     - zither_ser_route.rst
   * - r5
     - zither_ser
     - clock trees on the routed partition's views
     - +22.7
     - 0
     - +6.6
     - not routed
     - not routed
     - as r3
     - zither_ser_route.rst
   * - b5
     - ser_bank
     - routed, extracted, GDS, fanout limited to 32
     - +16.7
     - 0
     - +4.6 ps fast
     - 0
     - 0 router markers
     - 63.072 x 118.8 um, 19,211 cells
     - ser_bank_route.rst
   * - s3
     - ser_bank
     - whole sign-off run on b5
     - +19.4
     - 0
     - +4.6 ps
     - 0
     - no judged marker
     - SIGNOFF OPEN: IR drop 1.0034% and the first record row left
     - ser_bank_signoff.rst
   * - s4
     - ser_bank
     - whole sign-off run on b5 with --record
     - +19.4
     - 0
     - +4.6 ps
     - 0
     - no judged marker
     - open on the IR drop (1.0034%) alone
     - ser_bank_signoff.rst
   * - b6
     - ser_bank
     - routed, extracted, GDS, two strap pairs over each narrow macro
     - +16.8
     - 0
     - +4.7 ps fast
     - 0
     - 0 router markers
     - 63.072 x 118.8 um, 19,211 cells
     - ser_bank_route.rst
   * - s5
     - ser_bank
     - whole sign-off run on b6
     - +20.2
     - 0
     - +4.7 ps
     - 0
     - no judged marker
     - SIGNOFF PASS; VDD drop 0.9657%
     - ser_bank_signoff.rst
   * - s6
     - ser_bank
     - whole sign-off run on b6 with --record
     - +20.2
     - 0
     - +4.7 ps
     - 0
     - no judged marker
     - SIGNOFF PASS; figures in runs/signoff.csv
     - ser_bank_signoff.rst
   * - x1
     - zither_ser
     - clock trees, trial global route; no rows in the channels (b5 views)
     - +7.0 after trees
     - 0
     - -18.8 ps fast
     - 6,144 (trial)
     - not routed
     - 92,514 um2
     - zither_ser_route.rst

   * - x2
     - zither_ser
     - as x1, notch strip rows only along the intake pins
     - +50.3 after trees
     - 0
     - +8.3 ps fast
     - 1,945 (trial)
     - not routed
     - 92,514 um2
     - zither_ser_route.rst

   * - r6
     - zither_ser
     - as x2 on the b6 views
     - +50.3 after trees
     - 0
     - +8.3 ps fast; -82.1 ps on global-route parasitics
     - 1,962 (trial)
     - not routed
     - 92,514 um2
     - zither_ser_route.rst

   * - r7
     - zither_ser
     - density 0.45 with padding, trees kept off the partitions
     - +45.7 after trees
     - 0
     - -11.1 ps fast; -62.4 ps on global-route parasitics
     - 1,742 (trial)
     - not routed
     - 92,514 um2, 27,558 cells
     - zither_ser_route.rst
   * - x3
     - zither_ser
     - trial global route of r7 with spine nets on M4 to M7
     - -13.5 on global-route parasitics
     - -13.5
     - -117.2 ps on global-route parasitics
     - 895 (trial)
     - not routed
     - 92,514 um2
     - zither_ser_route.rst
   * - r8
     - zither_ser
     - routed, extracted, GDS
     - +13.7
     - 0
     - -43.8 ps fast
     - 1,645 left to the detailed router
     - 0 router markers
     - 222,864 um2 die box, 27,560 cells
     - zither_ser_route.rst

   * - s8
     - zither_ser
     - whole sign-off run on r8
     - +18.0
     - 0
     - -43.8 ps
     - 0
     - DRC passed
     - SIGNOFF OPEN, 18 passed
     - zither_ser_route.rst
   * - r9
     - zither_ser
     - routed, extracted, GDS
     - +21.2
     - 0
     - -51.3 ps fast
     - 1,494 left to the detailed router
     - 1 router marker
     - 222,864 um2 die box
     - zither_ser_route.rst
   * - s9
     - zither_ser
     - whole sign-off run on r9
     - +9.4
     - 0
     - -100.0 ps (slow), -51.3 ps (fast)
     - see s10
     - see s10
     - SIGNOFF FAIL, 15 passed (stale rows, ECO-stage patches)
     - zither_ser_route.rst
   * - s10
     - zither_ser
     - routing, lvs and drc again on r9's final files made again
     - 
     - 
     - 
     - 1 router marker (M4 spacing at a partition edge)
     - DRC passed (s10b)
     - SIGNOFF PARTIAL
     - zither_ser_route.rst
   * - s11
     - zither_ser
     - whole sign-off run on r9's final files made again
     - +9.4
     - 0
     - -100.0 ps (slow), -51.3 ps (fast)
     - 1 router marker
     - DRC passed
     - SIGNOFF OPEN, 22 passed
     - zither_ser_route.rst
   * - r10
     - zither_ser
     - ECO stage on r9's routed database; second detailed route stopped
     - +38.3 (second global route)
     - 0
     - -47.7 ps fast (second global route)
     - 1,878
     - stopped at 11 markers
     - 2,187 cells added
     - zither_ser_route.rst
   * - r11
     - zither_ser
     - whole flow from the floorplan, ECO repair and second route, GDS
     - +5.7
     - 0
     - -50.0 ps fast, -96.3 ps slow
     - 1,331 (first route), 1,698 (second)
     - 3 router markers
     - 222,864 um2 die box
     - zither_ser_route.rst
   * - s13
     - zither_ser
     - whole sign-off run on r11
     - -11.9 (1 endpoint)
     - -11.9
     - -96.3 ps (slow), -50.0 ps (fast)
     - 3 router markers
     - DRC passed
     - SIGNOFF FAIL, 22 passed (ir failed on its stale pending row only)
     - zither_ser_route.rst
   * - s13ir
     - zither_ser
     - ir alone on r11, after the stale pending row was removed
     - 
     - 
     - 
     - 
     - 
     - IR passed: 1.96% VDD, 1.84% VSS
     - zither_ser_route.rst
   * - b7
     - ser_bank
     - b6's flow rebuilt from an empty build folder on a new machine
       (commit d8783fa, ``make bank-views bank-gds THREADS=8``)
     - +16.8
     - 0
     - +4.7 ps fast
     - 0
     - 0 router markers
     - as b6
     - ser_bank_route.rst
   * - s14
     - ser_bank
     - whole sign-off run on b7
     - +20.2
     - 0
     - +4.7 ps
     - 0
     - no judged marker
     - SIGNOFF PASS, 28 passed, 720 s
     - ser_bank_signoff.rst
   * - x3
     - zither_ser
     - trial: long clock leaves split after the tree builder (b7 views)
     - +8.8 after trees; +22.6 at global route
     - 0
     - -17.4 ps after trees; -72.4 ps at global route
     - not read
     - not routed
     - stopped at the route stage's setup gate
     - zither_ser_route.rst
   * - r12
     - zither_ser
     - r11's flow again on b7's views, through the first detailed route
     - +26.6 (global route)
     - 0
     - -52.6 ps fast (global route)
     - as r11
     - 1 router marker
     - as r11
     - zither_ser_route.rst
   * - r12 E
     - zither_ser
     - r12's ECO stage as r11's (no split), second route, extracted
     - +5.7
     - 0
     - -50.0 ps fast, -96.3 ps slow
     - 1,698 (second)
     - 3 router markers
     - as r11, to the tenth
     - zither_ser_route.rst
   * - r12 C
     - zither_ser
     - r12's ECO stage with long clock leaves split; second detailed route
       not finished at the commit
     - -41.8 (second global route)
     - -41.8
     - -44.3 ps fast (second global route)
     - 1,903 (second)
     - 48 markers after 14 iterations, still running
     - 38 clock pins over 60 ps at global route (287 in E)
     - zither_ser_route.rst
   * - r12 F
     - zither_ser
     - as C with the unchanged clock nets' wires kept; second detailed route
       not finished at the commit
     - -3.6 (second global route, kept wires not estimated)
     - -3.6
     - -61.3 ps fast (same estimate)
     - 1,539 (second)
     - 84 markers after 10 iterations, still running
     - 1,260 clock nets kept
     - zither_ser_route.rst
   * - s15
     - zither_ser
     - whole sign-off run on r12 E (GDS with b7's partition)
     - -11.9
     - -11.9
     - -50.0 ps fast, -96.3 ps slow
     - 1,698 (second)
     - 3 router markers, DRC passed
     - SIGNOFF OPEN, 23 passed, as s13
     - zither_ser_route.rst
   * - b8
     - ser_bank
     - rebuilt from synthesis with a hold margin of 12 ps at global route
     - +20.2
     - 0
     - +4.7 ps
     - 0
     - no judged marker
     - databases identical to b7 (hold was already met at global route, so the margin did nothing)
     - ser_bank_signoff.rst
   * - s16, rel_bank
     - ser_bank
     - whole sign-off run on b8; release run on b7
     - +20.2
     - 0
     - +4.7 ps
     - 0
     - no judged marker
     - SIGNOFF PASS, 29 passed (both)
     - ser_bank_signoff.rst
   * - t1, t2
     - zither_ser
     - trials of the tree stage: scan order by leaf (t1), and leaves split (t2)
     - +29.6 and -29.1 (global route)
     - 0 and -37.6
     - -60.2 and -61.0 ps fast (global route)
     - 1,590 and 2,012
     - not routed
     - hold buffers 4,456 and 4,354 (r12: 5,887)
     - zither_ser_route.rst
   * - j1, i1 to i4
     - zither_ser
     - trials of the repair on r12 E's first route: taps balanced, wires kept
     - +28.6 (after the repair, extracted and estimated)
     - 0
     - +5.0 ps fast (same)
     - not read
     - i4 stopped at 6,124 after two iterations
     - port registers 87.9 -> 53.5 ps spread (j1)
     - zither_ser_route.rst
   * - r13
     - zither_ser
     - b8's views, scan order by leaf, through the first detailed route
     - +23.8 (global route)
     - 0
     - -62.6 ps fast (global route)
     - 1,741
     - 8 router markers after 8,861 s
     - 4,306 hold buffers after the trees
     - zither_ser_route.rst
   * - e3, se0a to se0e
     - ser_bank, ECO revision
     - netlist ECO on the routed base b7, placed and globally routed; detailed
       route not finished
     - +10.9 (placement estimate)
     - 0
     - -12.5 ps fast (placement estimate)
     - 7
     - stopped at 1,285 markers (DRT-1231)
     - 1,299 cells added, 0 moved; equiv and rtl passed before routing
     - ser_bank_eco.rst
   * - r13 repair, second try
     - zither_ser
     - repair stage renamed; untouched nets keep the first route's guides,
       every wire removed and routed again in detail; stopped after three
       passes
     - +28.3 (after the repair, extracted and estimated)
     - 0
     - +5.0 ps fast (same)
     - not read
     - 40,257, 22,365, 22,505 markers after the first three passes
     - 1,628 cells added, 117 moved
     - zither_ser_route.rst
   * - e6
     - ser_bank, ECO revision
     - e3's edits, every net routed again in its kept guides; stopped in the
       eighth pass
     - +10.9 (placement estimate)
     - 0
     - not read
     - 7
     - 25 markers from the fifth pass
     - 1,299 cells added
     - ser_bank_eco.rst
   * - e7
     - ser_bank, ECO revision
     - e6 by make on 12 threads, passes ended at 16; stopped for time
       after the seventh pass
     - +10.9 (placement estimate)
     - 0
     - not read
     - 7
     - the same markers as e6 to the fifth pass (25)
     - 1,299 cells added
     - ser_bank_eco.rst
   * - e8, se8
     - ser_bank, ECO revision
     - e6's route by make on 8 threads, 8 passes; final files, GDS, views
       and sign-off
     - -479.5 (extracted; se8 -479.5)
     - -24,374
     - -0.2 ps fast (se8)
     - 7
     - 2 markers (se8: routing fails on them)
     - 1,299 cells added; se8 SIGNOFF FAIL
     - ser_bank_eco.rst
   * - r13 repair, third try, s17
     - zither_ser
     - hold repair with hold cells (518 HB4xp67), every net routed again in
       20 passes, finished, GDS, whole sign-off
     - -323.2 (s17)
     - not read
     - -56.1 ps slow, -130.3 ps fast (s17)
     - not read
     - 88 markers; s17 DRC and LVS fail on them
     - 931 cells added, 117 moved; s17 SIGNOFF FAIL
     - zither_ser_route.rst
   * - e9
     - ser_bank, ECO revision
     - full global route after the edits; stopped after six passes
     - -34.0 (global route)
     - -690
     - +4.9 ps fast (global route)
     - 0
     - 484 markers after six passes
     - 1,299 cells added
     - ser_bank_eco.rst
   * - e10, se10
     - ser_bank, ECO revision
     - e9 with one site of padding beside each new cell; routed, final
       files, GDS, views and sign-off
     - -26.3 (extracted; se10 -23.2)
     - -338
     - +4.4 ps fast (se10)
     - 0
     - 0 markers after 11 passes; se10 routing, DRC and LVS pass
     - 1,302 cells added; se10 SIGNOFF FAIL on slack, port buffers,
       eco_cells and record
     - ser_bank_eco.rst
   * - e11, se11
     - ser_bank, ECO revision
     - e10 with new pins behind the ports' buffers and a global-route
       repair free outside the clock; routed, final files, GDS, views and
       sign-off
     - -9.9 (extracted and se11)
     - -18
     - +4.0 ps fast (se11)
     - 0
     - 0 markers after 10 passes; se11 routing, DRC and LVS pass
     - 1,303 cells added; se11 SIGNOFF FAIL on slack and 3 port buffers,
       eco_cells and record open
     - ser_bank_eco.rst
   * - sz1
     - zither_ser, ECO revision
     - ECO top from r13's final DEF with e10's partition, whole sign-off
     - -323.2 (as s17)
     - not read
     - -130.3 ps fast (as s17)
     - not read
     - 88 markers (as s17)
     - frozen 7 of 7 pass; SIGNOFF FAIL with s17's misses
     - ser_bank_eco.rst
   * - b9, s18, rel_bank
     - ser_bank
     - rebuilt from an empty folder on a new machine; whole sign-off and release runs
     - +20.2
     - 0
     - +4.7 ps
     - 0
     - 0 router markers; DRC and LVS pass
     - SIGNOFF PASS, 29 passed (both); figures as s14
     - ser_bank_signoff.rst
   * - e12, se12
     - ser_bank, ECO revision
     - port buffers of the stage's own, global-route repair to 15 ps, threshold swap on the routed database; final files, views, sign-off
     - +22.3 (se12; -12.7 before the swap)
     - 0
     - +3.7 ps fast (se12)
     - 0
     - 0 markers after 9 passes; se12 routing, DRC and LVS pass
     - 1,307 cells added or moved; se12 fails only on its two stale pending rows (removed), eco_cells and record open
     - ser_bank_eco.rst
   * - rel_eco_bank
     - ser_bank, ECO revision
     - release run on e12
     - +22.3
     - 0
     - +3.7 ps fast
     - 0
     - DRC and LVS pass
     - SIGNOFF FAIL, 28 passed; failed goals (eco_cells 1,307) and record
     - release.rst
   * - r14
     - zither_ser
     - r13's flow rebuilt on a new machine on b9's views, through the first detailed route, finished without the repair stage
     - +23.8 (global route); +13.5 extracted
     - 0
     - -62.6 ps fast (global route); -75.9 ps fast, -125.8 ps slow extracted
     - as r13
     - 8 markers after 11,372 s
     - figures up to global route equal to r13's
     - zither_ser_route.rst
   * - rel_top2, rel_eco_top
     - zither_ser, both revisions
     - release runs on r14
     - -2.6 (1 endpoint)
     - -2.6
     - -125.8 ps slow, -78.7 ps fast
     - routed
     - 8 markers; DRC and LVS pass (failing only on stale pending rows)
     - SIGNOFF FAIL, 21 passed (both)
     - zither_ser_route.rst, release.rst
   * - r14v
     - zither_ser
     - threshold swap on r14's routed database (193 swaps on 126 cells, no wire changed), finished
     - +33.5 (flow, extracted)
     - 0
     - -75.9 ps fast, -125.8 ps slow, unchanged
     - routed
     - 8 markers, as r14; slew 113 pins (311 before)
     - same layout as r14
     - zither_ser_route.rst
   * - rel_top3, rel_top4, rel_eco_top2
     - zither_ser, both revisions
     - release runs on r14v
     - +17.3
     - 0
     - -125.8 ps slow, -78.7 ps fast
     - routed
     - 8 markers; DRC and LVS pass
     - rel_top4 and rel_eco_top2: SIGNOFF FAIL, 23 passed; rel_top3: 21 passed (DRC and LVS failing on stale rows)
     - zither_ser_route.rst, release.rst
   * - r14d
     - zither_ser
     - design-rule stage on r14v's database (``drv.tcl``: ``ring_clk`` root wire buffered, ``repair_design``, 166 cells added, every net routed again in its guides; a first try with the untouched wires kept stood at about 4,950 markers), finished
     - +28.8 (flow, extracted)
     - 0
     - -75.3 ps fast, -125.2 ps slow
     - routed
     - 6 markers after 4,515 s; slew 13 pins, capacitance 0
     - same placement as r14
     - zither_ser_route.rst
   * - rel_top5, rel_eco_top3
     - zither_ser, both revisions
     - release runs on r14d
     - +10.2
     - 0
     - -125.2 ps slow, -89.7 ps fast
     - routed
     - 6 markers; DRC and LVS pass
     - SIGNOFF FAIL, 23 passed (both)
     - zither_ser_route.rst, release.rst
   * - r14e
     - zither_ser
     - r14d's stage with 3 clock gates resized and 33 leaves split (settings off by default since)
     - +16.2 (sign-off, partial run)
     - 0
     - -88.2 ps fast, -188.0 ps slow
     - routed
     - 4 markers; clock-pin slew 179.4 ps on 2 pins
     - same placement as r14
     - zither_ser_route.rst
   * - r14f
     - zither_ser
     - r14d's stage with late taps trimmed (5 taps, 10 pads) and 184 hold cells, SDC before the parasitics (partial sign-off run r14f_partial)
     - +26.3 (sign-off, partial run)
     - 0
     - -88.8 ps fast (``ring_in_data``), -12.7 ps slow
     - routed
     - 7 markers; port registers 49.5 ps (met); clock-pin slew 446.4 ps on 133 pins; 19 slew pins
     - same placement as r14
     - zither_ser_route.rst
   * - r14g
     - zither_ser
     - r14f's stage corrected for input budgets, with r14e's clock settings; every net routed again from a new global route by a fault (partial sign-off run r14g_partial)
     - +28.8 (sign-off, partial run)
     - 0
     - -39.2 ps fast, -42.8 ps slow
     - routed
     - 4 markers; port registers 66.9 ps slow (4 over); clock-pin slew 121.0 ps on 14 pins; 55 slew pins
     - same placement as r14
     - zither_ser_route.rst
   * - r14h
     - zither_ser
     - r14g's stage without the clock settings, with the same fault; stopped in its first detailed pass once the fault was found
     - not read
     - not read
     - not read
     - detailed route, stopped
     - not read
     - same placement as r14
     - zither_ser_route.rst
   * - r14i
     - zither_ser
     - r14d's first route with the design-rule stage, late taps trimmed (5 taps, 10 pads) and 233 hold cells, every net routed again in its guides (7 markers after 3,350 s at 14 threads); the release build
     - +24.2 (sign-off)
     - 0
     - -12.6 ps fast (40), -12.1 ps slow (6)
     - routed
     - 7 markers; port registers 48.5 ps (met); clock-pin slew 448.2 ps on 131 pins; 24 slew pins
     - same placement as r14
     - zither_ser_route.rst
   * - rel_top6, rel_eco_top4
     - zither_ser, both revisions
     - release runs on r14i
     - +24.2
     - 0
     - -12.1 ps slow, -12.6 ps fast
     - routed
     - 7 markers; DRC and LVS pass
     - SIGNOFF FAIL, 23 passed (both)
     - zither_ser_route.rst, release.rst
   * - r14s
     - zither_ser
     - r14i with the new swap stage (threshold flavours only, no wire changed): 188 cells slower on paths into 190 register inputs under 5 ps of hold, 9 drivers faster for slew, 22 clock pads and buffers swapped; partial sign-off r14s_partial
     - +25.0 (sign-off)
     - 0
     - +1.6 ps fast, +2.6 ps slow: met
     - routed
     - 7 markers (r14i's wires); port registers 48.3 ps (met); clock-pin slew 448.2 ps on 131 pins; 8 slew pins
     - same placement as r14
     - zither_ser_route.rst
   * - rel_top7, rel_eco_top5
     - zither_ser, both revisions
     - release runs on r14s (at 57a176f)
     - +25.0
     - 0
     - +1.6 ps fast, +2.6 ps slow: met
     - routed
     - 7 markers; DRC and LVS pass
     - SIGNOFF FAIL, 24 passed (both); slack passes
     - zither_ser_route.rst, release.rst
   * - r14j
     - zither_ser
     - r14i's edits with a 0.15 um routing obstruction on M2 to M4 along the notch's vertical edge, every net routed again (2,698 s at 10 threads); not carried further
     - +23.2 (flow, extracted)
     - 0
     - -13.3 ps fast, -27.9 ps slow (flow, before any swap)
     - routed
     - 14 markers (13 at the notch edge on M4 and M6)
     - same placement as r14
     - zither_ser_route.rst
   * - r14k
     - zither_ser
     - r14j with the obstruction on M2 to M7 (route 2,879 s, 0 markers), then the swap stage (third version, 2,167 s); the release build
     - +28.4 (sign-off)
     - 0
     - +2.3 ps fast, +3.1 ps slow: met
     - routed
     - 0 markers; port registers 50.7 ps (met); clock-pin slew 449.9 ps on 136 pins; 7 slew pins
     - same placement as r14
     - zither_ser_route.rst
   * - rel_top8, rel_eco_top6
     - zither_ser, both revisions
     - release runs on r14k (at 960a66c)
     - +28.4
     - 0
     - +2.3 ps fast, +3.1 ps slow: met
     - routed
     - 0 markers; DRC and LVS pass
     - SIGNOFF FAIL, 25 passed (base); ECO: SIGNOFF FAIL, 25 passed; slack and routing pass
     - zither_ser_route.rst, release.rst
   * - r14p
     - zither_ser
     - r14k's design-rule database with the swap stage judging the partitions' input pins under 10 ps (2,342 s); the release build
     - +28.4 (sign-off)
     - 0
     - +2.3 ps fast, +3.1 ps slow: met; flat timing +0.3 ps fast: met
     - routed
     - 0 markers; port registers 50.7 ps (met); clock-pin slew 449.9 ps on 136 pins; 7 slew pins
     - same placement as r14
     - zither_ser_route.rst, checks.rst
   * - eqdiag
     - zither_ser
     - r14k's final database with the 32 partition scan_in pins joined to their ports (diagnosis, equiv and rtl only)
     - not run
     - not run
     - not run
     - routed
     - equiv and rtl pass (every output, register and macro input proved)
     - same placement as r14
     - zither_ser_route.rst
   * - r15c
     - zither_ser
     - r14k's stages with the design-rule stage entering the partitions from their ports (620 repeaters); route 4,379 s; stopped in the swap stage
     - -319.3 (flow, extracted; a fault in the step and the way out's hops)
     - -2,989.4
     - -97.7 ps fast, -157.8 ps slow (flow, before any swap)
     - routed
     - 19 markers at the bend
     - same placement as r14
     - zither_ser_route.rst
   * - r15s
     - zither_ser
     - r14k's stages with the design-rule stage's hold limit in ps, partitions' inputs judged, gates resized and 33 leaves split (1,558 hold cells); stopped in its eighteenth routing pass
     - +156.2 (global route)
     - 0
     - -78.8 ps fast (global route, before routing)
     - routed, not converged
     - 277 markers after pass 16, 867 after pass 17
     - same placement as r14
     - zither_ser_route.rst
   * - top_pf (eqpf)
     - zither_ser
     - placement from r14's synthesis with TOP_SCAN_PARTITION_FIRST=1, trees and a judging global route
     - -94.7 (global route; the port hops into bank 7)
     - -467.6
     - -128.2 ps fast (global route)
     - 2,302 (default placement: 1,658)
     - equiv and rtl pass on the placed database; scan shift 37 chains pass
     - as r14
     - zither_ser_route.rst
   * - rel_top9, rel_eco_top7
     - zither_ser, both revisions
     - release runs on r14p (at 5d69a96)
     - +28.4
     - 0
     - +2.3 ps fast, +3.1 ps slow: met
     - routed
     - 0 markers; DRC and LVS pass
     - SIGNOFF FAIL, 25 passed (base); ECO: SIGNOFF FAIL, 25 passed; slack and routing pass
     - zither_ser_route.rst, release.rst
   * - b10
     - ser_bank
     - the mended RTL of ea48e39 routed, final files and views; outline sized from the new cell area
     - +12.0 (extracted)
     - 0
     - +5.7 ps fast
     - 0
     - 0 router markers
     - 64.368 x 118.8 um (7,646.9 um2 against 7,493): goals and IR fail; not kept
     - ser_bank_signoff.rst
   * - b11, s19, rel_bank2
     - ser_bank
     - the mended RTL with the frozen outline (3b4a0e4), whole sign-off with --record at 8b5315b, release run
     - +20.2
     - 0
     - +5.6 ps fast
     - 0
     - 0 router markers; DRC and LVS pass
     - s19 SIGNOFF PASS, 27 passed; rel_bank2 SIGNOFF PASS, 28 passed; 63.072 x 118.8 um, 56.5% start; 17,248 cells at synthesis
     - ser_bank_signoff.rst
   * - tj0, tj1, tj2
     - zither_ser
     - judging global routes of the top RTL before and after ea48e39 on partition views of the RTL before it
     - +23.0; -35.7; -54.5 (global route)
     - 0; -35.7; -62.0
     - -59.5; -143.5; -111.6 ps fast (global route)
     - 1,998; 1,523; 1,533
     - not routed
     - as r14
     - zither_ser_route.rst
   * - r16, st1
     - zither_ser
     - the mended RTL on b11's views, THREADS=8: placed, trees, first route, threshold swap (3b4a0e4 to 8b5315b); design-rule stage with the corner box, swap, final files (6662e0d); whole sign-off st1
     - +142.6 (placement); -46.5 (global route); -108.9 extracted, -13.0 after the swap; +23.8 (st1)
     - 0 (st1)
     - +2.9 ps fast, +7.3 ps slow (st1); flat -5.8 ps fast on 3 paths
     - 1,631
     - 1 marker after the first route; 0 after the design-rule stage's route (2,845 s); DRC and LVS pass
     - SIGNOFF FAIL, 23 passed; ir failed (VSS 2.019%); equiv, rtl, clocks, electrical, record open; 28,752 cells placed
     - zither_ser_route.rst, checks.rst
   * - e13, se13
     - ser_bank, ECO revision
     - the ECO on b11 (8b5315b), routed, threshold swap, final files, views, sign-off
     - +9.6 (se13; -12.3 before the swap)
     - 0
     - +5.4 ps fast (se13)
     - 0
     - 0 markers; routing, DRC, LVS and IR pass
     - SIGNOFF FAIL, 26 passed; electrical (87 slew pins, 0.356 ns), eco_cells 1,295 and record open
     - ser_bank_eco.rst
   * - e14, se14, se15
     - ser_bank, ECO revision
     - the ECO on b11 with the slew repair on the global route (37da735), routed, threshold swap, final files, views, sign-off
     - +21.9 (se15; -27.4 before the swap)
     - 0
     - +5.1 ps fast (se15)
     - 0
     - 0 markers; routing, DRC, LVS, IR and slew pass
     - se14 SIGNOFF FAIL on a stale pending row only; se15 SIGNOFF OPEN, 27 passed; eco_cells 1,304 and record open
     - ser_bank_eco.rst
   * - b12a
     - ser_bank
     - the throughput candidate with 16-record side queues and two 32-entry list write queues (bf2db58), THREADS=8
     - not reached
     - 
     - 
     - 
     - not routed: the trees' detailed placement failed (DPL-0036)
     - 3,620 um2 of cells, 76.1% start; not kept
     - bench.rst
   * - b12b
     - ser_bank
     - the throughput candidate with 12-record side queues and a shared write array of 24 (ef3ad8f), THREADS=8, and a trial sign-off
     - -60.6 at global route, +5.8 after its repair, +9.1 extracted
     - 0
     - +6.5 ps fast
     - 0
     - 0 router markers (2,156 s); DRC, LVS, IR pass in the trial
     - 3,002 um2 of cells, 63.1% start: CI's floorplan check fails (55 +-2); not kept
     - bench.rst
   * - sz3
     - zither_ser, ECO revision
     - r16's final DEF with e14's abstract and GDS (make eco-top), whole sign-off
     - +23.8
     - 0
     - +0.5 ps fast; flat -12.7 ps fast on 3 paths
     - none (the base top's route)
     - 0 markers; DRC and LVS pass
     - SIGNOFF FAIL, 23 passed; ir failed (VSS 2.010%); equiv, rtl, clocks, electrical, levels, record open
     - zither_ser_route.rst, checks.rst
   * - s20
     - ser_bank
     - b11 signed off again with the testbench's new workload draws, write array stress and ring rounds
     - +20.2
     - 0
     - +5.6 ps fast
     - 0
     - 0 router markers; DRC and LVS pass
     - SIGNOFF PASS, 29 passed; bench 603 cycles (no goal at the partition)
     - ser_bank_signoff.rst
   * - se16
     - ser_bank, ECO revision
     - e14 signed off again with the new testbench
     - +21.9
     - 0
     - +5.1 ps fast
     - 0
     - 0 markers; routing, DRC, LVS, IR and slew pass
     - SIGNOFF OPEN, 28 passed; eco_cells 1,304 and record open
     - ser_bank_eco.rst
   * - r17, st2
     - zither_ser
     - r16's first route with the design-rule stage again (cb8fdd1): ring_clk buffers 10 um clear of large clock buffers, hold cells at 14 partition scan inputs; swap, final files; whole sign-off st2
     - +30.3 after the design-rule route, +21.4 after the swap; +22.4 (st2)
     - 0 (st2)
     - +3.2 ps fast, +5.4 ps slow (st2); flat -2.0 ps fast on 3 paths into partition data inputs
     - none (r16's first route)
     - 0 after the design-rule stage's route (15 passes, 2,680 s); DRC and LVS pass
     - SIGNOFF OPEN, 23 passed; ir (VSS 2.0156%), equiv, rtl, clocks, electrical, goals (603 cycles), record open
     - zither_ser_route.rst, checks.rst
   * - sz4
     - zither_ser, ECO revision
     - r17's final DEF with e14's abstract and GDS (make eco-top), whole sign-off
     - +22.4
     - 0
     - +3.2 ps fast; flat -3.5 ps fast on 10 endpoints
     - none (the base top's route)
     - 0 markers; DRC and LVS pass
     - SIGNOFF OPEN, 23 passed; ir (VSS 2.0063%), equiv, rtl, clocks, electrical, levels, goals, record open
     - zither_ser_route.rst, checks.rst
