The tile's grid, GDS merge and second route
===========================================

Runs of commits 927c4d7 to 144364e on the machine of runs/r09, with the build folder of r09; the databases
signed off below come from the flow of commit 144364e. The nodelet's views were written again (their abstract
changed), and the tile was rebuilt from synthesis at 12 threads in every stage. Slack is at SS unless a corner is
named. The databases and logs are not kept in the repository.

Causes found on the r09 databases
---------------------------------

IR drop. The drop analysis gives a block's power to one node of the block, tied to the middle of each of its
supply pin shapes. The nodelet's abstract drew each M6 supply strap as one shape 146 um long, so its 106 mW
entered the tile's grid in the middle of the nodelet, along straps 0.288 um wide. Runs of the sign-off drop
script on the r09 database, each with one layer's resistance set near zero, located the drop: 8.55% in all,
2.67% with M6 and V6 near zero, 3.62% with M8, 4.32% with M9 and 5.97% with M7. Commit 4630818 writes each
supply strap of an abstract as pieces one pitch of the straps beneath it long (2.7 um on the nodelet, where its
M5 straps take the current), widens the tile's M8 and M9 straps to 1.92 um every 6 um (from 1.6 um every 12 and
12.5 um), and feeds each bump at points every 2 um along each strap under its pad (336 points a net). On the
new floorplan and grid, with the nodelets' and overflow memories' power alone, the same script read 1.04% (VDD).

DRC and LVS. The GDS merge read the nodelet's GDS into a layout that already held the tile's via cells and the
kit's cells, and klayout adds the shapes of a cell that it reads twice. Every kit cell inside the nodelet was so
drawn twice, and each of the tile's via cells that has a name of the nodelet's took both drawings:
``VIA_VIA45_1_2_58_58`` of the tile has an M4 enclosure of 480 x 384 nm where the nodelet's has 416 x 96 nm,
which made the M4 markers inside every nodelet. The merge now keeps cells that are already drawn and renames the
tile's own via cells that a block's GDS also names. The nodelet in the merged GDS of r09 then equalled its
library's drawing on every layer (an XOR of the flattened cells), and the nodelet's own GDS was unchanged on
every layer.

V6 markers. The stacks from the tile's M2 rails to its M7 straps had V6 cuts 34 nm apart: 56,035 cut pairs under
45 nm in the r09 grid, none with ``-cut_pitch 0.078`` on that connection.

Hold in shift. The odd nodelets' memory inputs counted, in shift, from the rising edge of ``scan_clk_odd``, which
clocks no register of the top, and missed hold by 561 ps. Launched on its falling edge they met hold in a
slack-only sign-off run on the r09 database; with half a period outside they then missed setup in shift by 7 ps
at TT and 30 ps at FF (``mem1_req_ready``), with a quarter period, which the specification now states, not.

Gate-level runs. The nodelet's registers, its reset register among them, start at random values in the seeded
runs, so its thread table's assertions ran on random state before reset had reached it. The tile's bench now
judges the design's assertions only once reset has acted; a gate-level sign-off run on the r09 netlists then
passed all 20 runs.

Clock slew. The clock pins over 60 ps lay on leaf nets of the switch's gated branches that run along the band of
rows under the nodelets; one ran 88 um. The clock stage now buffers clock wires longer than 50 um before the
partitions are balanced (105 buffers on 86 nets in this run).

Second route
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (estimated until routed)
   * - clock tree
     - 2,441 s
     - setup -49.6 ps, hold +2.3 ps; partitions balanced to -19.8 to +22.2 ps over both corners
   * - global route
     - 841 s
     - setup -25.2 ps (TNS -870 ps), hold +3.0 ps, no overflow (18.4% of the tracks)
   * - detailed route
     - 4,075 s
     - 298,507 um, 0 violations after 17 passes, 0 antenna violations
   * - change order (withdrawn)
     - 820 s
     - on its extraction setup -38.4 ps and hold -1.2 ps; 613 threshold swaps took them to -23.3 and -1.5 ps

