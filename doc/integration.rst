Integration notes
=================

The tile is delivered as one hardened block, 721.572 x 109.08 um in r14, with its four nodelets placed inside it. It
draws its supply from its own M8 and M9 mesh under the chip's bumps, takes one core clock and two shift clocks at
the south edge, and talks to the chip over four memory channels on the south edge and one network port on the north
edge. This chapter gives what the chip around the tile must provide and what it may rely on. Ports, packets and
registers are in the Interface chapter. Release 1.0 came from run r18. Figures marked r14 come from the run whose
delivered views were read under Delivered views.

The current RTL (commit d8a371a) ends the thread on a load or store that names a register above 15, where the
earlier RTL performed it. Its nodelet was signed off in r19, with a die of 14,889 um2. Its tile was signed off in
r20 (flow commit 8b691e5), with a die of 723.3 x 109.08 um, 78,898 um2. Figures marked r19 or r20 belong to the
current RTL. Figures marked r14 or r18 belong to the earlier RTL, whose tile had a die of 78,709 um2.

Placement in the strip
----------------------

The tile is placed R0, north up, between the row of HBM controllers on the south and the network row on the north.
Its abstract gives no symmetry. A mirrored tile (MY) would also put each VDD bump site where the R0 tile has a VSS
one, so it needs a bump map of its own and has not been read in that orientation.

.. list-table:: Partitions inside the tile (r14, x from the tile's west edge)
   :header-rows: 1

   * - Partition
     - Orientation
     - x (um)
   * - ``u_nodelet0``
     - R0
     - 2.16 to 150.77
   * - ``u_nodelet1``
     - R0
     - 158.78 to 307.39
   * - center (switch, overflow queue, configuration decoder)
     -
     - 307.39 to 414.12
   * - ``u_nodelet2``
     - MY
     - 414.12 to 562.73
   * - ``u_nodelet3``
     - MY
     - 570.74 to 719.35

The r14 abstract obstructs M1 to M9 from x = 1.637 to 719.525 um over the full height, so no chip wire can cross the
tile. East-west chip wiring runs in the network row or in the controller row. The outer 1.637 um on the west and
2.047 um on the east hold no metal of the tile. The tile routes its signals up to M7 and its supply on M8 and M9.
There are no pins on the east and west edges, so neighbouring tiles need no channel from the tile.

Each memory channel's pins lie on the south edge under its own nodelet, so the HBM controller for pseudo-channel N
is placed south of ``u_nodeletN``, and its wires stay within that span. The nodelets' scan chains leave next to
their channels. The clocks, reset, test controls, ``tile_id`` and the top's chains use the south edge of the
center. The network port uses the north edge of the center, with ``net_in_`` in the west half and ``net_out_`` in
the east half. Every signal pin is an M5 shape 0.024 um wide and 0.4 um deep at the die edge.

Ports and budgets
-----------------

Each budget is the time outside the tile that the chip may use, as a maximum input or output delay, counted from
the edge of the named clock. The minimum delay is 0 on every port, so a signal must not change before that edge.
Sign-off timed every port with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

The edge of a clock is its mean arrival at the top's own registers (the switch, the overflow queue and the
configuration logic), with each nodelet and memory taken as a macro. The delivered SDC names the register nearest
that mean as each delay's reference pin. The chip times the tile against the same reference. A flat analysis of
the whole tile must take it from the same registers, because the nodelets' registers arrive about 19 ps earlier in
shift at FF and move a mean over all registers.

