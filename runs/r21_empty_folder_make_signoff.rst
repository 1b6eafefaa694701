r21: make signoff of commit 8b691e5 from an empty build folder
===============================================================

``make -j3 signoff THREADS=14 TILE_THREADS=12 SIGNOFF_THREADS_nodelet=3 SIGNOFF_THREADS_tile=10`` of commit
8b691e5 ran in an empty build folder from 15:57 to 18:40 UTC on 2026-12-25, without a stop or a restart. For about
15 minutes, CI's run on a clean clone of commit 4fb7e9e shared the machine with it.

Results
-------

- ``SIGNOFF PASS nodelet`` (28 passed) and ``SIGNOFF PASS tile`` (29 passed).
- The figures that both runs record in ``runs/signoff.csv`` are equal to r19's (nodelet) and r20's (tile).
  Tile setup is +11.41 ps, hold +1.85 ps and power 446.97 mW.
- Every line of ``make measure`` (figures, passes and fails) equals r20's. Partition skew fails as in r20, up to
  46.2 ps against 30 ps, and so the make ends in failure.
- Every other own check passes: hop, the three reset simulations, and the chain check and scan simulation of both
  levels.

Repeatability
-------------

Each stage's database was compared by SHA-1 with the same stage's database in r19 (nodelet) and r20 (tile).

- Nodelet: every database from synthesis to finishing equals r19's byte for byte, except ``7_grt.odb``, and
  ``7_route.odb`` after it is equal again. The merged GDS file differs, and that difference was not looked into.
- Tile: every database from synthesis to the clock stage equals r20's. From the global route on the files differ.
  The figures that the stages log do not: global route -43.22 ps before and +0.23 ps and +5.00 ps after its
  repair on the route, detailed route 0 violations and 255,153 um of wire, change order -25.50 ps to +10.57 ps
  with 70 hold buffers to +4.04 ps. What differs inside the files was not looked into.

Stage times
-----------

- Nodelet: synthesis 24 s, global placement 191 s, placement 58 s, clock stage 107 s, global route 361 s,
  detailed route 1,183 s, change order 1,284 s, finishing 19 s.
- Tile: synthesis 18 s, global placement 135 s, placement 60 s, clock stage 627 s, global route 759 s, detailed
  route 2,043 s, change order 655 s, finishing 18 s, GDS 10 s.

This closes the pending row ``closing_run``: a ``make signoff`` of one commit has now run from an empty folder
to its end. Both levels pass sign-off, and the one own check that fails is the known partition skew.
