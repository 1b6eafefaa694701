r16: the closing make run
=========================

``make -j3 signoff THREADS=8 TILE_THREADS=12 SIGNOFF_THREADS_nodelet=3 SIGNOFF_THREADS_tile=10`` of commit 113fc4a,
started at 15:10 UTC on 2026-12-24 in an empty build folder on this machine, and the same command of commit
258b8ba in the same folder once the tile's change order had failed, so that make redid the change order and
what follows it (every earlier stage's stamp matched). Slack is at SS on the stage's own estimates until
sign-off. Commit 113fc4a carries two fixes over r15:

- **Hold at the nodelets' inputs.** The tile's flow repairs hold on its memory and chain inputs into the nodelets
  against a minimum input delay 13 ps before the budget's (``constraints/tile/hold_margins.sdc``, read by
  ``repair_hold`` just before each hold repair, never by sign-off or the views). Flat timing on r14 missed hold by
  6.5 ps at FF on 14 such paths, because the nodelet's Liberty hold check carries none of the 5% derate of its
  internal paths; the margin is that miss, the 5 ps that repair aims above zero and the 1.5 ps by which flat and
  hierarchical timing disagree with every derate at 1.0.
- **The change order's routing.** It reroutes the nets of every cell within a micron of a new or moved cell as
  well as their own, and if the router still stops on a pin without access point (``DRT-1231``), it takes every
  signal wire off and routes the whole tile again along the updated global route.

Run on r15b's routed tile first (same commit, four threads, by hand): the neighbours' nets (1,701 with the touched
ones) did not avoid ``DRT-1231`` on the same flop's D pin as in r15b; the whole-tile route passed that pin and
reached 1,880 markers after its second pass, and was then stopped to free its cores, so its end was not seen. A
first form of the margins, read with the budgets by every stage, stopped that run at its second reading of the
budgets (design review, closure finding 18); commit 113fc4a reads them only just before each hold repair.

The nodelet
-----------

The nodelet repeated r14: its placement database is byte-identical to r14's (14,754 mirrored instances; in r15a
one fewer), and its change order ended at r14's figures. ``SIGNOFF PASS nodelet`` (28 passed), setup +11.4 ps,
hold +4.7 ps, 105.99 mW. The release run of the same build, ``signoff run signoff/nodelet.toml --release``, ended
``SIGNOFF PASS nodelet: 29 passed``.

The tile
--------

.. list-table:: The tile, r15b against r16 (SS, stage estimates)
   :header-rows: 1

   * - Stage
     - r15b
     - r16
   * - clock stage: setup, hold, hold buffers
     - +0.70 ps, +3.34 ps, 801
     - +0.70 ps, +3.34 ps, 861
   * - global route: setup, hold, hold buffers, overflow, wire
     - -12.46 ps, +2.77 ps, 79, 0, 359,415 um
     - -16.82 ps, +5.00 ps, 64, 0, 359,590 um
   * - detailed route
     - 0 markers, 2,268 s
     - 0 markers, 2,585 s
   * - change order before repair (its extraction): setup, hold
     - -45.5 ps, -15.6 ps
     - -43.2 ps, +0.6 ps
   * - threshold swaps, then sizing
     - 1,239 cells, +3.5 ps, then +10.3 ps
     - 1,238 cells, +10.7 ps
   * - hold repair
     - 100 buffers (stopped in routing, DRT-1231)
     - 142 cells, 1,308 nets routed again

The clock stage's 60 more hold buffers are the margin's. The balancing put each nodelet's core clock within 24 ps
of its aim at both corners.

First change order (commit 113fc4a). Its hold repair added 142 cells; the nets of new or moved cells (284) and of
their neighbours came to 1,308 nets routed again. The router stopped in its third pass with ``[ERROR DRT-1231]
Pin u_context_switch.u_network_buffer.entry\[931\]$_DFF_P_/SE does not have access point``, after 661 markers in
its second. The whole-tile route that followed ended its eight passes at 661 markers as well, unchanged from the
sixth: 437 of them lie on clock-tree nets with the tree's non-default rule (the root nets of the switch's entry
gates, ``delaynet_13_clk`` and others) against the VDD and VSS rails on M1 and M2, which the detailed route stage
had routed clean. Those nets had been taken among the neighbours' nets and were routed along the incremental
global route. The stage does not judge markers, so make went on; the tile's sign-off run on that database passed
timing (``slack`` 54 of 54, ``electrical``, ``corners``, ``power``, ``lvs``, ``equiv``, ``gatesim``) and was
stopped before its routing check, which those markers fail. Commit 258b8ba keeps the clock tree's nets (CLOCK
type or a non-default rule) out of both the neighbours' nets and the whole-tile route's wire removal.

Second change order (commit 258b8ba, the same command in the same folder; make redid the change order and what
follows, every earlier stamp matching). With the clock tree's nets kept, its hold repair again added 142 cells and
routed 1,189 nets again (904 wires taken off, 285 without wires). The router had 3,102 markers after its first
pass and 643 after its second, and stopped in its third on the same pin as before (``DRT-1231`` on the network
buffer's ``entry[931]`` SE), an unchanged flop with no new cell beside it. The whole-tile route that followed,
with the clock tree's wires kept, ended its eight passes at 643 markers, unchanged from the fifth: 464 metal
spacing, 64 end-of-line keep-out, 51 shorts and 45 rechecks, 562 of them on M1 and M2 and 313 on clock-tree nets,
mostly against the rails. So the clock nets were not the cause of the stop.

``SIGNOFF PASS tile`` (29 passed) on that database: setup +12.6 ps, hold +3.6 ps, 448.07 mW, cell area 4,515 um2,
wire 303,866 um; ``routing`` 6 of 6 passed with the note that nets with a non-default rule were held to the LEF's
spacing, not to that rule's, and ``drc`` passed on 161 of the die's 803 windows. So the router's markers are, as
far as sign-off reads them, the tree's double spacing; the 51 shorts in the router's report are not explained by
that and were not looked into further.

The top's hold-buffer share on r16's routed tile (``scripts/hold_buffer_area.tcl`` on ``7_route.odb``, before the
change order): 1,222 hold buffers, 121.1 of 4,500.5 um2, 2.69% (nodelet 2.11%, tile 2.21%).

What stands
-----------

- The nodelet repeats r14 in a make run from an empty folder on this machine (this time) and passes sign-off,
  also under the release bars.
- Both levels of r16 pass their sign-off run. The tile's change order stops on ``DRT-1231`` on the same pin in
  both forms, not because of the nets rerouted around the new cells nor of the clock tree's nets, and reaches a
  database only through its whole-tile route; the pin's own net (a scan enable of the network buffer) has not
  been looked into.
- ``make measure`` in r16's run: hold buffers nodelet 2.11%, top 3.00%, tile 2.27% (met, under 8%); SLVT share
  8.65%, 11.83% and 9.12% (met); utilization 61.46%, 32.57% and 53.66%.
- ``make measure-clock-skew`` in r16's run: partition skew at SS 11.2, 73.9, 64.6 and 30.8 ps in func (nodelets 0
  to 3), up to 58.4 ps in shift, and up to 45.6 ps at FF, against 30 ps (r14: up to 84.0 ps); missed. The
  reset simulations, hop bench, chain checks and scan simulations of both levels passed.
- ``make measure-flat-timing`` in r16's run: setup and hold met at SS in every mode and at FF in shift; hold
  -0.60 ps at FF in func and capture (r14: -6.5 ps), missed; the path was not read before this record.
- Not finished on r16 at this record: the rest of the project's own checks (shift IR, IR maps), the tile's release run and the views.
