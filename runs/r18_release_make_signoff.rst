r18: the release run
====================

``make -j3 signoff THREADS=8 TILE_THREADS=12 SIGNOFF_THREADS_nodelet=3 SIGNOFF_THREADS_tile=10`` of commit 9682ce1
(a clean worktree of that commit), started at 23:18 UTC on 2026-12-24 in a copy of r17's build folder. The
folder descends from r16's, which ``make signoff`` of commit 113fc4a built from empty. Every stamp up to the
tile's detailed route matched, so make redid the tile's change order and everything after it. The nodelet
database is byte-identical to r16's and r17's. The nodelet's sign-off run was repeated. Release 1.0 takes its
figures from this run.

Commit 9682ce1 is r17's flow with one change: the nodelets' inputs go back to the flow's 13 ps hold margin in the
change order. At 20 ps (r17), hold repair put an HB4xp67 on ``mem1_req_ready``, and flat setup at SS missed by
8.24 ps. The change order keeps the rest of r17:

- the clock tree's non-default rule off before the route;
- the answer to ``DRT-1231``;
- the round on leftover markers;
- a BUFx2 at each pin that hold repair leaves below its margin.

The tile's change order
-----------------------

.. list-table:: The tile's change order, r16, r17 and r18
   :header-rows: 1

   * - Step
     - r16 (second form)
     - r17
     - r18
   * - threshold swaps, then sizing
     - 1,238 cells, +10.66 ps
     - the same
     - the same
   * - hold repair
     - 141 buffers (13 ps margin)
     - 204 buffers (20 ps margin), 2 leftover BUFx2
     - 141 buffers (13 ps margin); leftover BUFx2 at ``u_nodelet3/mem_req_ready`` (-5.23 ps below margin,
       setup 104.07 ps) and ``u_nodelet0/mem_req_ready`` (+1.08 ps, under the 4 ps aim)
   * - nets routed again
     - 1,189, ``DRT-1231``, whole tile, 643 markers
     - 1,744, 0 markers
     - 1,193 (904 wires taken off, 289 without wires); passes 2,491, 166, 77, 6, 6, 0 markers; no ``DRT-1231``
   * - stage time
     - 3,782 s
     - 1,016 s
     - 933 s (route 10 min 34 s)

Sign-off
--------

- ``SIGNOFF PASS nodelet``: 28 passed. Setup +11.4 ps, hold +4.7 ps, 105.99 mW. Functional drop: VDD 0.455% and
  VSS 0.487% (at most 0.8%).
- ``SIGNOFF PASS tile``: 29 passed.

  - Setup +11.2 ps and hold +3.7 ps. The worst hold is a scan connection in the network buffer, at FF in func.
  - 448.08 mW, cell area 4,515.1 um2, wire 304,710 um.
  - Functional drop: VDD 1.169% and VSS 1.141% (at most 1.6%).
  - ``routing`` notes that nets with a non-default rule were held to the LEF's spacing. No net carries the rule
    any more.
  - ``drc`` ran on 161 of the die's 803 windows.

- Release bars (``signoff run signoff/NAME.toml --release`` on this build):

  - nodelet: ``SIGNOFF PASS nodelet`` (29 passed);
  - tile: ``SIGNOFF PASS tile`` (30 passed; its ``record`` check compares the figures with ``runs/signoff.csv``). Neither run held a bar open.

The project's own checks
------------------------

- Met:

  - Router markers left by the last route: 0 at both levels. This is the new check.
  - Flat timing in every mode and corner: setup at SS +8.01 ps in func and capture and +253.86 ps in shift; hold
    at FF +4.68 ps in func and capture and +3.68 ps in shift; hold at SS +28.62 ps.
  - Hold buffers: nodelet 2.11%, top 3.00%, tile 2.27%.
  - SLVT share: 8.65%, 11.83% and 9.12%.
  - Utilization: 61.46%, 32.57% and 53.66%.
  - Shift-mode drop at 50% toggle: nodelet 0.241% (VDD) and 0.221% (VSS), tile 0.383% and 0.454%. The drop maps
    of both modes are written (``runs/tile_ir_func.png``, ``runs/tile_ir_shift.png``, ``runs/nodelet_ir_func.png``,
    ``runs/nodelet_ir_shift.png``).
  - Chain checks, scan simulations, the three reset simulations and the hop bench, at both levels.

- Missed:

  - Partition skew. At SS in func and capture it is 9.0, 74.9, 65.2 and 30.8 ps (nodelets 0 to 3). In shift it
    reaches 57.3 ps at SS. At FF it reaches 45.8 ps. The limit is 30 ps, and r16 reached 73.9 ps.

What stands
-----------

- Both levels pass sign-off. Every own check passes except partition skew, which three forms of balancing
  have missed (runs/r10, r11, r15 and r16). ``make signoff`` therefore ends in error on the ``measure`` check
  alone.
- The flat timing miss of r14 and r16 is closed. So is the route that r16's change order left, with 643
  markers and 51 shorts.
