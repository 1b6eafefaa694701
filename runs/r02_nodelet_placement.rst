Nodelet placement
=================

The nodelet (THREADS = 16) was taken through synthesis, floorplan, power grid, global placement and placement
repair with ``make nodelet-place``. The core is sized from the synthesised cells and macros at 53% utilization and
1.5:1, which gave 146.4 x 97.7 um (148.6 x 99.9 um with the 1.08 um margin). Slack is read at SS with 5% derates,
10% on the memories, 30 ps of setup uncertainty and ideal clocks, with wire parasitics estimated from placement.

Carry chains
------------

The first global placement missed by 193 ps. Its worst path was the next-PC adder, mapped as a ripple carry::

   u_pipeline.e_pc[0]$_DFF_P_/QN ... 21 x MAJx2_ASAP7_75t_R ... cache_pc[31]$_DFF_P_/D   -192.9 (VIOLATED)

Yosys now maps carries with its Kogge-Stone table (``-extra-map +/choices/kogge-stone.v``). The ALU, address and
fill-address adders then led at -127 ps. ABC had mapped against the whole period, which leaves nothing for
clock-to-output, setup, uncertainty, derates and wire, so its target is now 750 ps.

Slews
-----

With the new mapping the worst path was a relay output: a DFFHQNx1 near the inner edge drove the wire to the
outer pin at a 266 ps slew. Repair now holds slews to half of Liberty's 320 ps (``repair_design -slew_margin 50``),
once after global placement and once after legalisation. Set as ``set_max_transition`` in the SDC, the same limit
made global placement take 817 to 910 s against 541 s now, because the placer's own repair then buffered about 5,000
nets while the cells were still spread out, so it is a flow setting and not a constraint.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - Global placement (s)
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - ripple carries, ABC at 1,111 ps (THREADS 32)
     - 37,013
     - 843
     - -192.9 (global placement)
     - -13,833
     - 52%
   * - Kogge-Stone, ABC at 1,111 ps
     - 29,393
     - 613
     - -0.4
     - -0.4
     - 54%
   * - Kogge-Stone, ABC at 750 ps
     - 30,080
     - 391
     - 34.1
     - 0
     - 54%
   * - as above, slews held to 160 ps by the flow
     - 29,910
     - 541
     - 55.3
     - 0
     - 54%

The last row is the current flow, on the RTL with the two-entry memory skid buffer. Global routing of that placement
on M2 to M6 ends without overflow after ten rip-up passes, at 36% of the tracks (M2 47%, M3 44%). Hold reads -20 ps at
FF before the clock tree; hold repair belongs to the clock-tree stage, which the flow does not have yet. The run of
the third row was made twice from the same netlist and gave the same figures. Its global placement time was taken
while another placement ran.
