The nodelet's link-output budget, the rebuilt nodelet, and the tile signed off on the second route
================================================================================================

Runs of commits 1c6cfa2 to b975c61, on the machine of runs/r10. Slack is
at SS unless a corner is named; "on the extraction" means the change-order stage's own extraction of the routed
database, read in its own session. Databases and logs are not kept in the repository.

Cause
-----

At the tile's sign-off of runs/r11 (r11s) every failing setup path started at ``u_nodelet1/egress_data[88]``. The
nodelet's budgets gave each link port 400 ps inside the nodelet, from the registers' mean clock arrival. An STA
session on the signed-off nodelet of r10 (its netlist, extraction and func constraints, 12 worst link outputs)
put ``egress_data[71]`` 366 ps and ``egress_data[88]`` 345 ps after that mean arrival, within the budget, while
``egress_data[127]`` left after 190 ps. The register of bit 88 drives its port through an INVx1 on an 11 fF wire
(178 ps of slew, 104 ps), a buffer and the port buffer. Every link output leaves a register through its port
buffer (``context_packer``, ``context_unpacker`` and ``link_relay`` register all of them), so a tighter budget
costs only placement and sizing, and gives the switch's ingress logic behind each egress pin the time that it
lacked.

Link outputs at 250 ps (commit 1c6cfa2, not kept)
--------------------------------------------------

