Tile clock tree, hold repair and the first global route
=======================================================

The tile was built again from synthesis with ``make tile-gds TILE_THREADS=7`` on the views of the r04 nodelet
(its routed database, the views written again under the nodelet's constraints of commit 08ce8d1), on the flow of
commit b42fd45. Slack is at SS with estimated wires.

Scan inputs of the odd chains
-----------------------------

Hold repair after the tree of r05 began at -581 ps on ``u_nodelet1/scan_in[3]``: the odd nodelets' chains count
from ``scan_clk_odd``, which clocks no register of the tile, so their inputs counted from an ideal clock while the
first register of each chain is clocked some 0.9 ns after the port. Their inputs are now launched on that clock's
falling edge, half a period from the capturing edge (commit 47b4796; the specification's budget table and the
integration notes say so). Hold repair then began at -96 ps.

Clock tree and hold repair
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - 109
     - -0.7 (core clock)
     - -13.5
     - -282 ps on the odd chains' scan inputs with ideal clocks, which the tree clears
   * - clock tree, repair to 3,757 buffers
     - (stopped)
     - -2.8
     - -95.7
     - 4,598 hold endpoints; repair stopped at its limit of 15% of the instances (RSZ-0060)
   * - clock tree, delay cells freed, limit 40%
     - 3,640
     - +0.2
     - -4.2
     - 2,450 hold buffers of the kit's delay cells; 64,697 um2 with the nodelets

Most hold misses were at SS, between neighbouring registers of the switch and the network input buffer (scan
inputs and shift-register data inputs): the top's tree is 650 ps deep, and the 5% early and late derates on the
branches below two registers' common point cost up to 60 ps. Memory clock buffers of the overflow queue were fed
by arrival as in the nodelet: 682 ps against the registers' mean of 647 ps. Partition offsets after balancing:
shift clocks within 9 ps of the top's registers at both corners; the core clock -32 to +14 ps at SS and +15 to
+43 ps at FF, so the 30 ps bound is missed at both corners by up to 13 ps (the nodelets' insertion shrinks more
from SS to FF than the top's tree does).

Global route
------------

Global routing did not converge: after 50 rounds it dropped the non-default rules of the clock roots and began
50 more, and was stopped. A run of its own with 5 rounds a pass, from the same database, ended with 51,627
overflows (M2 24,638, M4 12,119, M3 10,040). Of the 19,835 overflowing cells of its report, 18,806 had no capacity
at all: they lie over the inner nodelets, where the top has only M7, which runs north-south, and along the tile's
outer edges. The nets there each joined one input pin of an outer nodelet to one tie cell: the outer nodelets'
unused relay inputs (520 pins on their two side edges) each had a tie cell of their own, which the placer had put
in the nearest rows, in the center and under the far edges, so that their nets crossed the inner nodelets.

The placement stage now ties the pins on each edge of a hardened partition from one tie cell in the row band under
that end of the partition (commit 3736b22): four nets of 131 pins replace 524 nets, each climbing its edge. A
global route of the placed tile with that change ended with no overflow after 5 rounds, and 327,649 um of wire
(the stopped run: 459,015 um).

A run of the tile on the views of the r06 nodelet was started from synthesis with these changes (commit
3736b22); it had not passed its clock tree stage when this record was written, so the tile still has no detailed
route, GDS or sign-off run. Its log shows the balancing on those views: core-clock offsets of nodelets 1 and 2 of
+29 and +19 ps at both corners, and of nodelets 0 and 3 of -24/+32 and -34/+19 ps (SS/FF); shift clocks within
14 ps. The chain ahead of the top's tree is sized by rounding down (an offset of 29 ps gets no 20 ps buffer), which
a next pass can round to the nearest instead. The overflow memories' clock pins arrived 29 to 32 ps after the
registers' mean of 675 ps.