The change order of threshold swaps (commit 3bccbec), which had ended on the r09 database, stopped on its own
hold guard at first. With a guard of 1 ps (commit c168ab4) it ended, but a whole sign-off run of
that database found 1,746 nets open and without parasitics, the nets of the swapped cells: repair_timing's swaps
had taken their wires off. The swaps are withdrawn, the stage passes the routed database through again, and the
run below is of that database. The r09 trial of the swaps had not been checked for opens.

Sign-off
--------

``signoff run signoff/tile.toml -j 8 --record`` ended ``SIGNOFF FAIL tile`` only because the pending rows of
routing, IR, DRC, LVS and clocks had nothing left to hold; those rows are removed, which leaves slack as the
tile's one open check. A second whole run with the updated list (``signoff run signoff/tile.toml -j 6``, its own
output folder) ended ``SIGNOFF OPEN tile``: 29 checks passed, slack open, with the same figures. Setup and hold:

.. list-table::
   :header-rows: 1

   * - Check
     - r09
     - r10
   * - setup, func and capture (SS)
     - -65.3 ps, 732 endpoints, -15.5 ns
     - -38.4 ps, 351 endpoints, -3.77 ns (``u_nodelet1/egress_data[88]`` to ``switch_ingress_data[340]``)
   * - hold, func and capture
     - -5.0 ps at FF
     - -12.9 ps at FF, -5.1 ps at TT (``mem3_req_ready`` to ``u_nodelet3/mem_req_ready``, 11 endpoints)
   * - hold, shift
     - -561 ps at SS
     - -10.3 ps at FF (``scan_in[33]`` into the top's chain, 22 endpoints), -0.2 ps at TT
   * - IR drop
     - VDD 8.55%, VSS 7.43%
     - VDD 1.16%, VSS 1.13% (limit 1.6%)
   * - DRC, LVS, routing
     - 60,257 markers, cell difference, 1 violation
     - pass
   * - clocks
     - slew 111.6 ps, port skew 67.2 ps
     - pass
   * - gate-level runs
     - 20 of 20 fail
     - 20 of 20 pass

Figures in ``runs/signoff.csv``: 447.6 mW, 298,510 um of wire, 4,826 um2 of the top's own cells. The nodelet's
whole sign-off run on its re-streamed GDS and new abstract (``signoff run signoff/nodelet.toml -j 2 --record``)
ended ``SIGNOFF PASS nodelet`` with the figures of r09.

Own checks on the r10 databases
-------------------------------

- ``make check-chains LEVEL=tile`` and ``make xreset-final``: pass. Their first start, a make run beside two
  others, failed before it ran: the three runs wrote the nodelet's synthesis stamp at the same time. Run alone,
  both passed; one of the other runs rebuilt the nodelet's grid stage, whose database came out with the same
  content, so no later stage was redone.
- ``make scan-sim LEVEL=tile`` (Icarus, 1,348 s): all 36 chains shift intact, capture changes 11 to 389 bits a chain,
  none unknown, pass.
- ``make measure-fails``: each of the seven measurements rejects its bad input.
- ``make measure`` (with ``-k``): SLVT share 8.16%, 8.25% and 8.18% (nodelet, top, tile), pass; utilisation
  61.29%, 34.54% and 53.95%; shift-mode drop 0.389% (VDD) and 1.173% (VSS) in the tile and 0.241% and 0.221% in
  the nodelet, pass; drop maps written (``runs/tile_ir_func.png``, ``runs/tile_ir_shift.png``).
- Missed: hold buffers 8.37% of the top's cell area (limit under 8%); partition skew 84.1 and 90.8 ps at SS in
  func (nodelets 1 and 2) against 30 ps, although the clock stage balanced them within 22.2 ps on estimated
  wires; flat timing setup -42.2 ps and hold -16.0 ps (func, FF).

What limits setup
-----------------

The worst paths leave a nodelet's egress pins 640 ps after its clock pin and cross about 710 ps of the switch's
ingress logic. On the r09 database the paths that leave ``switch_ingress_data`` had 584 ps of setup slack and
those that leave ``u_overflow_queue.stage_data`` 668 ps, so the capture registers' clocks can move later by the
miss without a loss after them; that useful skew is the next change for the tile's clock stage. A synthesis of
the top with ABC's delay target at 600 ps, in place of 750, gave the same 18,575 cells and the same slack after
placement, so that target does not bind here.
