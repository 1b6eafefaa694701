r15: the top's tree, the shift drop, flat timing and the closing runs
=====================================================================

This run reads the top's clock tree of runs/r14, finds the causes of the four own checks that missed there, and
builds the tile again with the fixes. Slack is at SS on the stage's own estimates until sign-off.

The top's tree as built
-----------------------

Read from r14's clock-stage database on placement estimates at SS (the routed sign-off figures of runs/r14 are
about 40 ps lower). The 6,641 top registers are clocked from 668.8 to 796.4 ps, median 741.8 ps. What every one of
them shares ends at the clock multiplexer's output, 295 ps after the port: four tree buffers, two wire buffers and
the one balance buffer that flow/lib/balance.tcl put ahead of the multiplexer. Below it the tree builder made two
trees. The 42 clock gates hang on one of them, most behind three of its delay buffers (about 100 ps), and each
gate drives a gated tree of two or three levels for its 129 registers. The ungated registers hang on the other,
behind eight delay buffers (230 ps) that match it to the gated branches.

.. list-table:: Top registers by group (SS, placement estimates)
   :header-rows: 1

   * - Group
     - Registers
     - Mean (ps)
     - Range (ps)
   * - network buffer, 13 entry gates
     - 1,703
     - 765.5
     - 759.0 to 775.9
   * - buffer of ``u_nodelet0``, 8 entry gates
     - 1,052
     - 737.9
     - 689.2 to 796.4
   * - buffer of ``u_nodelet1``, 6 entry gates
     - 789
     - 744.0
     - 736.0 to 765.3
   * - buffer of ``u_nodelet2``, 6 entry gates
     - 789
     - 676.2
     - 668.8 to 750.4
   * - buffer of ``u_nodelet3``, 8 entry gates
     - 1,052
     - 714.4
     - 680.3 to 743.8
   * - switch output registers, overflow queue, configuration (ungated)
     - 1,256
     - 736 (median)
     - 726.3 to 761.1

By region the band rows under the nodelets run 698 to 744 ps on average and the center 716 to 752 ps, so the
spread follows the gates, not the place. Neighbouring registers part high in the tree: for each register and its
nearest neighbour the clock paths part a median 200 ps above the later leaf (90th percentile 329 ps), and only 962
of the 6,641 pairs share a leaf buffer, because the entries of one buffer are interleaved bit by bit and each entry
has its own gate.

The clock stage's hold cells (3,597 in its database, 3,187 inserted by its hold repair) sit as follows, counted by
the pin that each chain of hold cells ends at and the cell that drives it:

.. list-table:: Hold cells of r14's clock stage
   :header-rows: 1

   * - Endpoint
     - Mode that times it
     - Cells
   * - scan input of a flop, driven by the flop before it in the chain
     - shift
     - 3,097
   * - input buffer of a port (network and memory responses, scan inputs)
     - func, capture and shift
     - 352
   * - functional D pin
     - func and capture
     - 136
   * - others (scan enable, gate inputs)
     - all
     - 12

Of the 3,097 on scan inputs, 2,854 join two flops of the same input buffer behind different entry gates (807 in
``u_nodelet3``'s buffer, 768 in the network buffer, 688 in ``u_nodelet0``'s, 381 and 210 in the inner ones), and
the rest join gated and ungated flops. So the share of the top's hold buffers is a matter of the chain order, not
of the tree's depth. Before its repair the clock stage had 5,114 failing hold endpoints, the worst at 100.2 ps on
scan enable pins, which two buffers at the root of the scan enable net mend.

The same tree limits the partition skew. Each inner nodelet exchanges data with 2,896 top registers (the
switch's input buffers of its own side through the relays, and the switch's output registers), spread over 116 ps
at SS on estimates, so no placement of the nodelet's clock brings it within 30 ps of all of them, while the outer
nodelets' 38 partners span 10 ps. The spread is useful skew: the switch's read paths run from the gated buffers,
which are early, to the output registers, and runs/r11's balancing of the registers to their median lost 77 ps of
setup at the clock stage.

Fixes
-----

