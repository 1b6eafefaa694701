r19: the decoder fix, laid out from an empty folder
===================================================

``make -j3 signoff THREADS=14 TILE_THREADS=12 SIGNOFF_THREADS_nodelet=3 SIGNOFF_THREADS_tile=10``, started at
08:34 UTC on 2026-12-25 in an empty build folder on a new machine (the earlier build folders were gone), first of
commit d8a371a and then, after each stop below, of the commit that mended it, in the same folder, so that make
redid only the stages whose inputs had changed. The nodelet ran at 14 threads, since it ran alone.

Commit d8a371a changes the RTL in one place. The decoder raised ``load`` or ``store`` beside ``finish`` for a
load or store that names a register above 15, so such an instruction was performed (a store of zero at the local
home in ``+test=illegal_register``) although it ends the thread (design review, closure finding 22). Every class
that acts is now gated by ``legal``.

The nodelet
-----------

Three things stopped or changed the nodelet's run:

- **Change order, buffer removal.** The first setup repair pass crashed (signal 11 in
  ``Resizer::stitchTrees``, called from ``UnbufferMove``), which no ``catch`` can stop. Commit 3394883 leaves
  buffer removal out of that pass, as the second pass already did. The pass then went from -16.95 ps to
  +10.00 ps by sizing alone (118 cells), and the second pass reached +20.05 ps.
- **Hold inside the nodelet.** The budget asks for 6 ps above the hold uncertainty. From the change order's
  10 ps aim, sign-off read +4.7 ps in r14, r16 and r18. Commit 50676b0 sets that aim to 13 ps: 251 hold
  buffers, hold +12.93 ps and setup +19.21 ps on the change order's estimate before its whole route.
- The route after the change order ended at 0 markers. Stage times: detailed route 1,128 s, change order
  1,190 s, the whole nodelet to GDS 53 minutes.

``SIGNOFF PASS nodelet`` (28 passed; ``record`` wrote 15 figures):

.. list-table:: The nodelet, r18 against r19 (sign-off)
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - setup at SS
     - +11.4 ps
     - +9.97 ps
   * - hold (worst over modes, at FF)
     - +4.7 ps
     - +6.95 ps (shift), +8.2 ps (func and capture)
   * - cells synthesised
     - 29,896
     - 30,141
   * - die area
     - 14,846 um2
     - 14,889 um2
   * - cell area
     -
     - 5,156.6 um2
   * - power
     - 105.99 mW
     - 105.98 mW

The tile
--------

The tile's first stages ran as before (synthesis 16 s, placement 3 minutes, clock stage 1,238 s with 1,007 hold
buffers, setup -0.23 ps and hold +1.40 ps on its estimates). Its global route stage then needed four attempts:

.. list-table:: The tile's global route stage in r19
   :header-rows: 1

   * - Commit
     - Change
     - Result
   * - 8690790's parent (the flow of r18)
     - none
     - ``repair_design`` stopped the stage with ``DPL-0036`` on four BUFx16f wire buffers (``wire9557``,
       ``9558``, ``9563``, ``9564``) that it had put in the strip above nodelets 1 and 2, out of the
       legaliser's default reach of 500 sites and 100 rows
   * - 87cef09
     - new nets estimated from placement in that repair, then legalised with a wider reach
     - the stage ended, but setup read -920.8 ps on the global route at its end
   * - d779aef
     - the worst tenth of the nets by slack given preference in the congestion rounds
     - the first global route was unchanged (-721.75 ps before any repair); stopped
   * - 953e343, 8690790
     - the slew repair on the global route's parasitics, in rounds, each stop followed by the wide legalisation
     - every round stopped on two more wire buffers; the timing repair that followed made no progress in
       15 minutes (a full timing update at every move) and was stopped
   * - 2c41fc9
     - the first slew repair on placement estimates as at 87cef09, then, after the timing repair, one more setup
       repair on the global route's own parasitics (at most 400 iterations)
     - the timing repair on placement estimates ended at +0.015 ps with 197 hold buffers; the route after it
       read -920.75 ps again on 131 endpoints. The repair on the global route took it to -343.19 ps (58
       endpoints; 961 cells resized, 68 buffers) in about 15 minutes, and the stage ended at -397.20 ps, TNS
       -17,483 ps and hold +2.63 ps (2,223 s). The make was stopped there, before the detailed route