.. list-table:: Tile ports by interface (pin spans from the r14 abstract)
   :header-rows: 1
   :widths: 18 30 18 17 17

   * - Interface
     - Ports
     - Edge, x (um)
     - func and capture
     - shift
   * - network in
     - ``net_in_valid``, ``net_in_head``, ``net_in_data[127:0]``, ``net_in_init``, ``net_out_credit``,
       ``net_out_rx_init``
     - north, 316.6 to 405.0
     - 500 ps, ``clk`` rising
     - 2.5 ns, ``scan_clk_even`` rising
   * - network out
     - ``net_in_credit``, ``net_in_rx_init``, ``net_out_valid``, ``net_out_head``, ``net_out_data[127:0]``,
       ``net_out_init``
     - north, 316.6 to 405.0
     - 500 ps, ``clk`` rising
     - 2.5 ns, ``scan_clk_even`` rising
   * - memory channel N in
     - ``memN_req_ready``, ``memN_rsp_valid``, ``memN_rsp_data[63:0]``, ``memN_rsp_tag[7:0]``, ``memN_idle``
     - south, 43.6 to 123.2 (N = 0), 200.3 to 279.8, 441.7 to 521.3, 598.3 to 677.9 (N = 3)
     - 450 ps, ``clk`` rising
     - N = 0, 2: 2.5 ns, ``scan_clk_even`` rising; N = 1, 3: 1.25 ns, ``scan_clk_odd`` falling
   * - memory channel N out
     - ``memN_req_valid``, ``memN_req_write``, ``memN_req_addr[39:0]``, ``memN_req_data[63:0]``,
       ``memN_req_mask[7:0]``, ``memN_req_tag[7:0]``, ``memN_rsp_ready``
     - as the inputs
     - 450 ps, ``clk`` rising
     - 2.5 ns, the nodelet's shift clock rising
   * - scan in
     - ``scan_in[35:0]``
     - south, next to each chain's partition
     - 555.5 ps, ``clk`` rising
     - 2.5 ns, ``scan_clk_even`` rising (even chains), ``scan_clk_odd`` falling (odd chains)
   * - scan out
     - ``scan_out[35:0]``
     - as scan in
     - 555.5 ps, ``clk`` rising
     - 2.5 ns, the chain's shift clock rising
   * - control
     - ``tile_id[3:0]``, ``test_mode``, ``scan_en``
     - south, 332.1 to 349.6
     - 111 ps, ``clk`` rising
     - 111 ps, ``scan_clk_even`` rising
   * - reset
     - ``rst_n``
     - south, 321.6
     - asynchronous, at most 1.111 ns to the synchronizer, no hold check
     - as func
   * - clocks
     - ``clk``, ``scan_clk_even``, ``scan_clk_odd``
     - south, 318.1, 325.2, 328.6
     -
     -

The even chains are 0 to 7, 16 to 23 and 32 to 35, the odd chains 8 to 15 and 24 to 31. ``tile_id`` must be static
while ``rst_n`` is high. ``test_mode`` and ``scan_en`` change only under the clock switching rule below, so their
111 ps bound only their hold.

Clocks
------

``clk`` runs at 1.111 ns and must run while ``rst_n`` is low. It enters at the south pin and passes the top's clock
multiplexer at the tile's clock root, whose output feeds the top's tree and the ``clk`` pin of each nodelet. Each
nodelet selects its own shift clock at its own root. The tile's tree balances each nodelet's clock pin against the
top's registers, so the insertion delay below stands for the whole tile, within the partition skew given under Known
limits.

.. list-table:: Insertion delay from the tile's clock pins to the top's registers (r14)
   :header-rows: 1

   * - Clock
     - Corner
     - Sign-off, earliest to latest (ps)
     - Sign-off, mean (ps)
     - Liberty view, min and max clock-tree path (ps)
   * - ``clk``
     - SS
     - 625.6 to 771.8
     - 698.5
     - 594.2, 769.1
   * - ``clk``
     - TT
     - 442.6 to 548.6
     - 495.9
     - 423.1, 548.3
   * - ``clk``
     - FF
     - 338.1 to 422.4
     - 380.0
     - 324.7, 235.4 (wrong, see Known limits)
   * - ``scan_clk_even``
     - SS
     - 695.3 to 841.4
     - 768.2
     - 656.4, 832.2
   * - ``scan_clk_even``
     - TT
     - 499.8 to 605.8
     - 553.0
     - 475.7, 601.8
   * - ``scan_clk_even``
     - FF
     - 389.2 to 473.5
     - 431.1
     - 372.6, 471.6
   * - ``scan_clk_odd``
     - SS, TT, FF
     - (no top register)
     -
     - 421.5, 442.5; 303.1, 316.8; 234.6, 244.1