- **Chain order after the tree** (``flow/lib/restitch.tcl``, called at the end of the tile's balancing). Each of
  the top's four chains keeps its flops, its first and its last, so its length and its ports stay. Its interior
  is put in order of leaf buffer: from the last flop placed, the leaf with the nearest flop is taken next, and
  its flops follow by nearest neighbour. Only the 1,082 steps from one leaf to the next can then miss hold. The
  chain definitions are written again from the database. No clock path changes, so unlike runs/r11 the tree
  gains no uncommon delay.
- **Nodelet aim.** Each nodelet is balanced against the middle of the earliest and latest of its own partners
  instead of the mean of all top registers (``balance_partners``). On estimates this moved nodelet 2 from 64.2 to
  58.2 ps at SS and nodelet 3 from 35.3 to 12.2 ps; nodelet 1, already within the balancing's tolerance of its
  aim, stayed at 71.8 ps. It is the third form of partition balancing (after runs/r10's mean aim and runs/r11's
  register balancing), and the remaining skew is what the registers' spread allows.
- **Shift drop.** The worst VSS node of r14's shift analysis (11.5 mV at 570.97, 5.94 um) is the output of a low
  tie cell that holds 130 unused relay inputs along nodelet 3's edge. The analysis set the input activity on tie
  outputs too and gave that cell 55 uW, which flows along one M1 rail to the nearest stack (1.4 mV around it, and
  a like cell at nodelet 0's edge gave the VDD spot). The band rows are not weakly fed: their mean drop is 1.3 mV,
  as in the center. ``scripts/shift_ir.tcl`` now holds tie outputs still and fails if one toggles. On r14's final
  database the tile reads VDD 0.384% and VSS 0.451% (before 0.659% and 1.640%), the worst node now in the center
  (351.4, 8.1 um); the one-bump case still fails. The grid keeps its two-cut stacks.
- **Flat timing.** The port budgets count from a register near the mean clock arrival. The tile's run takes the
  mean over the top's 6,641 registers; the flat run took it over every register, the nodelets' included, and in
  shift at FF that mean lay 19.0 ps earlier (413.0 against 431.1 ps), which is exactly the move of
  ``net_in_init`` from +8.8 to -10.2 ps. The flat run also read the kit's clock gate as installed, whose falling
  clock arc carries a condition that drops the clock behind every gate held open by ``scan_en``, so 5,417 gated
  registers went untimed in shift. ``scripts/flat_timing.tcl`` now takes the mean over the top's registers and
  reads the mended gate as sign-off does. In func and capture the reference was not the cause: on the same
  reference the flat hold is -6.5 ps at FF on 14 port paths into the nodelets, and with every derate at 1.0 flat
  and hierarchical agree within 1.5 ps, so the miss is the 5% derate on the nodelet's internal clock and data
  paths, which its Liberty hold check does not carry.

.. list-table:: Flat timing on r14's databases, worst slack (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func and capture, SS
     - +10.56
     - +10.56
     - +7.90
     - +17.68
   * - shift, SS
     - +265.88
     - +251.70
     - +3.08
     - +22.09
   * - func and capture, FF
     - +294.11
     - +288.29
     - -2.45
     - -6.46
   * - shift, FF
     - +136.37
     - +136.37
     - -10.21
     - +1.33

Repeatability
-------------

r14's tile stages were run again at 12 threads from r14's grid database in a separate work tree. Global
placement and placement gave databases equal to r14's byte for byte, and the clock stage gave r14's figures
(3,187 hold buffers, -0.65 and +1.86 ps, 64,731 um2), though its database file is not equal byte for byte (not
looked into). r13's 2,847 hold buffers came from the grid that r14 changed, not from a stage that does not repeat.

The nodelet is another matter. In the run from an empty folder below, its placement stage started from a global
placement equal to r14's byte for byte and ended with one instance mirrored differently (14,753 against 14,754,
HPWL 285,445.8 against 285,446.1 um), and every later stage then differed. The mirroring step is the only
difference in the stage's log; why it differs was not found.

r15a: make signoff from an empty build folder
---------------------------------------------

``make -j3 signoff THREADS=8 TILE_THREADS=12 SIGNOFF_THREADS_nodelet=3 SIGNOFF_THREADS_tile=10`` of commit df980c0
(chain order after the tree with the leaves in walk order, nodelets aimed at their partners) started at 07:19 on an
empty build folder and stopped at 09:15 in the tile's global route.

- **Nodelet.** Synthesis to global placement equal to r14's; placement differed by one mirrored instance (see
  Repeatability), and the rest followed: clock stage -2.06 and +8.72 ps, global route -26.66 and -11.14 ps
  before repair, 0 router violations after the change order. Its sign-off run ended ``SIGNOFF FAIL nodelet``,
  27 passed, failed: routing, with one marker (``rules/Lef58EolKeepOut/M4`` and ``rules/Metal_Spacing/M4``
  between VDD and ``u_ingress_queue.u_high.read_data[20]`` at 112.323, 5.115 um). Setup +4.2 ps, hold +9.2 ps,
  IR 0.486%.
