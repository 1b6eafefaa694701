r20: the tile's placement density, and the tile of the current RTL signed off
=============================================================================

The tile of commit d8a371a's RTL stopped in r19 in its global route stage, at -397.2 ps after every repair tried
there. r20 takes the cause to placement. Commit 8b691e5 raises the tile's placement density from 0.45 to 0.60 and
changes nothing else. Both tile levels then pass sign-off.

The cause
---------

The tile's floorplan leaves the top's logic two places: the center between the inner nodelets, and the band of
15 rows under the nodelets. Over the nodelets the top has only M7, which is vertical and carries power straps, so
a net from the band to the center has to run along the band. The band is 4.6 um high.

The global placement log of r19 gives the sizes. The movable cells take 4,361 um2 before padding and before the
timing-driven repair, which added 283 um2. The center's free area is 8,955 um2: 90.73 by 104.76 um, less the
overflow queue's two macros. At the target density of 0.45 (0.475 after the timing-driven step), the center
holds about 4,250 um2, which is less than the top's logic with its padding. Global placement therefore moved the
cells with the weakest pull out of the center, and those were the switch's input buffers of the outer nodelets.

A count by region on r19's global placement (a by-hand census of instance origins, not committed) found 430
instances of ``u_context_switch`` in the band under nodelet 1 and 424 under nodelet 2, 157 and 155 um2. Under
the outer nodelets there were none. In the center the count was 5,121 instances and 3,447 um2 of cells. The
record of r19 describes what followed: after the clock stage, the band under each inner nodelet also held about
170 clock cells and 116 hold buffers, and the global router took those buffers' nets to the center round the
nodelets.

So each of r19's forms failed in its own way:

- Repair on placement estimates does not see the detour.
- Repair on the global route meets it on every net.
- A soft blockage over the inner bands moved the same cells under the outer nodelets, because the center was
  still full.

The change
----------

With a target density of 0.60, the center holds about 5,370 um2, which is more than the padded and repaired
logic. The bands keep the memory-port buffers, which belong under their nodelets. A second setting, 0.70, was
started beside 0.60 to see the margin. It was stopped in its clock stage once 0.60 had been judged, and it was
not judged itself.

Census of the global placement at 0.60 (by hand, the same script):

.. list-table:: Top cells by region after global placement (instances / um2)
   :header-rows: 1

   * - Group
     - band 0
     - band 1
     - center
     - band 2
     - band 3
   * - ``u_context_switch``, r19 (0.45)
     - 0
     - 430 / 157
     - 5,121 / 1,862
     - 424 / 155
     - 0
   * - ``u_context_switch``, r20 (0.60)
     - 0
     - 0
     - 5,983 / 2,177
     - 0
     - 0
   * - all cells, r19 (um2)
     - 19
     - 224
     - 3,447
     - 232
     - 19
   * - all cells, r20 (um2)
     - 18
     - 19
     - 3,907
     - 19
     - 19

The judgement was made at the first global route after the clock stage. It was run by hand on r20's clock-stage
database, with the layer settings and pin access of the tile's global route stage and no repair. It read
-31.36 ps setup, -12.21 ps hold and TNS -2,804 ps, with no overflow. On r19's database the same point had read
-721.75 ps. After that, make took the tile to the end.

The run
-------

First, ``make tile-cts TILE_THREADS=12`` ran in a worktree whose tree equals commit 8b691e5. Then
``make -j3 signoff THREADS=14 TILE_THREADS=12 SIGNOFF_THREADS_nodelet=3 SIGNOFF_THREADS_tile=10`` of commit
8b691e5 ran in the same build folder, from 14:11 to 15:57 UTC on 2026-12-25. That folder held r19's nodelet stages
and views, which are unchanged since commit 50676b0, so make redid none of them. The tile ran again from
synthesis, since its setup file had changed.

It is not a run from an empty folder. The nodelet is r19's, and ``closing_run`` stays open.

.. list-table:: The tile's stages, r19 (commit 2c41fc9) against r20 (commit 8b691e5)
   :header-rows: 1

   * - Stage
     - r19
     - r20
   * - global placement, placement
     - placement -304.5 ps (ideal clocks; the worst path is a scan input timed against the nodelet's macro
       clock tree delay)
     - the same, -304.3 ps; 108 s and 54 s
   * - clock stage, on estimates
     - setup -0.23 ps, hold +1.40 ps, 1,007 hold buffers, 1,238 s
     - setup +0.24 ps, hold +2.44 ps, 549 hold buffers, 549 s
   * - global route stage
     - -397.2 ps, TNS -17,483 ps, hold +2.63 ps, 2,223 s; stopped there
     - repair on estimates to +0.44 ps; the route's parasitics then read -43.22 ps on 51 endpoints; the repair
       on the route itself ended the stage at setup +0.23 ps, hold +5.00 ps, no overflow, 715 s
   * - detailed route
     -
     - 2,296 s
   * - change order
     -
     - extraction -25.50 ps and hold -1.45 ps; setup repair to +10.57 ps, 70 hold buffers to +4.04 ps; the route
       after it ended with 0 markers; 712 s
   * - finishing, GDS
     -
     - 21 s, 12 s