The sign-off figures are rising-edge arrivals at the 6,641 clock pins of the top's registers, each taken midway
between its early and its late arrival. On r20 (``make measure-clock-skew``, taken the same way; shift mode for
``scan_clk_even``):

- ``clk`` at SS: 639.4 to 700.4 ps, mean 678.0 ps.
- ``clk`` at FF: 339.3 to 376.2 ps, mean 361.0 ps.
- ``scan_clk_even`` at SS: 579.0 to 602.9 ps, mean 588.8 ps.
- ``scan_clk_even`` at FF: 322.7 to 337.9 ps, mean 328.2 ps.

TT and the Liberty columns were not measured again on r18 or r20. ``scan_clk_odd`` reaches only the registers of ``u_nodelet1`` and
``u_nodelet3``, so only the views give its insertion delay.

The chip's tree must bring the edge to the tile's ``clk`` pin one insertion delay ahead of the registers on the other
side of each interface. The tile was signed off with 30 ps of setup and 8 ps of hold uncertainty on ``clk``, and
100 ps and 10 ps on the shift clocks, and its port paths carry the same. The chip's tree must hold the skew between
the tile's registers and each partner's registers within those figures at every corner, or give the excess to that
interface's budget. The insertion delay falls from 698.5 ps at SS to 380.0 ps at FF, so a partner's tree must
track it across the corners, not only at the corner for which the chip's tree is built.

Test
----

The two shift clocks run at 5.0 ns, ``scan_clk_odd`` half a period after ``scan_clk_even``, which spreads the shift
current of the tile over two edges. Both are held low outside shift.

.. list-table:: Shift phases
   :header-rows: 1

   * - Partition
     - Chains (``scan_in``, ``scan_out`` bits)
     - Shift clock
     - Rising edge in the 5.0 ns period
     - Chain length (flops)
   * - ``u_nodelet0``
     - 0 to 7
     - ``scan_clk_even``
     - 0 ns
     - 713 or 714
   * - ``u_nodelet1``
     - 8 to 15
     - ``scan_clk_odd``
     - 2.5 ns
     - 713 or 714
   * - ``u_nodelet2``
     - 16 to 23
     - ``scan_clk_even``
     - 0 ns
     - 713 or 714
   * - ``u_nodelet3``
     - 24 to 31
     - ``scan_clk_odd``
     - 2.5 ns
     - 713 or 714
   * - top
     - 32 to 35
     - ``scan_clk_even``
     - 0 ns
     - 1,660

No chain crosses a stagger phase. A chain's first and last flops lie near its pins on the south edge. The scan
flops have only an inverting output, so a chain's ``scan_out`` gives the inverse of what was shifted in when its
length is odd. One load takes 8.3 us at 200 MHz, set by the top's chains.

``test_mode`` and ``scan_en`` change only while ``clk``, ``scan_clk_even`` and ``scan_clk_odd`` are all held low,
for at least 20 ns before and after the change, because the clock multiplexer at each partition's root is a pair of
plain gates. A capture is a counted burst of ``clk`` pulses between two such quiet windows, with ``test_mode`` high
and ``scan_en`` low, and ``clk`` is held low again before ``scan_en`` rises.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks that run
   * - func
     - 0
     - 0
     - ``clk``
   * - capture
     - 1
     - 0
     - ``clk``, a counted number of pulses
   * - shift
     - 1
     - 1
     - ``scan_clk_even`` and ``scan_clk_odd``

The chain definitions list every chain with the fields below and are checked against the final database by the
project's chain check.