**The cause.** The worst path at the end of 87cef09's stage runs from ``u_nodelet2/relay_inner_egress_data[103]``
through the switch's input buffer of nodelet 3 to ``switch_ingress_data[487]`` in the center:

.. code-block:: text

     9   85.6  437.5  634.3 1125.4 ^ u_nodelet2/relay_inner_egress_data[103] (nodelet)
     1    0.7  255.9  418.4 1543.8 v _20216_/Y (INVx1_ASAP7_75t_SL)
     1   81.5   29.7   40.1 1722.4 v place4762/Y (BUFx6f_ASAP7_75t_L)
     6   15.8  123.6  858.7 2581.1 v wire7583/Y (BUFx16f_ASAP7_75t_SL)
                            -920.8   slack (VIOLATED)

``place4762`` stands at (467.3, 4.1) um in the south band under nodelet 2, and its load ``wire7583`` at
(405.6, 32.7) um in the center, 91 um away. The net's guides run east along the band to x = 564 um, up the
channel between nodelets 2 and 3 to the core's top edge, west along the strip above nodelet 2 and down into the
center: 81 fF. The first global route, before any repair, already read -721.75 ps on the mirrored path through
nodelet 1. In the placed tile, 431 registers of the switch's input buffer of nodelet 0 stand in the band under
nodelet 1, and 395 of that of nodelet 3 in the band under nodelet 2, so the buffers' outputs to the center all
leave the band at its ends beside the center, 4.6 um high, and the router takes the rest round the nodelets.
Repairs on placement estimates do not see the detour, and a buffer that they add is routed round again.

The detour comes with the clock stage. On the placed tile, with ideal clocks, the global route reads -304.75 ps
against -304.51 ps on the placement's estimate, so no net is taken round there. The clock stage then adds, in the
band under each inner nodelet, about 170 clock cells for the buffers' registers and about 116 hold buffers, and
the first global route after it reads -721.75 ps.

The next attempt keeps the outer nodelets' input buffers out of the band under the inner nodelets, leaving the
memory-port buffers there, and is judged at global route after the clock stage. One form was tried by hand in a
copy of the build: an inclusive region over the center for the 2,120 instances whose names lie in
``u_context_switch.g_nodelet_buffer[0]`` and ``[3]``, written by the floorplan stage. Global placement refused it
(``GPL-0301 Utilization 181.116 % exceeds 100%``): it gave the center to the region's members alone. A second
form, also by hand and not committed, put a soft placement blockage over all but the two lowest rows of the band
under each inner nodelet. Global placement then put the two buffers' registers in the band under the outer
nodelets (277 and 278 of them), further from the center, and placement ended at -304.24 ps as before. The clock
stage's setup repair on that placement started at -315.8 ps on 1,034 endpoints and reported no progress in 30
minutes, so it was stopped, and the form was not judged at global route.

What stands
-----------

- ``SIGNOFF PASS nodelet`` on r19, run again by hand in the same folder with the same command after the make's
  own run had met a stopped run's folder (``SIGNOFF ERROR: another run is using ...``), and again by the
  restarted make at commit 2c41fc9, whose bench holds ``+test=illegal_register`` (15 of 15 passed).
- The nodelet's own checks in the make: reset simulation, hop bench, chain check and scan simulation of the
  nodelet passed.
- The tile of the current RTL has no routed database. Its sign-off, flat timing, partition skew, shift drop and
  views were not run, and the tile's figures in the README stay those of r18, on the earlier RTL.
- ``make latency`` (commit 6ca5f1b): 5.000 cycles a context up to a read latency of 42 cycles, 5.197 at 45 and
  5.54 at 50. ``sh tests/latency/run.sh 0`` fails as it must (the bench refuses a latency of 0 and the script
  prints no figure).
- CI: ``.ci/run`` passed on clean clones of commits 9bb2164 (892 s), 2c41fc9 (912 s) and 653dc1d (817 s).
- ``runs/signoff.csv`` holds the nodelet's figures of r19 and, until the tile is signed off again, the tile's of
  r18. ``runs/nodelet_final.png`` is r19's nodelet; the tile's pictures and drop maps are r18's.
- Nodelet drop at 1.25 x peak: VDD 0.455% and VSS 0.521% (at most 0.8%), 105.98 mW.

Afterwards
----------

The tile's stop in its global route stage had its cause in placement: at a density of 0.45 the center could not
hold the top's logic. r20 (commit 8b691e5, density 0.60) takes the tile of the same RTL to ``SIGNOFF PASS tile``.
