Runs
====

Each row is one run that decided something; its record is the file named in the first column. Slack is at SS with
ideal clocks and estimated wires until a clock tree exists, and from sign-off's extraction once a level is routed.
Rows r01 to r03 come from the flow of commit cc1ac18 (the last r03 row from commit 84be6e7), r04 and r05 from the flow of
commit 3c5ba56 (r05 with the constraint change that it records), r06 from the flow of commit 08ce8d1 (its change order with the ECO stage of commit a1c0ded), r07 from that of commit
b42fd45 and the tie change of commit 3736b22, r08 from commits 1942267 to c611a95 (its record names each), r09 from commits b1ecc78 to 3512e15, r10 from commits 927c4d7 to 144364e, r11 from commits 6113626 to 385b632 (its
signed-off tiles are r10's routed database with the change-order stages of commits 5eb81e1 and 8f11bbc), r12 from commits 1c6cfa2 to b975c61 (its tile is r10's routed database with
the change-order stage of commit b975c61 and the nodelet rebuilt by make), r13 from commits 77334c9 to 08a48a9 (the tile
by make from synthesis on r12's nodelet), r14 from commit f0abe4f (both levels by ``make -j3 signoff`` from an empty
build folder), r15a from commit df980c0 (``make -j3 signoff`` from an empty build folder), r15b from commit 1a051d3
(the tile from its clock stage on r14's nodelet and placement), r16 from commit 113fc4a (``make -j3 signoff``
from an empty build folder) with the tile's change order again from commit 258b8ba, r17 from commit 42d0947 and
r18 from commit 9682ce1 (each ``make -j3 signoff`` in a copy of the previous run's folder, which redid the tile's
change order and what follows it), and r19 from commits d8a371a to 2c41fc9 (``make -j3 signoff`` from an empty
build folder, restarted in it after each stop; its record names the commit of each row), r20 from commit 8b691e5
(the tile from synthesis by ``make -j3 signoff`` in a copy of r19's folder, on r19's nodelet), and r21 from the same
commit (``make -j3 signoff`` from an empty build folder, without a restart).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01, THREADS 32
     - nodelet
     - synthesis
     -
     -
     -
     -
     -
     - 8,748
   * - r01, THREADS 16
     - nodelet
     - synthesis
     -
     -
     -
     -
     -
     - 7,442
   * - r02, ripple carries
     - nodelet
     - global placement
     - -192.9
     - -13,833
     -
     -
     -
     -
   * - r02, Kogge-Stone, ABC 1,111 ps
     - nodelet
     - placement
     - -0.4
     - -0.4
     -
     -
     -
     -
   * - r02, ABC 750 ps
     - nodelet
     - placement
     - 34.1
     - 0
     -
     -
     -
     -
   * - r02, slews 160 ps
     - nodelet
     - placement
     - 55.3
     - 0
     - -19.8 (FF, no tree)
     - 0 (trial route)
     - not run
     - 4,213 with taps
   * - r03
     - tile
     - placement
     - -0.16
     - -0.16
     - -20.3 (no tree)
     - 0 (trial route)
     - not run
     - 63,582 with nodelets
   * - r03, switch holds a granted context at init
     - tile
     - placement
     - 1.72
     - 0
     - -20.2 (no tree)
     - not run
     - not run
     - 63,367 with nodelets
   * - r04, first full pass
     - nodelet
     - sign-off
     - -36.7
     - -422
     - +3.0 (FF)
     - 0
     - 0
     - 5,104
   * - r05, clock tree on the routed nodelet's views
     - tile
     - clock tree
     - -17.8 (during repair)
     -
     -
     -
     - not run
     -
   * - r06, second pass
     - nodelet
     - sign-off
     - -17.5
     - -115
     - +1.9
     - 0
     - 0
     - 5,116
   * - r06, change order
     - nodelet
     - sign-off
     - -0.03 (shift)
     - -0.03
     - +7.5
     - 0
     - 0
     - 5,125
   * - r07, hold repair with delay cells
     - tile
     - clock tree
     - +0.2
     - 0
     - -4.2
     -
     - not run
     -
   * - r07, first global route
     - tile
     - global route (stopped)
     -
     -
     -
     - 51,627
     - not run
     -
   * - r07, one tie cell an edge
     - tile
     - global route of the placed tile
     -
     -
     -
     - 0
     - not run
     -
   * - r08, nodelet rebuilt
     - nodelet
     - detailed route (change order stopped, RSZ-0074)
     - -17.5
     -
     - +1.9
     - 0
     - 0 router markers
     -
   * - r08, tile tree balanced
     - tile
     - global route (stopped with the machine)
     - -6.2
     -
     -
     - not converged
     - not run
     -
   * - r09, nodelet rebuilt on the new machine
     - nodelet
     - sign-off (SIGNOFF PASS)
     - +12.3
     - 0
     - +8.3
     - 0
     - 0 router markers, 0 judged DRC markers
     - 5,124 (61.3%)
   * - r09, tile global route of its own
     - tile
     - global route
     - -51.6
     - -3,675
     - +3.6
     - 0
     - not run
     -
   * - r09, first tile route
     - tile
     - sign-off (SIGNOFF FAIL)
     - -65.3
     - -15,520
     - -5.0 (func, FF); -561 (shift, SS)
     - 0
     - 1 router violation, 60,257 DRC markers
     - 4,795 (the top's cells)
   * - r10, nodelet views and GDS written again
     - nodelet
     - sign-off (SIGNOFF PASS)
     - +12.3
     - 0
     - +8.3
     - 0
     - 0 router markers, 0 judged DRC markers
     - 5,124 (61.3%)
   * - r10, tile grid, merge and second route
     - tile
     - sign-off (slack open)
     - -38.4
     - -3,772
     - -12.9 (func, FF); -10.3 (shift, FF)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 4,826 (the top's cells)
   * - r11, third clock stage (top's branches balanced to their median, nodelets 10 ps early)
     - tile
     - clock tree (stopped at global route, -90.4 ps)
     - -77.0
     - -13,532
     - -41.9
     -
     -
     -
   * - r11, change order on the second route (threshold swaps by odb)
     - tile
     - sign-off (slack open)
     - -23.3
     - -254
     - -12.9 (func, FF); -10.3 (shift, FF)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 4,826 (the top's cells)
   * - r11s, change order with sizing, hold repair and rerouted nets
     - tile
     - sign-off (slack open)
     - -26.8
     - -240
     - met
     - 0
     - 0 router violations, 0 judged DRC markers
     - 4,838 (the top's cells)
   * - r12, nodelet link outputs at 250 ps
     - nodelet
     - change order (stopped: RSZ-0074, setup -17.3 ps)
     - -22.5
     -
     - -23.8
     - 0
     -
     -
   * - r12, nodelet link outputs at 300 ps
     - nodelet
     - sign-off (SIGNOFF PASS)
     - +11.4
     - 0
     - +4.7
     - 0
     - 0 router markers, 0 judged DRC markers
     - 5,148 (61.5%)
   * - r12a, second route with the rebuilt nodelet's views
     - tile
     - sign-off (stopped after slack, electrical and macros)
     - met
     - 0
     - -0.02 (shift, FF)
     - 0
     - 0 router violations
     -
   * - r12, the same with slew sizing, shift budgets in hold repair and the current abstract
     - tile
     - sign-off (SIGNOFF PASS)
     - +15.6
     - 0
     - +2.6
     - 0
     - 0 router violations, 0 judged DRC markers
     - 4,846 (the top's cells)
   * - r13, tile by make from synthesis (global route)
     - tile
     - global route
     - -33.8
     - -1,750
     - +5.0
     - 0
     -
     - 4,717 (the top's cells)
   * - r13, the same, detailed route
     - tile
     - detailed route (killed for memory in the ninth pass)
     -
     -
     -
     - 0
     - 47 router markers on M3 after eight passes
     -
   * - r14, nodelet by make from synthesis (every logged figure as r12's)
     - nodelet
     - sign-off (SIGNOFF PASS)
     - +11.4
     - 0
     - +4.7
     - 0
     - 0 router violations, 0 judged DRC markers
     - 5,148
   * - r14, tile by make from synthesis, grid stacks two cuts wide (global route)
     - tile
     - global route
     - -17.4
     - -483
     - +5.0
     - 0
     -
     -
   * - r14, the same, to sign-off
     - tile
     - sign-off (SIGNOFF PASS)
     - +10.6
     - 0
     - +3.0
     - 0
     - 0 router violations (seven passes), 0 judged DRC markers
     - 4,799 (the top's cells)
   * - r15a, make signoff from an empty folder, chains in leaf order (nodelet)
     - nodelet
     - sign-off (SIGNOFF FAIL, routing: one M4 marker)
     - +4.2
     - 0
     - +9.2
     - 0
     - 0 router violations, 1 marker in sign-off's routing check
     -
   * - r15a, the same (tile clock stage and global route)
     - tile
     - global route (stopped, GRT-0116)
     - -0.94 (clock stage)
     -
     - +2.87 (clock stage)
     - 19
     -
     -
   * - r15b, tile from the clock stage on r14's nodelet, chains by nearest leaf (global route)
     - tile
     - global route
     - -12.46
     - -328
     - +2.77
     - 0
     -
     -
   * - r15b, the same, detailed route and change order
     - tile
     - change order (stopped, DRT-1231)
     -
     -
     -
     - 0
     - 0 router markers after detailed route
     - 4,495 (the top's cells, routed)
   * - r16, make signoff from an empty folder, hold margin at the nodelets' inputs (nodelet)
     - nodelet
     - sign-off (SIGNOFF PASS; 29 passed under the release bars)
     - +11.4
     - 0
     - +4.7
     - 0
     - 0 router violations, 0 judged DRC markers
     - 5,148
   * - r16, the same (tile clock stage and global route)
     - tile
     - global route
     - -16.82
     - -690
     - +5.00
     - 0
     -
     -
   * - r16, the same, detailed route
     - tile
     - detailed route
     -
     -
     -
     - 0
     - 0 router markers after eight passes
     - 4,501 (the top's cells, routed)
   * - r16, the same, change order (commit 113fc4a)
     - tile
     - change order (DRT-1231, then 661 markers)
     - +10.66 (stage estimate)
     - 0
     - -5.23 (stage estimate, with the margin)
     - 0
     - 661 router markers after the whole-tile route
     -
   * - r16, the same, change order again (commit 258b8ba), and sign-off
     - tile
     - sign-off (SIGNOFF PASS)
     - +12.6
     - 0
     - +3.6
     - 0
     - 643 router markers (51 shorts) left by the whole-tile route; sign-off's deck passed on 161 of 803 windows
     - 4,515
   * - r17, change order with the tree's non-default rule off and a 20 ps margin on the nodelets' inputs
     - tile
     - sign-off (SIGNOFF PASS); flat setup at SS -8.24 ps
     - +11.2
     - 0
     - +3.6
     - 0
     - 0 router markers
     - 4,524
   * - r18, the same at the flow's 13 ps margin with leftover-pin buffers (release 1.0)
     - tile
     - sign-off (SIGNOFF PASS); flat timing met
     - +11.2
     - 0
     - +3.7
     - 0
     - 0 router markers
     - 4,515
   * - r19, decoder fix (commits d8a371a to 50676b0), 14 threads
     - nodelet
     - sign-off (SIGNOFF PASS)
     - +9.97
     - 0
     - +6.95
     - 0
     - 0 router markers
     - 5,157
   * - r19, tile global route of the flow of r18
     - tile
     - global route (stopped, DPL-0036)
     -
     -
     -
     - 0
     -
     -
   * - r19, tile global route, commit 87cef09
     - tile
     - global route
     - -920.8 (estimate)
     - -37,057
     - +2.6
     - 0
     -
     -
   * - r19, tile global route, commit 2c41fc9
     - tile
     - global route
     - -397.2 (estimate)
     - -17,483
     - +2.6
     - 0
     -
     -
   * - r20, placement density 0.60 (commit 8b691e5), first global route after the clock stage, no repair
     - tile
     - global route (by hand)
     - -31.4 (estimate)
     - -2,804
     - -12.2
     - 0
     -
     -
   * - r20, commit 8b691e5, 12 threads
     - tile
     - sign-off (SIGNOFF PASS); flat timing met
     - +11.4
     - 0
     - +1.9
     - 0
     - 0 router markers
     - 4,404
   * - r21, commit 8b691e5 from an empty folder, 14 and 12 threads
     - nodelet
     - sign-off (SIGNOFF PASS), equal to r19
     - +9.97
     - 0
     - +6.95
     - 0
     - 0 router markers
     - 5,157
   * - r21, commit 8b691e5 from an empty folder, 12 threads
     - tile
     - sign-off (SIGNOFF PASS); flat timing met; every figure equal to r20's
     - +11.4
     - 0
     - +1.9
     - 0
     - 0 router markers
     - 4,404
