Both levels by make from an empty build folder, with narrower grid stacks in the tile
=====================================================================================

Runs of commit f0abe4f on a new machine of the same kind as runs/r13, whose build folder held nothing: every
stage of both levels ran with the committed flow. Slack is at SS on the stage's own estimates until sign-off.
Databases and logs are not kept in the repository.

The nodelet, again from synthesis
---------------------------------

``make nodelet-views THREADS=8`` rebuilt the nodelet from synthesis (synthesis 23 s, floorplan 13 s, grid 30 s,
4_gpl 135 s, 5_place 55 s, 6_cts 110 s, 7_grt 405 s, 7_route 1,935 s, 8_eco 1,893 s; the times are longer than r12's because
other runs shared the machine). Every figure that the stages log equals r12's: placement -33.0 ps, clock stage
-2.1 ps and +8.7 ps of hold, global route -14.1 ps and +9.2 ps, the change order's extraction -27.2 ps and
+5.1 ps, its first pass stopped by RSZ-0074 on the same net, its sizing pass at +20.0 ps, 22 hold buffers, and 0
router violations.

The tile's grid stacks
----------------------

The tile's core grid joins the M1/M2 rails to the 0.544 um M7 straps (every 5.4 um) by via stacks from M2 to M7.
pdngen fills the whole width of the strap with cuts, so each stack left pads on M3 of 0.486 x 0.028 um and
0.496 x 0.034 um (the enclosures of V2 and V3) at every rail under each strap, 4,002 stacks a net: 14 of M3's
36 nm tracks blocked at each rail, under both straps of each pair. The 47 markers that the detailed route of
runs/r13 kept from its seventh pass were on M3 between signal wires and these stacks.

