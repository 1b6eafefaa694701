Tile placement
==============

The tile was taken through synthesis, floorplan, power grid, global placement and placement repair with
``make tile-place``, the nodelets standing in as hardened blocks from views written off the placed nodelet
(``make nodelet-views``, ideal clocks). Slack is read at SS with 5% derates, 30 ps of setup uncertainty, ideal clocks
and wires estimated from placement. The nodelet views are estimates until the nodelet is routed.

The die is 723.30 x 109.08 um (6.63:1). The nodelets are 149.04 x 99.90 um each and stand on a south band of 15 rows;
the four channels are 8.0 um and carry blockages; the center is 90.73 um wide, sized for about 30% utilization of the
top's own cells. All relay pins of neighbouring nodelets face each other straight across their channel.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
     - TNS (ps)
     - Top utilization
   * - synthesis (18,810 cells)
     - 37
     -
     -
     -
   * - floorplan
     - 19
     -
     -
     - 29.7%
   * - global placement
     - 211
     -
     -
     -
   * - placement and repair
     - 158
     - -0.16
     - -0.16
     - 32.4%

The worst path runs from a switch input buffer's occupancy count through the arbiter to the output register toward
``u_nodelet3``, 20 cells deep::

   g_nodelet_buffer[3].count[0] ... switch_ingress_data[510]   arrival 1070.3 ps, required 1070.1 ps   -0.16

The relay bypass paths from ``u_nodelet1`` and ``u_nodelet2`` follow at +9.2 and +15.6 ps, the network and memory
ports have 250 ps or more. A trial global route ended without overflow after 30 extra rip-up passes (M2 24.9%,
M3 22.9%, M4 16.8%, M7 1.9% of tracks). Hold reads -20.3 ps into the nodelets' ``mem_rsp_data`` pins before the clock
tree; hold repair belongs to the clock-tree stage, which the flow does not have yet.

Not met or not run: the top holds 20,492 placed cells (664 of them tie cells from ``repair_tie_fanout``, most on the
relay inputs of the end nodelets), above the plan's 10,000 and the limit file's figure of 20,000 for the top; the
network and switch input buffers alone hold 5,289 flops at the depths that the credit loops fix. No clock tree,
routing, IR or DRC has run. The strip is 6.63:1 against about 7:1, because the center was sized for 30% utilization.

After the switch change that holds a context granted to ``net_out_`` in the cycle of the receiver's init (commit
84be6e7), the same flow gave 18,575 synthesised and 19,954 placed cells (664 ties), a worst setup slack of +1.72 ps
and TNS 0 after placement; the hold figure before the tree is -20.2 ps.