.. list-table:: Fields of a chain definition
   :header-rows: 1

   * - Field
     - Content
   * - ``chain``
     - chain number, equal to the bit of its ports
   * - ``scan_in``, ``scan_out``
     - port names
   * - ``shift_clock``
     - ``scan_clk_even`` or ``scan_clk_odd`` at the tile, ``scan_clk`` at the nodelet
   * - ``period_ns``, ``phase_ns``
     - the shift clock's period and its rising edge within the period, from the shift-mode constraints
   * - ``length``
     - number of flops
   * - ``partition``
     - the nodelet instance or ``top`` (tile only)
   * - ``flops``
     - flop instances in shift order from ``scan_in`` to ``scan_out``

Reset
-----

``rst_n`` may be asserted and released at any time and must stay low for at least two ``clk`` cycles. It passes a
two-flop synchronizer in the top and a reset pipeline that releases the top and all four nodelets on one edge. The
reset takes effect on the fifth rising edge of ``clk`` after ``rst_n`` falls and ends on the fifth after it rises,
or on the fourth or the fifth after an edge at which ``rst_n`` changes. The shift clocks have no reset, and
there is one functional clock domain. A reset of the tile alone is allowed while the network and the memories run.
Threads inside the tile at a reset are lost.

.. list-table:: Resets and the ports
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - During the reset
     - First cycle after it
   * - ``rst_n`` (the tile)
     - No port accepts a transfer. ``net_in_credit``, ``net_out_valid``, ``memN_req_valid`` and ``memN_rsp_ready``
       are 0, and ``net_in_rx_init`` and ``net_out_init`` are 1.
     - ``net_in_rx_init`` and ``net_out_init`` stay 1 for 3 more cycles (they fall on the eighth rising edge
       of ``clk`` after ``rst_n`` rises), and no credit or flit moves on the network
       port. ``memN_rsp_ready`` is 1 and every response is taken and dropped, and no request is sent, until
       ``memN_idle`` has been seen high.
   * - ``net_in_init`` (the network sender)
     - The tile returns no credit and drops every flit on ``net_in_``. A context that has started to leave the
       network input buffer is delivered, and the rest of the buffer is discarded.
     - The first ``net_in_credit`` comes two cycles after ``net_in_init`` falls, or one cycle after the tile's own
       init falls if that is later. The sender gets 13 credits, less the flits of a context that was leaving the
       buffer.
   * - ``net_out_rx_init`` (the network receiver)
     - Nothing is sent on ``net_out_``. The rest of a context being sent is dropped with its thread, and contexts
       waiting for the port stay in the tile.
     - The tile's credits toward the receiver start at zero and return only after both inits are low. The
       receiver's buffer may hold at most 63 flits.
   * - memory alone
     - not supported while the tile runs
     -

After a tile reset the network side must clear its credit counts and drop any partial packet. The memory must hold
``memN_idle`` low until it has answered every read of that channel.

Memory channels
---------------

Each channel must perform its requests in the order in which it takes them, may answer reads in any order, and
must return every read's tag unchanged. ``memN_idle`` must be 1 only when the memory holds no request of that
channel.

The spill area of each nodelet (``SPILL_BASE``, ``SPILL_PLACES``) must lie in that nodelet's own memory, apart from
code and data, and must hold at least T - E - 10 contexts, with T the number of threads that can be at the nodelet
or on their way to it and E its enabled slots. Without that room the chip can deadlock. A chip that cannot bound T
uses its total thread count.

Configuration
-------------

Every nodelet of the chip must hold the same ``HASH_KEY`` and ``HASH_SHIFT``, written before any thread is launched.
The code image must be present at ``CODE_BASE`` in every nodelet's memory, since a nodelet fetches only over its own
channel. ``SPILL_BASE`` and ``SPILL_PLACES`` are written only while the spill area is empty.

Power
-----

The tile's grid joins the M1 and M2 rails to M7 straps 0.544 um wide every 5.4 um through M2 to M7 via stacks two
cuts wide. The vertical M7 straps also reach the nodelets' horizontal M6 supply straps. Above them the tile builds
M8 (horizontal) and M9 (vertical) straps 1.92 um wide at a 6.0 um pitch. The supply pins are the M9 straps alone,
119 for VDD and 120 for VSS, each written in the abstract as pieces 6 um long.