- **Tile.** Clock stage: 519 hold buffers (r14 3,187), setup -0.94 ps, hold +2.87 ps, 64,460 um2. The chains,
  reordered with each leaf's flops in walk order and the leaves by the mean of their places, ran 36,000 um from
  flop to flop against 9,100 um before, and global routing needed 426,519 um of wire against r14's 346,878 um and
  ended with 19 overflows on M3 to M7, so the stage stopped (GRT-0116).

The chain order was then changed to take the next leaf by its flop nearest the last one placed and a leaf's flops
by nearest neighbour (commit 1a051d3), which on r14's tree gives 23,300 um.

r15b: the tile again on r14's nodelet
-------------------------------------

Because the nodelet's placement does not repeat, the second run took r14's signed-off nodelet and its views and
r14's tile databases up to placement (the tile's synthesis to placement repeat byte for byte, and their stamps
matched, so make redid none of them), in a build folder that held nothing else. The tile's clock stage and global
route ran by ``make tile-grt`` of commit 1a051d3, and ``make -j3 signoff`` of the same commit went on from there.

.. list-table:: The tile, r14 against r15b (SS, stage estimates)
   :header-rows: 1

   * - Stage
     - r14
     - r15b
   * - clock stage: setup, hold, hold buffers
     - -0.65 ps, +1.86 ps, 3,187
     - +0.70 ps, +3.34 ps, 801
   * - global route: setup, hold, hold buffers, overflow, wire
     - -17.4 ps, +5.0 ps, 221, 0, 346,878 um
     - -12.46 ps, +2.77 ps, 79, 0, 359,415 um
   * - detailed route
     - 0 markers after 7 passes, 1,846 s
     - 0 markers, 2,268 s
   * - top's hold-buffer share (``scripts/hold_buffer_area.tcl``)
     - 8.70% (final database)
     - 2.59% (routed database, 1,177 hold cells)

The restitched chains run 23,300 um from flop to flop (9,100 um in r14); the chain stage's log prints "0 leaves"
for each chain, a fault of its message, which counts the leaves after it has used them up.

The change order then stopped. Its setup swaps reached +3.5 ps (1,239 cells), its sizing +10.3 ps, and its hold
repair added 100 buffers for 1,065 endpoints (worst -15.6 ps). The detailed route of the nets that lost their
wires ended with ``[ERROR DRT-1231] Pin u_context_switch.g_nodelet_buffer\[1\].u_buffer.entry\[683\]$_DFF_P_/D
does not have access point``, after the legalisation that followed the hold buffers. Its cause was not looked
into, and no tile database of r15b went past routing, so the tile's sign-off run, its views and the own checks
on the tile were not run. The nodelet's sign-off run in the same make run, on r14's nodelet with the current
commit's views, ended ``SIGNOFF PASS nodelet`` (28 passed) with r14's figures (+11.4 ps, +4.7 ps).

What stands
-----------

- The signed-off databases are still r14's (both levels ``SIGNOFF PASS``).
- The top's hold-buffer share is mended by the chain order (2.59% on r15b's routed tile), and its global route has
  no overflow; a tile that carries it has not yet passed the change order.
- The tile's shift drop and the flat timing in shift are mended in the measurements themselves, and both read
  within their limits on r14's databases (VSS 0.451%; shift hold +1.3 ps at FF).
- Flat hold at FF in func and capture misses by 6.5 ps on r14's databases (the nodelet's hold check carries no
  OCV derate).
- Partition skew stays outside 30 ps. On estimates the partner aim gives 58 to 72 ps at SS for the inner
  nodelets, and the registers' spread that limits it is the switch's useful skew.
- The nodelet's placement stage does not repeat in every run, so ``make signoff`` from an empty folder can give
  a nodelet other than the signed-off one (r15a's failed its routing check by one marker).