Sign-off
--------

``SIGNOFF PASS nodelet`` (28 passed) again, on r19's nodelet. Its figures are r19's: setup +9.97 ps and hold
+6.95 ps.

``SIGNOFF PASS tile`` (29 passed):

.. list-table:: The tile, r18 (earlier RTL) against r20 (sign-off)
   :header-rows: 1

   * - Figure
     - r18
     - r20
   * - setup at SS
     - +11.2 ps
     - +11.41 ps (``u_nodelet1/relay_inner_egress_data[92]`` to ``u_context_switch.ingress_credits[11]``)
   * - hold (worst over modes and corners)
     - +3.7 ps
     - +1.85 ps at FF in func and capture (``net_in_data[1]`` to an entry of the network buffer)
   * - functional drop at 1.25 x peak, VDD / VSS
     - 1.169% / 1.141%
     - 1.129% / 1.170% (at most 1.6%)
   * - power
     - 448.1 mW
     - 446.97 mW
   * - cell area of the top
     - 4,515 um2
     - 4,404.4 um2
   * - wire length of the top
     - 304,706 um
     - 255,396 um
   * - die
     - 78,709 um2
     - 78,898 um2
   * - cells synthesised (top)
     - 18,575
     - 18,569
   * - mutants, all and control
     -
     - 29 of 30 and 19 of 20. The survivors are ``read_enable`` of nodelet 0's high ingress queue stuck at 1,
       and ``!reading`` stuck at 1 in the unpacker's ``start_spill``. ``make formal`` proves both harmless
       (runs/r13). The second is "set aside" in some CI runs and "survived" in this one
   * - coverage, lines and branches
     -
     - 99.755% and 99.819%

The project's own checks
------------------------

``make signoff`` ends in failure, since ``measure`` fails on partition skew, the known miss. Every other own check
passes: hop, the three reset simulations, and the chain check and scan simulation of both levels.

- Flat timing over four nodelets and the top, in every mode and corner, is met:

  - SS: func and capture, setup +10.11 ps and hold +11.41 ps; shift, +113.85 ps and +27.89 ps.
  - FF: func and capture, setup +286.40 ps and hold +1.85 ps; shift, +51.35 ps and +3.27 ps.

- Hold-buffer share: nodelet 2.20%, top 2.51%, tile 2.25%, against under 8%.
- SLVT share: nodelet 7.21%, top 9.36%, tile 7.51%, against at most 32%.
- Utilization: nodelet 61.3%, the top 31.8%, the tile 53.4%.
- Router markers left by the last route: 0 at both levels.
- Shift-mode drop at 50% toggle:

  - Nodelet: 0.241% (VDD) and 0.221% (VSS).
  - Tile: 0.420% and 0.657%, at 163.5 mW.
  - Drop maps: ``runs/tile_ir_func.png`` and ``runs/tile_ir_shift.png``.

- Partition skew (**missed**, against 30 ps):

  - SS, func and capture: 34.9, 41.6, 40.0 and 46.2 ps (nodelets 0 to 3).
  - SS, shift: 34.3, 45.3, 30.6 and 14.5 ps.
  - FF, func and capture: 45.1, 36.0, 22.0 and 17.2 ps.
  - FF, shift: 10.2, 17.1, 15.2 and 12.1 ps.

  The largest skew falls from r18's 74.9 ps to 46.2 ps. Nothing in the clock stage was changed for it, and
  where the gain comes from has not been looked into.

Pictures: ``runs/tile_place.png`` (placement) and ``runs/tile_final.png`` (finished tile), both from r20.

What stays open
---------------

- Partition skew, up to 46.2 ps at SS and 45.1 ps at FF (``boundary_skew``).
- A ``make signoff`` from an empty folder (``closing_run``).
- The five-cycle rate against read latency (``context_rate_latency``).
- Tile hold at sign-off is +1.85 ps, thinner than r18's +3.7 ps. It is a top path from a network input, and
  it meets the limit.