The bumps stand on a 50 um grid centred on the tile, 14 columns at x = 35.79 + 50 i um (i = 0 to 13) in two rows at
y = 29.54 and 79.54 um. A bump is VDD where i plus the row number is even and VSS where it is odd, 14 of each. Each
16 um pad lands on the three M9 straps of its net beneath it, and sign-off fed the drop analysis at 336 points of
each net on those straps.

The static limit is 3% per rail at 1.25 times peak functional power, which is 2.4% at the peak workload that sign-off
simulates. The drops of the two levels add, and the limit is shared as 0.8% for the nodelet and 1.6% for the tile.
Shift at 50% flop toggle is held to the same shares on the same grid. The chip's grid above the bumps is not
included.

.. list-table:: Static IR drop (nodelet r19, tile r20)
   :header-rows: 1

   * - Level
     - Mode
     - Share
     - VDD
     - VSS
     - Result
   * - nodelet
     - functional, 106.0 mW
     - 0.8%
     - 0.455%
     - 0.521%
     - pass (sign-off)
   * - nodelet
     - shift, 50% toggle
     - 0.8%
     - 0.241%
     - 0.221%
     - pass (``make measure-shift-ir``)
   * - tile
     - functional, 447.0 mW
     - 1.6%
     - 1.129%
     - 1.170%
     - pass (sign-off)
   * - tile
     - shift, 50% toggle
     - 1.6%
     - 0.420%
     - 0.657%
     - pass (``make measure-shift-ir``)

Added, the functional drops reach 1.584% (VDD) and 1.691% (VSS) of the 2.4%, and the shift drops 0.661% and 0.878%.
The drop maps of both modes are ``runs/tile_ir_func.png`` and ``runs/tile_ir_shift.png`` (r20), and
``runs/nodelet_ir_func.png`` and ``runs/nodelet_ir_shift.png`` (r18, the nodelet of the earlier RTL; its drop
figures in r19 are within 0.034 points of r18's). The tile's maps draw each nodelet's own
drop inside its outline.

Estimates
---------

These figures rest on an abstract or on a typical-only SRAM model and are estimates:

- Every path through a ``fakeregfile`` or ``fakeram`` macro, which has a typical view alone, timed at SS and FF
  with that view derated by 10%.
- Power and IR drop, since the macros count with a fixed 1.5 mW (register file and queues) or 2 mW (cache) each.
- The tile's timing and IR drop, which take each nodelet from its Liberty view and its abstract, with the 106 mW of
  the nodelet's own run.
- DRC and LVS of the macros, which the kit gives no layout and which are checked as their LEF pins.
- The memory-latency bounds below with ALU instructions in a visit or with 32 threads, from a cycle count of the
  pipeline. The bound of a load-driven visit is measured by ``make latency``.
- The tile's own Liberty views, which are models of the layout and differ from it as Delivered views shows.

Known limits
------------

Each nodelet holds 16 threads (THREADS is 16). It sends and accepts one context every five cycles while enough of
its threads are ready. A thread that migrates because of a load holds its slot for about 38.5 cycles plus the memory
latency, so the five-cycle rate holds for load-driven migration only while the read latency stays at or below about
41 cycles (46 ns). ``make latency`` measured 5.000 cycles a context up to a latency of 42 cycles, 5.197 at 45 and
5.54 at 50. This misses the bound of about 50 cycles that the plan derived from a shorter cycle count
(Specification, Memory latency and the context rate). With three ALU instructions per visit the bound is about 23
cycles (an estimate), and longer latencies lower the rate in proportion. Once two nodelets overflow, they share the
overflow queue's one context every five cycles, and a bench run measured 9.82 cycles a context in that state
(Specification, Overflow queue). The latency bench with 24 threads a nodelet, more than its slots, at a latency of 55 cycles
(``tile_tb +test=latency +latency=55 +threads=24``) gave 9.03 cycles a context, near that overflow figure. That
case was not looked into further.

The tile is not closed in full. Both levels of the current RTL pass sign-off (nodelet r19, tile r20), and two
project measurements still miss:

.. list-table:: Open misses
   :header-rows: 1

   * - Measurement
     - Target
     - Measured
   * - skew between partitions
     - 30 ps
     - r20 (``make measure-clock-skew``): in func and capture, 34.9, 41.6, 40.0 and 46.2 ps at SS (nodelets 0 to
       3) and up to 45.1 ps at FF; in shift, up to 45.3 ps at SS
   * - context rate against read latency
     - the five-cycle rate up to about 50 cycles of read latency with 16 threads
     - ``make latency`` at commit 6ca5f1b: 5.000 cycles a context up to 42 cycles, 5.197 at 45, 5.54 at 50

Flat timing on r20 gives setup +10.11 ps at SS and hold +1.85 ps (func and capture) and +3.27 ps (shift) at FF.
The top's hold buffers are 2.51% of its cell area, and the shift drop is given under Power. The cell counts are planned from a census (Specification,
Cell counts).

