Tile clock tree on the routed nodelet
=====================================

The tile was synthesised, placed and given its clock tree on the views of the routed nodelet of r04 (LEF, and
Liberty at SS and FF written with propagated clocks on the extracted parasitics), with ``make tile-gds
TILE_THREADS=10`` on the flow of commit 3c5ba56 and the constraint change below. Slack is at SS with estimated wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Notes
   * - placement, test controls timed in the flow
     - 226
     - -53.6
     - ``scan_en`` to ``u_nodelet3/scan_en``
   * - clock tree, test controls over two periods
     - (stopped)
     - -149.7
     - 1,022 endpoints; repair made no progress in 20 minutes
   * - placement, test controls' setup not timed in the flow
     - 87
     - -1.8
     -
   * - clock tree and partition balancing
     - (repair running)
     - -126.0
     - 960 endpoints, nodelet egress to the switch's credit and ingress registers

The tree builder makes one tree from ``clk`` for the four nodelet ``clk`` pins and the clock multiplexer, one behind
the multiplexer for the top's 6,641 flops, and one behind each of the 42 clock gates, and it balanced their
latencies itself (27 delay buffers). The top's registers are then clocked about 650 ps after the edge at SS. The
balancing stage compares each nodelet clock pin, plus the insertion delay that the nodelet's view gives (about
346 ps at SS), with the mean arrival at every tenth register of the top, at both corners. A first version judged
the slow corner alone, with 14 ps a buffer: 11 buffers moved a shift pin by 284 ps, not 154, and the fast corner
was left 40 to 60 ps off. The stage now places each pin by the mean of its two corners at 20 ps a buffer, in
three rounds that only add buffers.

.. list-table:: Offsets of the nodelet clock pins against the top's registers after balancing (ps, estimated wires)
   :header-rows: 1

   * - Pin
     - SS
     - FF
   * - ``u_nodelet0/clk``
     - -19.6
     - +44.6
   * - ``u_nodelet1/clk``
     - +15.9
     - +37.6
   * - ``u_nodelet2/clk``
     - -5.9
     - +16.1
   * - ``u_nodelet3/clk``
     - -31.4
     - +30.6
   * - shift clock pins, all four
     - -1.7 to +10.2
     - -6.1 to +2.4

The shift clocks meet the 30 ps limit at both corners. The core clock does not: its two corners differ by 22 to
64 ps at each pin, because the top's path to its registers (a long trunk, the multiplexer, a clock gate and four
more levels) and the nodelet's own tree scale apart between SS and FF. Chains of buffers move both corners alike,
so no chain length meets both; the top's trunk and the nodelet's tree need buffers of like strength and load for
that.

``scan_en`` reaches 6,641 scan enables, 42 clock gates and four nodelets across the strip, and placement repair
built it as serial chains of large buffers, 1.3 ns long. The flow's constraints leave the test controls free so
that shift paths get hold repair. Timed over one period, and then over two, the net held up repair of every other
path. The test controls change only with every clock held low for 20 ns around the change, which the scan
simulation now asserts, so the flow no longer times their setup; hold stays timed, and the sign-off modes hold them
by case analysis.

The worst remaining path leaves ``u_nodelet1`` at its ``egress_data`` pin 567 ps after the pin's clock (the view's
arc, insertion delay included) and passes 866 ps of the switch's logic to a credit register of the network buffer.
At placement, with ideal clocks, the same paths met.

Not run: global and detailed routing of the tile, its GDS and views, the tile's sign-off run, flat timing, the
tile's shift-mode IR drop, and the scan and reset simulations of the tile's final netlist.
