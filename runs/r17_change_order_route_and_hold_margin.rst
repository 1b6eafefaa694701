r17: the tile's change order routed clean, at a 20 ps margin on the nodelets' inputs
====================================================================================

``make -j3 signoff THREADS=8 TILE_THREADS=12 SIGNOFF_THREADS_nodelet=3 SIGNOFF_THREADS_tile=10`` of commit
42d0947, started at 22:06 UTC on 2026-12-24 in a copy of r16's build folder. Every stamp up to the tile's
detailed route matched r16's, so make redid the tile's change order and everything after it; the nodelet's
stages were not run again, and its sign-off run was. Slack is at SS on the stage's own estimates until
sign-off.

What r16 left
-------------

Reading r16's databases (``7_route.odb`` against ``8_eco.odb``, by a dump of every instance and every net's
wire) showed:

- The change order moved no cell and swapped 1,238 masters. It added 142 cells.
- Of the 643 markers in the router's report, 598 lie more than 0.3 um from any changed cell. 382 are the clock
  tree's non-default spacing between a tree net and the M1 or M2 rails. 51 are shorts: 21 between signal nets,
  25 between a signal net and a rail, and 5 others.
- 97 of the 107 nets with the non-default rule have different wires in ``8_eco.odb``, although the stage kept
  their wires. So the router had rerouted them. r16's detailed route had ended with 0 markers on the same
  nets.
- Sign-off passed that database. Its design-rule deck ran on 161 of the die's 803 windows, and no check of the
  project read the router's count. This is design-review row 19.
- Flat timing's one hold miss at FF (-0.60 ps, ``mem3_req_ready`` into nodelet 3's ``u_mem_port.skid_valid``)
  passes through the pin ``u_nodelet3/mem_req_ready``. Hold repair left that pin 5.2 ps below its margin with
  no buffer (``RSZ-0064``). The tile's sign-off passed the same path at +8.5 ps (its FF ``sta.tsv``), with the
  same reference register, ``g_nodelet_buffer[3].entry[79]``.

Changes (commits c76564c, b0e030e, 42d0947)
-------------------------------------------

- The change order takes the non-default rule off the clock tree's 107 nets before its route. Sign-off holds
  those nets to the LEF's spacing.
- On ``DRT-1231`` it takes off the wires of every net on the named cell and routes again, up to three times.
  This is the cure that the flow's trap notes give. Only if that fails does it route the whole tile again.
- The nets of markers that the route leaves are routed once more from a new global route.
- The nodelets' inputs are repaired against a hold margin of 20 ps instead of 13 ps.
- An endpoint that hold repair leaves below its margin at FF takes a BUFx2 at its pin, provided setup to the
  pin keeps 50 ps.
- New own check: ``make measure-route-markers``. It reads the router's last count in each level's change-order
  log and fails on any marker. Its failing case is ``tests/cases/route_markers_open.log``, which ends with
  r16's count.

Two earlier starts of the same run failed, both on faults of the stage's own code (design-review row 21):

- In the first, the route reached 0 markers in five passes, 20 minutes. Its report path was then passed to
  ``tee`` unsubstituted (``ODB-0269``), and the stage fell back to a whole-tile route. That start was stopped.
- In the second, the leftover-hold step read path objects that its own insertion had deleted (signal 11).

The tile
--------

.. list-table:: The tile's change order, r16 against r17
   :header-rows: 1

   * - Step
     - r16 (second form)
     - r17
   * - threshold swaps
     - 1,238 cells, +10.66 ps
     - the same
   * - hold repair
     - 141 buffers, worst -5.23 ps below margin at ``u_nodelet3/mem_req_ready``
     - 204 buffers at the 20 ps margin (948 endpoints found), worst -12.23 ps at the same pin; then 2 BUFx2
       (``u_nodelet3/mem_req_ready``, ``u_nodelet0/mem_req_ready``), worst +4.04 ps with the margin
   * - nets routed again
     - 1,189; ``DRT-1231`` in the third pass, then the whole tile, 643 markers
     - 1,744 (1,279 wires taken off); passes 2,837, 204, 78, 3, 3, 0 markers; no ``DRT-1231``; 11 min 21 s
   * - stage time
     - 3,782 s
     - 1,016 s

In r17 the router's length and count changed for all 107 nets that had carried the rule. In r16 they changed for
14,519 of the 26,488 nets, so the router rewrites wires beyond the ones that it is given. The count does not show
how far those wires moved.

Sign-off and own checks
-----------------------

- ``SIGNOFF PASS nodelet`` (28 passed).
- ``signoff run signoff/nodelet.toml --release`` on this build: ``SIGNOFF PASS nodelet`` (29 passed).
- ``SIGNOFF PASS tile`` (29 passed). Setup +11.2 ps, hold +3.6 ps, 448.09 mW, cell area 4,524.1 um2, wire
  304,850 um. Functional drop: VDD 1.169% and VSS 1.141% (at most 1.6%).
- Own checks that passed:

  - route markers 0 and 0;
  - hold buffers 2.11%, 3.20% and 2.30%; SLVT 8.65%, 11.78% and 9.11%;
  - shift drop: nodelet 0.241% and 0.221%, tile 0.383% and 0.454%;
  - IR maps written;
  - chain checks, scan simulations, reset simulations and hop.

- Own checks that missed:

  - Flat timing. Hold is now met at FF: +3.79 ps in func and capture, +3.59 ps in shift. But setup at SS
    missed in func and capture: -8.24 ps, from ``mem1_req_ready`` into ``u_nodelet1/mem_req_data[33]`` (r16:
    +11.61 ps). The path runs through ``hold9728``, an HB4xp67 that r17's 20 ps margin added (108 ps at SS; it
    is not in r16's netlist). Like its hold arcs, the nodelet's Liberty setup arcs carry none of the derate of
    its internal paths, so the tile's own repair saw room that flat timing does not.
  - Partition skew: up to 74.8 ps at SS and 46.1 ps at FF.

What stands
-----------

- The tile's change order now routes clean in about 11 minutes without ``DRT-1231``, with the clock tree's
  non-default rule off. The retry on ``DRT-1231`` has not been exercised on the tile.
- Raising the margin on the nodelets' inputs trades flat hold for flat setup. The one hold miss was a single
  pin that hold repair had left unrepaired, and the leftover step mends it by itself. r18 therefore goes back to
  13 ps and keeps the leftover step.
