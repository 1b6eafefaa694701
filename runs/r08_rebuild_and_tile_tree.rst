Nodelet rebuild, scan bench fix, tile tree balancing and a change order that stopped
====================================================================================

Runs of commits 1942267 to c611a95 at 8 threads (the nodelet) and 7 threads (the tile). Their databases and logs
are not kept: the machine that held the tile run was replaced while the tile was in global routing, and the
figures below for that run come from its log as read before then. Slack is at SS.

Nodelet rebuilt from a clean build folder
-----------------------------------------

The nodelet was built twice more from synthesis (``make nodelet-gds THREADS=8``): once on commit 1942267 in a
work tree of its own, stopped at the change order to free cores, and once on commit c611a95 on a new machine.
In the first, synthesis, floorplan, grid and global placement wrote files byte-identical to those of runs/r06
(compared by checksum); in both, every figure that the stages log is the same as in r06:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
     - Time on the new machine (s)
   * - placement
     - +3.13
     - -7.76
     -
     - 76
   * - clock tree
     - +1.79
     - +8.28
     -
     - 167
   * - global route
     - -3.47
     - +10.03
     - TNS -6.77 ps
     - 439
   * - detailed route
     - -17.51
     - +1.89
     - on the change order's extraction; 358,892 um, 0 violations, 0 antenna violations
     - 1,745

The routed database reads -17.511 ps and +1.886 ps, the figures of r06's sign-off run before its change order.
The databases after placement are not byte-identical to r06's, since the stored files differ, but no logged
figure does.

Change order at a 20 ps aim
---------------------------

The nodelet's one miss after r06 is setup in shift at SS, -0.033 ps on ``cfg_addr[1]`` to ``spill_base[0]``;
the same path reads +0.073 ps in func. Repair sees only the flow's constraints, where the core clock times the
port paths, so commit c611a95 had the change order aim 20 ps above zero instead of 10. On the rebuilt routed
database, ``repair_timing`` found 117 endpoints under the aim and stopped in its first move:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'f_pc\[8\]$_DFF_P_/QN' and net '_00050_'
   at grid (43035, 29355): found route to 2 pins, expected 3

The setting of r06 (10 ps), which ran to the end there, is restored by commit 24cb210; the nodelet's shift miss
stays open. Ways left to try: a move sequence without buffering (sizing and threshold swaps only) at the higher
aim, or a round timed under the shift mode's constraints.

Scan shift simulation
---------------------

The bench's loop over memory instance paths wrote the level's own top as an empty word, which the shell dropped,
so no memory started at zero at either level. It now names the top as ``.`` and fails unless 14 memories (the
nodelet) or 58 (the tile) start at zero; ``make scan-memories-fails`` shows it failing (``SCAN FAIL: 13 memories
start at zero, expected 14``). The r06 nodelet netlist then passes: the 128 unknown bits of chain 7 were the
egress queue's unset read data, and the capture changed 13 to 254 bits in each chain with none unknown.

Tile clock tree on the views of the r06 nodelet
-----------------------------------------------

The first tile tree on those views left the core clock's partition offsets at -24/+32, +29/+29, +19/+19 and
-34/+19 ps (nodelets 0 to 3, SS/FF). Nodelet 0's branch was 141 and 75 um of wire behind one buffer: 103 ps at
SS and 91 ps at FF, a ratio of 0.88 against 0.52 to 0.56 for the tree's buffered stages, so wire, which shrinks
less than cells from SS to FF, set the spread. Commit 11df428 puts repeaters at most 40 um apart on each
nodelet's own core-clock branch (4, 1, 0 and 3 repeaters), puts delay buffers in front of the branch's driving
buffer rather than at the pin (a BUFx2 at the pin cost some 40 ps of slew), and rounds the top tree's delay
chain up. On the placed tree (estimated wires):

.. list-table::
   :header-rows: 1

   * - Clock
     - Nodelet 0
     - Nodelet 1
     - Nodelet 2
     - Nodelet 3
   * - core clock, SS / FF (ps)
     - +0.1 / +27.1
     - -2.3 / +10.5
     - -14.3 / -0.6
     - -10.0 / +16.1
   * - shift clocks, SS / FF (ps)
     - +6.6 / -11.5
     - -14.3 / +3.9
     - -21.3 / +4.2
     - -14.7 / +2.7

Every offset is within 30 ps on estimated wires; the routed figure is not measured. After the tree, setup was
-30.6 ps (``u_nodelet1/egress_data[88]`` to ``u_context_switch.ingress_credits[11]``, the switch's credit logic)
and hold -35.2 ps (``net_in_valid`` to ``u_network_buffer.write_select``, an input port path), TNS -105 ps; the
stage took 5,445 s. Global route then fixed 136 slews, brought setup to -6.2 ps (3 endpoints, the same credit
logic) and repaired hold on 2,060 endpoints; its incremental route was still running extra rounds to remove
overflow after more than two hours when the machine was replaced. Why that route did not converge is not
known: its congestion report was not read before the machine was lost.