Commit f0abe4f gives the stacks two cuts a layer (``-max_columns 2``). The grid of the tile then has pads of
0.096 x 0.028 um and 0.106 x 0.034 um on M3 (3 tracks), on the same 4,002 stacks a net (read from the grid of
this run's 3_pdn.odb with odb). By the platform's via resistances, a stack of two cuts a layer is about 33 ohm.

A probe before the run: the tile through placement on views of the globally placed nodelet (``make tile-place``
into a folder of its own, 6 threads), the new grid, a global route (no overflow) and eight passes of detailed
routing with no clock tree and no hold buffers. It ended with 1,745 markers, none on M3: 1,660 shorts or
spacing markers between link nets and a nodelet (1,651 of them shorts on M6), 54 shorts on M7 between nets, and
a few others on M6, M7 and V6. The markers against the nodelets are likely due to the abstract of a placed nodelet (not
checked); the run of r13, on the routed nodelet's abstract, had none there. The probe says nothing of the M6 markers of a real run, and it has no clock tree or hold buffers, so
it does not show that the M3 markers are gone; the run below does or does not.

``make signoff`` in parallel
----------------------------

Commit f0abe4f also lets each part of ``make signoff`` wait only for what it reads: the nodelet's sign-off run
and its own checks wait for the nodelet's hand-off views, the tile's for the tile's, and the measurements for
both sign-off runs (they read the runs' drop analyses). With ``make -j3 signoff THREADS=8 TILE_THREADS=12
SIGNOFF_THREADS_nodelet=3 SIGNOFF_THREADS_tile=10`` the nodelet's sign-off run and checks ran beside the tile's
flow. Each check writes its result to ``build/own_checks``, and the target reads them all at the end.

The tile, from synthesis
------------------------

Make found the nodelet's views new and built the tile from synthesis at 12 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis, floorplan, grid
     - 14 s, 15 s, 61 s
     -
   * - global and detailed placement
     - 114 s, 50 s
     - setup -302.4 ps (ideal clocks), as in r13
   * - clock tree
     - 1,446 s
     - setup -0.7 ps, hold +1.9 ps; partitions balanced to -19.8 to +0.9 ps at SS and +5.2 to +25.3 ps at FF
       from the top's registers (estimates); 3,187 hold buffers
   * - global route
     - 632 s
     - setup -17.4 ps, hold +5.0 ps, no overflow (17.2% of the tracks); 221 more hold buffers
   * - detailed route
     - 1,846 s
     - 11,192, 1,713, 1,320, 34, 2, 2 and 0 markers after passes 0 to 6
   * - change order
     - 1,767 s
     - extraction -34.0 ps and -6.3 ps; 916 cells swapped to a faster flavour in four rounds (+10.4 ps), no
       driver over its slew limit, 304 new cells of hold repair (+4.0 ps on the extraction and estimates), 701
       nets routed (633, 479, 474, 3, 1, 1 and 0 markers), no antenna violation
   * - finishing, GDS, views
     - 20 s, 13 s, up to 86 s a view
     -

The clock stage differs from r13's (-0.4 ps, +2.3 ps, 2,847 hold buffers, partitions -27.7 to -6.0 ps at SS)
although placement gave the same figures; what in the new grid reaches the clock stage was not looked into.

With stacks two cuts wide, the tile's detailed route reached no marker after seven passes, where r13's held 47
on M3 from its seventh pass. In the tile's flow up to routing this run differs from r13 only in the grid's
stacks (the nodelet's views are r12's in both); it also ran on another machine, and its clock stage placed 340
more hold buffers. So the stacks are the likely cause of the markers, not a proven one: no route of the old grid
was run on this machine.

Sign-off
--------

``signoff run signoff/nodelet.toml -j 3 --record --out build/signoff/nodelet`` (inside ``make signoff``):
``SIGNOFF PASS nodelet``, 27 checks passed, with every figure in ``runs/signoff.csv`` equal to r12's (setup
+11.4 ps, hold +4.7 ps, 105.99 mW).

``signoff run signoff/tile.toml -j 10 --record --out build/signoff/tile``: ``SIGNOFF PASS tile``, 29 checks
passed (not applicable: frozen, antenna, rebuilt, faults, record), 1,110 s to its last check. Setup +10.6 ps at SS
in func and capture (``network_count[2]`` to ``ingress_credits[11]``), hold +3.0 ps at FF in shift
(``switch_egress_credit[3]`` to a network buffer entry's scan input); IR drop 1.169% (VDD) and 1.140% (VSS)
against 1.6%, 448.04 mW; routing 0 violations, 0 opens and shorts on 29,249 nets; DRC: the deck's 258 rules
ran on 161 of the die's 803 windows with 0 judged markers (253,293 markers in 17 rules that stock blocks break
too, which sign-off does not judge); LVS, clocks (slew 44.1 ps, port skew 42.1 ps at SS), macros and the 20 gate-level runs pass. The
tile's figures in ``runs/signoff.csv`` replace r12's.

This is the first tile that ``make signoff`` built from an empty build folder and that sign-off passes.

Own checks in the make run
--------------------------

``make -j3 signoff`` ended after 2 h 16 min (02:09 to 04:25 on the machine's clock) with both sign-off runs
passing and these results of the own checks: hop, xreset, xreset-final, check-chains and scan-sim at both
levels PASS; measure FAIL; xreset-synth FAIL, from the fault below.

- **Stamp race.** When the tile's views were done, four own checks started their sub-makes at once, and each
  checked the stage stamps of both levels. The stamp recipe wrote its hash to one temporary file per stamp, so
  two sub-makes removed or replaced each other's: xreset-synth's sub-make failed (``rm: cannot remove
  'build/nodelet/1_synth.stamp.new'``), and the race rewrote the nodelet's 4_gpl stamp, so the sub-makes of
  check-chains.tile and xreset-final and a later ``make own-xreset-synth`` ran the nodelet's global placement
  again (284 to 332 s each, side by side). The rebuilt 4_gpl.odb hashed the same as before, so no later stage was
  redone, and the signed-off databases were not touched. Commit b80d3db gives each shell its own temporary file;
  four makes of both levels' final netlists side by side then found every stamp unchanged. ``make
  own-xreset-synth`` (after the fix, while the make run went on) passed, and the make run's summary read that
  result: its line ``PASS xreset-synth`` comes from that later run, not from the make run's own.
- **Measurements stopped at the first miss.** The measure check's sub-make had no ``-k``, so it ended at the
  hold-buffer share and measured neither skew, flat timing nor the shift drop. Commit 70809cf runs every part;
  ``make -k -j4 measure`` was then run by hand on the same databases and gave the figures below.

``make -k -j4 measure`` on the r14 databases:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - SLVT share
     - pass: nodelet 8.65%, top 9.57%, tile 8.80%
   * - hold-buffer share
     - miss: nodelet 2.11%, tile 3.35%, the top 8.70% (under 8%)
   * - utilization
     - nodelet 61.46%, top 34.37%, tile 54.04%
   * - partition skew
     - miss: func and capture 10.7, 78.1, 84.0, 14.6 ps at SS and 30.8, 33.8, 54.4, 26.2 ps at FF (nodelets 0 to
       3); shift 23.4, 42.8, 38.1, 38.7 ps at SS, met at FF; the top's registers' insertion delay 625.6 to
       771.8 ps at SS in func
   * - flat timing
     - miss: setup +10.6 ps at SS (func and capture); hold +7.9 ps at SS, -2.45 ps at FF in func and capture
       (``scan_in[7]`` into nodelet 0's ``response_data[59]``), -10.21 ps at FF in shift (``net_in_init`` into
       ``net_in_init_seen``; next ``net_in_valid``, ``mem2_rsp_data[53]``)
   * - shift drop at 50% toggle
     - nodelet pass (0.241% VDD, 0.221% VSS); tile miss: VSS 1.640% (11.48 mV), VDD 0.659%
   * - drop maps
     - written for both modes (``runs/tile_ir_func.png``, ``runs/tile_ir_shift.png``)

The shift drop's worst VSS node is on the M1 rail at the west end of a row of the band under nodelet 3
(570.97, 5.94 um); the map shows a like spot under nodelet 1's west edge. Sign-off's functional drop did not move (1.169% and 1.140% against 1.169% and
1.138% on r12).

The stacks' share in the shift drop was then measured on this tile: the grid of the finished database was taken
off (``pdngen -ripup``) and drawn again with the tile's grid script and only the stacks' ``-max_columns``
changed, and ``make measure-shift-ir`` ran on each copy (``MEASURE_TILE_DB`` and ``MEASURE_DIR`` set to the copy;
placement, cells and signal wires unchanged, the signal wires not checked against the new stacks):

.. list-table::
   :header-rows: 1

   * - Stacks
     - M3 pad
     - VDD
     - VSS
   * - two cuts a layer (the flow, drawn again)
     - 0.106 um
     - 0.659%
     - 1.640% (miss; equal to the make run's figure)
   * - four cuts a layer
     - 0.262 um
     - 0.555%
     - 1.538%
   * - as wide as the strap (r13's grid)
     - 0.496 um
     - 0.470%
     - 1.468%

So the two-cut stacks cost 0.17% of drop in shift at VSS and take it over the limit, and four cuts would pass
with 0.06% to spare. Whether the tile still routes with pads of 0.262 um (7 of M3's tracks) has not been run;
that is the next tile run. The flow keeps two cuts, the form that was seen to route and pass sign-off.


The chain check found 6,640 scan flops on 36 chains of the final tile, each whole, balanced and on one phase or
latched. The tile's scan shift simulation (1,726 s) shifted all 36 chains intact, with capture changing 24 to 285
bits a chain and no unknown bit.

A second make run on the same databases
---------------------------------------

With the stamp and measurement fixes (commit 0c0d586), ``make -j4 signoff THREADS=8 TILE_THREADS=12
SIGNOFF_THREADS_nodelet=3 SIGNOFF_THREADS_tile=6`` ran again on the r14 build folder. No stage was redone, and no
stamp changed. Both sign-off runs started at once, since nothing was left to build:

- ``SIGNOFF PASS nodelet``, 27 checks, the same figures.
- ``SIGNOFF FAIL tile``, 28 checks passed, ``levels`` failed (``fail nodelet: no run of its own has judged this
  GDS``), and its power read 24.08 mW in place of 448.04 mW: the tile's run reads the nodelet's run, which had
  emptied its folder when it started and had not ended. Its drop check passed on that power, so that run's drop
  figures mean nothing. Commit eaaa77e makes the tile's run wait for the nodelet's. In the first make run the
  nodelet's run had ended long before the tile's began, so its figures stand.
- Own checks before it was stopped: hop, xreset, xreset-synth, xreset-final, check-chains and scan-sim at both
  levels passed. The run was stopped in its measurements, which would have read that tile run's drop; the
  ``runs/signoff.csv`` rows that it wrote were set back to the first run's.

A third make run, with the tile's run after the nodelet's
---------------------------------------------------------

``make -j3 signoff THREADS=8 TILE_THREADS=12 SIGNOFF_THREADS_nodelet=3 SIGNOFF_THREADS_tile=8`` of commit eaaa77e
on the same build folder ran for 4,409 s with no stage redone (beside the four-cut tile below). Its summary, each
line from this run:

- ``PASS signoff nodelet`` and ``PASS signoff tile`` (29 checks, ``levels`` passing); ``runs/signoff.csv`` was
  written again with the first run's figures unchanged (tile power 448.04 mW).
- ``PASS`` hop, xreset, xreset-synth, xreset-final, check-chains and scan-sim at both levels.
- ``FAIL measure``, with every part measured: SLVT share, utilisation and both drop maps pass; the hold-buffer
  share (top 8.70%), partition skew (84.0 ps), flat timing's hold at FF (-10.21 and -2.45 ps) and the tile's
  shift drop (VSS 1.640%) miss with the figures above.

The target exits with status 2, as it should while an own check misses.

A tile with four-cut stacks, not finished
-----------------------------------------

To see whether stacks of four cuts a layer (0.262 um pads, 7 of M3's tracks) still route, the tile was built
from synthesis in a work tree of its own with only ``-max_columns 4`` changed and the nodelet's build folder
copied in (make found it up to date), at 12 threads beside the make runs above. Clock stage (1,848 s): setup
-1.6 ps, hold +1.6 ps, 2,878 hold buffers; global route (1,189 s): setup -26.5 ps, hold +4.8 ps, no overflow, 396
more hold buffers, M3 at 23.9% of 664,892 tracks (this run's two-cut tile: 23.0% of 700,378). The detailed route
ended pass 0 at 12,046 markers, pass 1 at 2,296 and pass 2 at 1,746 (most of them shorts on M3 and end-of-line
keep-outs on M2), against 11,192, 1,713 and 1,320 for the two-cut tile, and was stopped there for lack of time.
Three passes do not tell whether it converges; the two-cut route fell from 1,320 to 34 in its fourth pass. The
flow keeps two cuts.
