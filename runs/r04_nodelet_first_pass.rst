Nodelet first full pass
=======================

The nodelet was taken from the RTL to GDS with ``make nodelet-gds THREADS=8`` and judged by a whole
``signoff run signoff/nodelet.toml --record``. Its stages up to detailed routing ran on the flow of commit 76d4f1d
and the finish on that of commit 541849b; the later changes to the clock tree script touch the tile alone. Scan
insertion, the clock tree, global and detailed routing, fill and GDS ran for the first time.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - 212
     - -4.1
     - -7.0
     - ideal clocks, 59% utilization with scan flops and port buffers
   * - clock tree
     - 471
     - +5.4
     - -0.5
     - 142 hold buffers
   * - global route
     - 602
     - -2.9
     - +7.9
     - no overflow after 5 rounds; 382 hold buffers in all
   * - detailed route
     - 2,724
     -
     -
     - 0 violations after 4 rounds
   * - sign-off, SS / FF
     - 1,182
     - -36.7
     - +3.0
     - extracted, propagated clocks, 5% derates

Scan flops first cost the nodelet 133 ps at placement: the flow's constraints leave ``scan_en`` free and gave it
the control inputs' 681 ps outside, and the repair chain of buffers to 5,710 scan enables took 458 ps more. The
test controls change only with every clock stopped, so they now get 250 ps outside (the tile's 111 ps and the south
band's wire), and placement came back to -4 ps.

The clock tree builder would put the memories on a tree of their own, so their clock pins are held off it and
hung on the register tree after it. On a leaf net a memory clock pin (25 fF) arrived 150 ps after the registers,
and from a small buffer beside the leaf buffer 140 ps after them, through 80 um of wire. Each pin now has a
``BUFx12`` at the pin, fed from the net that feeds the nearest leaf buffer. Global routing at a derate of 0.3 left
525 overflows beside the register-file pins after 50 rounds; at 0.15 (0.35 on M2) it cleared in 5.

Sign-off passed placement, macros, grid, routing (0 markers), DRC, LVS (metal traced to the cells' pins, since the
kit has no deck), equivalence, crossings, clocks, power (105.8 mW) and every timing check but setup. What it found:

.. list-table:: Misses of the first pass
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - setup, func and capture at SS
     - -36.7 ps, 42 of 12,963 endpoints
     - ``unpack_low`` to a register-file macro's write data; that macro's clock buffer was fed from a level-3
       net, so the macro is clocked 100 ps before the launching register
   * - setup, shift at SS
     - -6.1 ps, 6 endpoints
     - ``mem_req_ready`` to ``mem_req_addr``, a port path at the memory budget
   * - slew
     - 39 scan-enable pins at 0.41 ns (limit 0.32)
     - the routed scan-enable tree, which no stage repairs after routing
   * - IR drop
     - VDD 1.62%, VSS 1.46% (limit 0.8%)
     - the M5 and M6 straps alone, at the register-file macros and the tag memory
   * - gate-level runs
     - every run, from every start
     - the testbench judged ``net_out`` in cycle 0, before reset had acted; the check now waits for reset, and a
       later ``signoff --only gatesim`` passed every run on the synthesised and final netlists
   * - constant output
     - ``mem_req_tag[4]``
     - specified (16 threads never set the slot field's top bit), now listed with its reason

.. code-block:: text

   FAIL  ir: drop/VDD: 1.6249 % (at most 0.8), 11.4 mV at u_regfile.gen_macro[3].u_copy_b.u_macro
   OPEN  slack: setup/func/SS: -0.03674 ns, u_regfile.unpack_low$_SDFF_PP0_/QN to
         u_regfile.gen_macro[0].u_copy_b.u_macro/wdata_in[17]; 42 of 12963 endpoints miss
   figures: synth_cells=29896 cell_area_um2=5103.8 wire_length_um=3.6642e+05 power_mw=105.83
            setup_slack_ns=-0.03674 hold_slack_ns=0.002983

The nodelet's views were written from this database and the tile was built on them, so the fixes above (a feed
from the leaf level for every memory clock buffer, wider straps for the drop) wait for the next pass.

A repair round on the routed database was tried as the ECO stage. Read on the flow's own extraction (the kit's
one set of rules, read into both corners), the database showed the sign-off run's -36.7 ps and +5.3 ps of hold.
Repair fixed 17 slew misses with 14 buffers, brought setup to +3.4 ps by resizing 23 cells, and hold to +10.1 ps
with 55 buffers, touching 249 nets, whose wires were destroyed. The detailed route that followed did not keep the
other nets' wires: it reported 1,075,918 markers at 70% of its first round, and the stage was stopped. The ECO
stage passes the routed database through unchanged until a route of the touched nets alone works.