The chip must also allow for these properties of the delivered views:

- The kit's clock gate (``ICGx1_ASAP7_75t_R``) has a condition on its falling clock arc that drops the clock behind
  every gate held open by ``scan_en``. Read with the kit's own sequential Liberty files, the tile's shift mode keeps
  4,597 of its 15,688 setup endpoints. Sign-off and the views script read a copy of those files without that
  condition, and the chip's timing of shift must do the same.
- The Liberty views carry nominal delays, without the 5% derate that sign-off applies. Against the same paths in the
  tile's sign-off run (r14), the slow view is optimistic for setup by 9 to 83 ps and the fast view for hold by 17 to
  37 ps. The chip must time the tile's ports flat, from the netlist, the parasitics and the constraints, or allow
  these margins.
- In the fast view the maximum clock-tree path of ``clk`` (235.4 ps) lies below its minimum (324.7 ps) and below
  every top register's arrival at FF. A chip tree must be balanced from the sign-off figures under Clocks.

Delivered views
---------------

``make views`` builds the hand-off views of both levels from their routed databases into ``build/nodelet_views``
and ``build/tile_views``, each view in a tool run of its own, and ``make build/tile_views/FILE`` builds one of
them.
A Liberty view is written with its corner alone loaded, with propagated clocks on the extracted parasitics and from
constraints without ``set_driving_cell``. A mode's constraints are the sign-off constraints with the port budgets
resolved against the layout's clock arrivals, with the slow and the fast corner loaded. The chain definitions are
written from the scan stage's chain list and the shift-mode constraints. The GDS holds the kit's cells and, at the
tile, the nodelet's layout. The ``fakeram`` and ``fakeregfile`` memories have no layout in the kit. The netlist
leaves out fill and tap cells, and the kit has one set of extraction rules for all corners.

The results below come from reading the r14 views in plain OpenSTA runs with the kit's cell libraries, with the
project's chain and floorplan scripts, and against the r14 sign-off runs.