``make`` of the nodelet's stages and views at 8 threads redid the stages from global placement. The global-route
stage ended at -19.9 ps on link outputs (``egress_data[11]``: the register, placed between the flit queue's memory
and the port, drives a 11 fF wire). The change-order stage then read -22.5 ps on its extraction, and both of its
repair passes stopped at their first move with RSZ-0074 (the resizer could not build the tree of the net from
``relay_inner_egress_data[126]``'s register from its global route). Probes on that database, each in a session
of its own (scripts not kept):

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - global route made again before repair
     - RSZ-0074 on the same net
   * - nets estimated from placement, no incremental global route
     - the resizer crashed (signal 11 in ``GlobalRouter::getPinGridPositions``)
   * - a net left alone with ``set_dont_touch``
     - RSZ-0074 on the same net
   * - repair with buffering, no buffer taken out
     - RSZ-0074 on the same net
   * - sizing, threshold and pin swaps only, no buffer taken out
     - ran: -22.5 to -3.9 ps on the extraction, 755 cells resized

Commit 9439ad1 keeps the nodelet's change order going when a pass stops so, and its sizing pass takes no
buffer out. The budget went to 300 ps (commit 0b74663), since the nodelet could not be buffered at 250 ps.

Nodelet at 300 ps
-----------------

``make THREADS=8`` of the nodelet's views (commit 9439ad1) rebuilt it from global placement: 4_gpl 116 s, 5_place
51 s, 6_cts 103 s, 7_grt 332 s, 7_route 1,580 s, 8_eco 1,682 s. Placement ended at -33.0 ps (estimates), the
clock stage at -2.1 ps and +8.7 ps of hold, global routing at -14.1 ps (``egress_data[0]``) and +9.2 ps. The
change order read -27.2 ps and +5.1 ps on its extraction; its first pass stopped with RSZ-0074 as above, its
sizing pass took setup to +20.0 ps (287 cells resized, 10 pin swaps), hold repair added 22 buffers (+10.0 ps), and
the whole design was routed again to 0 violations.

``signoff run signoff/nodelet.toml -j 3 --record --out build/signoff/nodelet``: ``SIGNOFF PASS nodelet``, 27
checks passed. Setup +11.4 ps and hold +4.7 ps at their worst over the three modes and corners; IR drop 0.455%
(VDD) and 0.487% (VSS) against 0.8%; 105.99 mW; 5,147.7 um2 of cells; 366,730 um of wire. The chain check (``make
check-chains LEVEL=nodelet``: 5,710 scan flops, 8 chains of 713 and 714) and the scan shift simulation (``make
scan-sim LEVEL=nodelet``: every chain shifts intact, capture changes 22 to 279 bits a chain, 0 unknown) pass.

The new abstract has the same pins and size; its obstructions end at 99.725 um against 99.797 um. Its Liberty
views changed the input capacitance of many link pins: 148 pins over 8 fF against 108
(``relay_inner_ingress_data[93]`` 23.7 fF against 3.0 fF).

Tile: the second route with the rebuilt nodelet
-----------------------------------------------

The tile's make targets rebuild it from synthesis when the nodelet's views change (about 3.5 hours at 12
threads before sign-off), which did not fit this session. The tile's change-order stage of the committed flow
was instead run by hand on the routed database of r10 (``7_route.odb``, flow of commit 144364e), with the rebuilt
nodelet's views, in a checkout of its own at the commit named in each row; then the finishing stage and the GDS
merge with the rebuilt nodelet's GDS, and the tile's views, one session each. ``scripts/reuse_route/run.sh``
writes these steps down; it was written after the runs from the commands that they used and has not been run
itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Change order
     - Sign-off
   * - r12a (commit 9fbfc5c)
     - before it: setup -9.8 ps, hold -17.0 ps on the extraction (r11 before its change order: -38.4 ps);
       89 cells swapped to SLVT, setup +15.9 ps; sizing found nothing below its aim; hold repair 135 new cells;
       272 nets routed again to 0 violations
     - stopped after its first checks: setup met in every mode and corner; hold -0.02 ps at FF in shift
       (``net_in_data[76]`` to a network-buffer entry, 1 endpoint); slew over 320 ps at 37 pins (top INVx1
       drivers of the nodelets' grown input pins, up to 409 ps); ``macros``: the database keeps the nodelet's
       abstract of r10, which differs from the current one in its obstructions
   * - r12 (commit b975c61)
     - the same swaps; 37 drivers over their slew limit sized up one step; hold repair with the shift mode's
       network and even memory input budgets: 566 endpoints, 192 new cells, 460 nets routed again to 0
       violations, none left without wires
     - below

The finished database of r12 was written as DEF with its global-route guides and read again with the rebuilt
nodelet's abstract (``scripts/reuse_route/write_def.tcl`` and ``read_def.tcl``): the same 253,463 instances,
29,611 nets and 29,085 wired nets, with the new obstructions. The GDS merge reads the DEF and the current
abstract, so it did not change.

Sign-off of r12
---------------

``signoff run signoff/tile.toml -j 8 --record --out build/signoff/tile_r12b``, in the main checkout with the
r12 files in its build folder, after the ``tile:slack`` row was taken out of ``signoff/pending`` (a first run,
``tile_r12``, failed slack only on that row: "nothing fails under the pending row"): ``SIGNOFF PASS tile``, 29
checks passed (800 s to its last check; drc and mutants after it). Figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - r11s
     - r12
   * - setup, worst over func, shift and capture at SS, TT and FF
     - -26.8 ps (27 endpoints)
     - +15.6 ps
   * - hold, worst over the same
     - met (+1.5 ps)
     - met (+2.6 ps)
   * - IR drop, VDD and VSS (limit 1.6%)
     - 1.169%, 1.138%
     - 1.169%, 1.138% (at the overflow queue's memories)
   * - DRC, LVS, routing, macros, electrical, clocks, gate-level runs
     - pass
     - pass (0 of 29,609 signal nets open, 0 router violations; the abstract compared equal)
   * - mutants (limits 85% and 70%)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same two survive: ``read_enable`` of nodelet 0's high ingress queue stuck at
       1, and ``!reading`` stuck at 1 in ``context_unpacker``)
   * - power, cell area of the top
     - 447.7 mW, 4,838 um2
     - 448.2 mW, 4,845.9 um2

Own checks on r12
-----------------

Run in the r12 checkout by hand (their make targets name the flow's stages, whose stamps there are not r12's),
with the nodelet's databases and views of this run:

- chain check (``scripts/check_chains`` on the tile's database and chain definitions): 6,640 scan flops in the
  top, all on its 4 chains of 1,660 (one flop without scan, the reset synchronizer's, which the flow leaves
  out), every chain whole and on one phase, pass.
- scan shift simulation (``tests/scan/run.sh tile``, 1,617 s): all 36 chains shift intact, capture changes 22
  to 282 bits a chain, 0 unknown, pass.
- reset simulation of the final netlists (``tests/xreset/run.sh final``): pass.
- ``make -k -j 4 measure-slvt measure-hold-buffers measure-utilization measure-clock-skew measure-flat-timing``
  and ``make -k measure-shift-ir measure-ir-maps`` with the sign-off drop results of ``nodelet`` and
  ``tile_r12b``:

  - SLVT share 8.65% (nodelet), 8.51% (top), 8.63% (tile): pass.
  - utilisation 61.46%, 34.67%, 54.10%.
  - shift-mode drop: nodelet 0.241% and 0.221%, tile 0.470% (VDD) and 1.521% (VSS) against 1.6%: pass. The
    drop maps of both modes are ``runs/tile_ir_func.png`` and ``runs/tile_ir_shift.png``.
  - flat timing: setup met in every mode and corner (+12.7 ps at SS in func and capture); hold met but at FF
    in shift, -6.9 ps (``mem2_rsp_data[41]`` into nodelet 2's response register, and ``scan_in[21]``): missed.
  - hold buffers 2.11% (nodelet), 8.74% (top), 3.37% (tile): the top missed (under 8%).
  - partition skew: 68.2 and 101.1 ps at SS in func and capture (nodelets 1 and 2), 35.2, 66.7 and 36.0 ps at
    FF (nodelets 1 to 3), 47.1 ps at SS in shift (nodelet 1), met at FF in shift: missed (30 ps). The tree is
    r10's, balanced against the insertion delay of r10's nodelet; the rebuilt nodelet's is 296 to 333 ps at SS
    (mean 309.6 ps). The top's registers spread from 641 to 783 ps at SS.

- ``make measure-fails`` was not run again: no measurement script changed since runs/r10, where each
  rejected its bad input.

What r12 leaves open
--------------------

- The tile of r12 was made by running the change order, the finishing stage, the GDS merge, the DEF reread and
  the views by hand on r10's routed tile; a make run of the tile from an empty build folder with the committed
  flow and the rebuilt nodelet has not been run. Its tree would be balanced against the rebuilt nodelet's
  insertion delay, which r10's tree was not.
- The r11 record's account of the change order's sizing (setup -23.3 to -11.5 ps on the extraction) was wrong:
  that pass stopped at its first move with RSZ-0074 before any change, and the figure after it was an estimate.
  Its sizing pass now takes no buffer out (commit 9fbfc5c), and on r12 it found nothing below its aim.