.. list-table:: Delivered views of the tile (r14)
   :header-rows: 1
   :widths: 10 16 16 28 30

   * - View
     - File
     - Built by
     - Read against
     - Result
   * - layout
     - ``tile.gds``
     - ``make tile-gds``, then ``make views``
     - the GDS that sign-off judged
     - equal to it; sign-off's DRC found no judged marker in 161 of 803 windows and LVS traced every pin
   * - abstract
     - ``tile.lef``
     - ``make views``
     - the pin edges of the specification (Floorplan), sign-off's bump points, the layers in use
     - 1,140 signal pins on their planned edge and span, all on M5; supplies on M9 alone, with each of the 336
       bump points of a net on a strap of that net; obstructions on M1 to M9 and the six threshold layers, the
       M9 one written in 6 um pieces of the same extent. The project's floorplan check has no tile targets and
       could not run.
   * - timing models
     - ``tile_slow.lib``, ``tile_fast.lib``, ``tile_typical.lib``
     - ``make views``
     - the worst sign-off path of each port group, func and shift, SS against the slow view and FF against the
       fast one
     - arcs optimistic, as in the table below; typical view not compared
   * - netlist
     - ``tile.v``
     - ``make views``
     - sign-off's final netlist
     - equal
   * - parasitics
     - ``tile.spef``
     - ``make views``
     - sign-off's extraction
     - equal apart from the date line
   * - constraints
     - ``tile_func.sdc``, ``tile_shift.sdc``, ``tile_capture.sdc``
     - ``make views``
     - sign-off's endpoints and worst slack in each mode at SS, and at FF for func and shift
     - every mode times 15,688 setup and 15,687 hold endpoints (657 ports), as sign-off, with the same 1,548 macro
       pins that the timer calls unconstrained (shift with the clock gate's copy of Known limits). The r14 shift
       file placed its port delays 7.4 ps later than sign-off at SS (worst setup 244.0 ps against 251.7 ps), and
       the func and capture files 3.7 ps earlier at FF. Written from the r14 database by the current views script,
       every file lies within 2.1 ps of sign-off at SS, TT and FF (shift worst setup 249.7 ps).
   * - chain definitions
     - ``tile_chains.json``
     - ``make views``
     - the chain check on the final tile database
     - the r14 file gives no phase and fails; written again, all 36 chains pass with their phases
   * - nodelet views
     - ``build/nodelet_views``
     - ``make views``
     - the floorplan check and the chain check on the final nodelet database; the sign-off netlist, extraction and
       GDS
     - floorplan and pins pass; netlist, parasitics and GDS equal; the 8 chains pass once the definitions carry
       their phases; constraints within 0.5 ps of sign-off (0.1 ps written again); abstract and Liberty views not
       compared with the layout

.. list-table:: Liberty views against sign-off paths (r14, ps)
   :header-rows: 1

   * - Port group
     - Worst port
     - Slow view, setup or delay
     - Sign-off at SS
     - Fast view, hold or delay
     - Sign-off at FF
   * - memory in
     - ``mem3_req_ready``, ``mem0_rsp_data[59]``
     - -185.4
     - -172.3
     - 323.5
     - 341.0
   * - memory out
     - ``mem2_rsp_ready``, ``mem1_req_addr[31]``
     - 985.9
     - 1,055.2
     - 455.9
     - 436.0
   * - network in
     - ``net_in_init``, ``net_in_data[67]``
     - -279.9
     - -238.7
     - 305.0
     - 334.1
   * - network out
     - ``net_out_init``, ``net_in_credit``
     - 1,019.3
     - 1,088.2
     - 482.5
     - 452.1
   * - ``tile_id``
     - ``tile_id[0]``, ``tile_id[2]``
     - 82.6
     - 141.4
     - 286.4
     - 306.5
   * - scan in (func)
     - ``scan_in[33]``, ``scan_in[7]``
     - -354.9
     - -318.8
     - 324.4
     - 341.9
   * - scan out (func)
     - ``scan_out[16]``, ``scan_out[34]``
     - 1,098.1
     - 1,172.5
     - 465.2
     - 436.1
   * - scan in (shift, ``scan_clk_odd``)
     - ``scan_in[28]``, ``scan_in[11]``
     - -416.1
     - -398.2
     - 352.6
     - 370.1
   * - scan out (shift, ``scan_clk_even``)
     - ``scan_out[16]``, ``scan_out[7]``
     - 1,139.2
     - 1,222.0
     - 497.3
     - 475.0

Inputs give the setup and hold constraint at ``clk`` (or the named shift clock), outputs the clock-to-output delay
at 10 fF. The sign-off columns give the same quantity, taken from the sign-off path. Where a view's setup
constraint, hold constraint or slow delay lies below sign-off's, or its fast delay above, the view is optimistic.
