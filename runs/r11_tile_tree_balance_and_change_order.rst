The tile's third clock stage and its change order
================================================

Runs of commits 6113626 to 385b632 on the machine of runs/r10, with the build folder of r10. Slack is at SS unless
a corner is named; "estimated" means placement parasitics in the flow's own session. The databases and logs are
not kept in the repository.

Causes read on the r10 databases
--------------------------------

Setup. At sign-off 349 of the 351 failing endpoints started at one pin, ``u_nodelet1/egress_data[88]`` (one at
``u_nodelet2/egress_data``, one inside the switch). By launching nodelet the worst setup slack was -38.4 ps
(nodelet 1), -3.7 ps (nodelet 2), +89 ps (nodelet 3) and +116 ps (nodelet 0); every path into a nodelet had
149 ps or more. The nodelet's slow view gives that pin 576 ps from its clock pin (the first entry of its
table), against 442 ps for ``egress_data[127]``. In the top the path crosses 19 cells, among them a select net of
52 loads (67.7 fF) whose far end adds 164 ps through one OA222. The capture registers
(``switch_ingress_data``, 730 to 758 ps of clock arrival on the routed database) were already 17 to 45 ps later
than nodelet 1 (713 ps with its internal insertion), so their clocks had little left to give within the 30 ps
that the specification allows at a partition boundary.

Partition skew. A probe script in OpenROAD, not kept in the repository, read every top register's clock arrival
(the mean of early and late at SS) through the constraints' clock-arrival procedures. On the clock stage's estimates they ran from 676 to 808 ps (median 761 ps), on the
routed database from 650 to 798 ps, and by groups: the switch's input buffer of nodelet 2 at 684 to 693 ps, that
of nodelet 1 at 786 to 799 ps, that of nodelet 0 from 687 to 808 ps, the network buffer at 770 to 782 ps. The
nodelets exchange data with 2,897 of these registers (every input buffer's entries), so no placement of a
nodelet's clock comes within 30 ps of all of them: the tree's own spread behind its clock gates sets the
figure. The latest registers, entries 0 and 1 of nodelet 0's input buffer, hang on a gated branch whose
buffers zig-zag 80 um along the band of rows under the nodelets, the last of them a BUFx2 that wire repair
had added, driving eight registers up to 48 um away.

Hold at FF. ``mem3_req_ready`` reaches ``u_nodelet3/mem_req_ready`` through one buffer, 13 ps after the port's
budget (0 ps from the top's mean register), and the nodelet's view asks 108 ps of hold after its clock pin,
which sits 29 ps after the top's registers at FF (14 ps before them at SS).

Third clock stage (not kept)
----------------------------

Commit 6113626 added to ``flow/lib/balance.tcl``: the clock wire repeaters made leaf buffers (BUFx8), every
branch of the top's tree below the clock multiplexer delayed to its latest register (``balance_registers``),
and the nodelets aimed 10 ps before the top's registers (``balance_target``); the tile's hold margin went from
5 to 10 ps and global-route setup repair aimed 15 ps above zero. Trials on the tree of this run
(``6_cts_tree.odb``), before repair:

.. list-table::
   :header-rows: 1

   * - Balancing
     - Result on estimated wires
   * - aim the latest register, buffers rounded to the nearest
     - the latest registers grew later each round (693, 698, 709, 720 ps on the mean of both corners)
   * - aim the latest register, rounded down
     - 616 to 691 ps, median 678 ps; the clock gates' enables of the network buffer (from ``net_in_valid``)
       missed setup by 76 to 108 ps: the port budgets count from the registers' mean, which moved about
       110 ps later at SS, while those gates stay a subtree's depth before their registers
   * - the same, nothing delayed below a clock gate
     - the same enables at -75 ps: the moved mean, not the delays inside the gated branches, is the cause
   * - aim the median, nothing below a clock gate (commit 091aa06)
     - 572 to 693 ps (2nd to 98th percentile 584 to 686 ps); setup -101.7 ps, TNS -50.2 ns, hold -87.9 ps,
       against -105.7 ps, -51.6 ns and -96.9 ps with the same stage without register balancing

The make run of commit 091aa06 (``make tile-gds TILE_THREADS=12``) took 5,066 s in the clock stage (2,441 s in
r10) and ended it with setup -77.0 ps (646 endpoints, TNS -13.5 ns) and hold -41.9 ps on estimates: hold repair
stopped after 29 buffers (RSZ-0064), since its fixes would have broken setup. The tree of r10 had ended the same
stage at -49.6 ps and +2.3 ps. Global routing started at -90.4 ps on 844 endpoints; the run was stopped there,
and commit 385b632 put the tile's clock and global-route settings back to those of r10. The new procedures stay
in ``flow/lib/balance.tcl``, off unless a level sets them.

Change order on the second route
--------------------------------

``flow/tile/eco.tcl`` (commits 091aa06, 4d6deb8 and 5eb81e1) swaps the combinational cells of each failing setup
path to their SLVT flavour with odb's ``swapMaster``, which keeps every wire; each flavour of a kit cell has the
same pins. repair_timing is not used, since its swaps had left 1,746 nets without wires in r10. Its runs on the
routed database of r10 (``7_route.odb``, flow of commit 144364e), by hand with ``flow/lib/eco.tcl``:

.. list-table::
   :header-rows: 1

   * - Stage of
     - On the stage's extraction
     - Sign-off of the finished database
   * - commit 4d6deb8
     - setup -38.4 to -23.3 ps, 1,003 cells swapped, hold -1.2 ps unchanged, no net without wires
     - setup -23.3 ps; LVS failed (``gds/wires``: 9 M2 wires missing from the GDS); new hold misses at SS and TT
       from ``net_in_valid`` to the network buffer's write selects (-6.4 ps, -12.9 ps in shift)
   * - commit 5eb81e1
     - setup -38.4 to -23.3 ps, 999 cells swapped, hold -13.3 ps before and after
     - below

Two causes were found and fixed in commit 5eb81e1. The extractor orders a database's wires in place, and the
DEF written from that database had nine M2 paths with short end segments that the GDS stream joined away
(nine joins in the stream's log, none after the fix): the extraction now runs in a session of its own. And the
stage read the constraints before the extraction, so its port budgets came from unloaded clock arrivals and
its worst hold read -1.2 ps where sign-off read -12.9 ps: the constraints are now read again on the
extraction, and hold is guarded at each corner, with 10 ps more for paths from input ports. The stage's
figures then match sign-off's (setup -23.3 ps, hold -13.3 ps against -12.9 ps).

The database signed off below, called r11 here, is the routed database of r10 put through the change-order
stage of commit 5eb81e1 and the finishing stage and GDS merge of the committed flow, each run by hand on the
files of r10 (``flow/lib/eco.tcl``, ``flow/lib/finish.tcl``, ``flow/lib/gds.py``); its views were written by
``flow/lib/views.tcl`` in a session per view. The committed flow up to routing is that of r10 again (commit
385b632); a make run from an empty build folder, which would rebuild those stages, was not run.

Sign-off
--------

``signoff run signoff/tile.toml -j 8 --record --out build/signoff/tile_r10b`` on that database ended
``SIGNOFF OPEN tile``: 28 checks passed and slack is open (1,253 s). A first run on the database of commit
4d6deb8 was stopped after its slack and LVS results (above).

.. list-table::
   :header-rows: 1

   * - Check
     - r10
     - r11
   * - setup, func and capture (SS)
     - -38.4 ps, 351 endpoints, -3.77 ns
     - -23.3 ps, 31 endpoints, -0.254 ns (``u_nodelet1/egress_data[88]`` to the network buffer's
       ``write_select[2]``)
   * - hold, func and capture
     - -12.9 ps at FF (11 endpoints), -5.1 ps at TT
     - the same: -12.9 ps at FF (``mem3_req_ready`` to ``u_nodelet3/mem_req_ready``, 11 endpoints), -5.1 ps at
       TT (1 endpoint)
   * - hold, shift
     - -10.3 ps at FF (22 endpoints), -0.2 ps at TT
     - -10.3 ps at FF (``scan_in[33]`` into the top's chain, 22 endpoints); -0.18 ps at TT (``net_in_valid`` to
       the network buffer's ``write_select[10]``, 1 endpoint)
   * - IR drop
     - VDD 1.16%, VSS 1.13%
     - VDD 1.169%, VSS 1.138% (limit 1.6%)
   * - DRC, LVS, routing, clocks, gate-level runs, power, mutants
     - pass
     - pass

Figures in ``runs/signoff.csv``: 447.66 mW, 298,510 um of wire, 4,825.8 um2 of the top's own cells.

Own checks
----------

Run by hand on the r11 databases, since their make targets name the flow's stages as prerequisites and the
stamps of those stages hold the stopped third clock stage:

- the chain check (``scripts/check_chains`` on ``build/tile/8_finish.odb`` with the tile's chain definitions):
  6,640 scan flops, all on chains, every chain whole, balanced and on one phase, pass.
- the scan shift simulation (``tests/scan/run.sh tile``, Icarus, 1,457 s): all 36 chains shift intact, capture
  changes 11 to 389 bits a chain, none unknown, pass.
- the reset simulation of the final netlists (``tests/xreset/run.sh final``): pass.
- ``make -k measure-slvt measure-hold-buffers measure-utilization measure-clock-skew measure-flat-timing`` with the
  r11 views, and ``make -k measure-shift-ir measure-ir-maps`` with r11's sign-off drop results: SLVT share 8.16%,
  11.90% and 8.78% (nodelet, top, tile), pass; utilisation 61.29%, 34.54%, 53.95%; shift-mode drop 0.389% (VDD)
  and 1.173% (VSS) in the tile, pass; drop maps written, with worst points within 0.02 mV of r10's (the committed
  maps stay those of r10). Missed: the top's hold buffers 8.37% (under 8%); partition skew unchanged from r10
  (up to 90.8 ps at SS, the clock tree is r10's); flat timing setup -27.1 ps at SS (from -42.2 ps), hold -16.0
  ps at FF and -8.9 ps at SS, as in r10.
- ``make measure-fails`` was not run again: no measurement changed since r10, where each rejected its bad input.

Hold repair with routing
------------------------

The change-order stage of commit 8f11bbc goes on after the swaps: setup repair by sizing, hold repair with
buffers, the cells left alone locked while the new ones are legalised, and only the nets that lost their wires
(those that repair touched, and those of new or moved cells) routed again, every other wire kept. Each part was
first run by hand, in a session of its own, on the stage's saved database of commit 5eb81e1 and its extraction:

.. list-table::
   :header-rows: 1

   * - Part run
     - On the stage's extraction
     - Routing
     - Sign-off
   * - hold repair alone, margin 4 ps (called r11h)
     - 125 endpoints, 32 hold buffers; hold -13.3 to +4.0 ps, setup -23.3 ps
     - 481 nets without wires, routed to 0 violations in about 20 minutes; none left unrouted
     - ``SIGNOFF OPEN tile`` (28 passed, slack open): setup -23.7 ps (34 endpoints); hold -12.2 ps at FF in
       func (``scan_in[25]`` into ``u_nodelet3/scan_in[1]``, 7 endpoints), -0.25 ps at FF in shift (2), none at
       TT or SS; IR 1.169% and 1.138%
   * - setup by sizing at an aim of 10 ps (stopped with RSZ-0074 while building a tree from the global route),
       the chain inputs also timed on the core clock, then hold repair
     - setup -23.3 to -11.5 ps; 136 hold endpoints to +4.0 ps
     - 535 nets without wires, routed to 0 violations in about 41 minutes; none left unrouted
     - ``SIGNOFF OPEN tile`` (28 passed, slack open): setup -26.8 ps (``u_nodelet1/egress_data[88]`` to
       ``ingress_credits[11]``, 27 endpoints, -0.24 ns); hold met in every mode and corner; IR 1.169% and
       1.138%

The chain inputs into nodelet 3 kept -12.2 ps at FF in r11h because sign-off times them in func on the core
clock, from the registers' mean arrival with no delay (its default for ports without a budget), while the
flow's constraints time them on the shift clocks alone; the second run adds that delay in the stage's session
before hold repair. Own checks on r11h: the top's hold buffers 8.60% (from 8.37%), SLVT 11.85% of the top, flat
timing setup -27.5 ps, hold -16.6 ps at FF and -0.9 ps at SS in func, -11.6 ps at FF in shift.

The database of the second run is the tile's result of this record, called r11s: ``signoff run
signoff/tile.toml -j 8 --record --out build/signoff/tile_r11s``, figures in ``runs/signoff.csv`` (447.7 mW, 4,838
um2 of the top's own cells). Sizing read -11.5 ps on the stage's estimates of the rerouted nets, but -26.8 ps at
sign-off: the rerouted nets came out longer than estimated. Own checks on r11s, run by hand as above: chain
check, scan shift simulation (all 36 chains intact, 0 unknown) and reset simulation of the final netlists pass;
SLVT 11.85% of the top, pass; utilisation 61.29%, 34.63%, 53.96%; the top's hold buffers 8.62% (missed); flat
timing setup -30.6 ps at SS, hold +0.4 ps at FF and +9.4 ps at SS in func and capture, -12.1 ps at FF in shift
(missed). Partition skew and the shift-mode drop were not measured again on r11s: its clock tree and grid are
r10's, and its power differs by 0.02 mW.

What limits the tile now
------------------------

Setup: the 27 endpoints left on r11s run from ``u_nodelet1/egress_data[88]``, whose path has no cell left to
swap; sizing stopped early (RSZ-0074) and buffering the 52-load select net stops the same way. The pin itself leaves the nodelet 134 ps after the
nodelet's other egress pins, so a nodelet change or a register stage in the switch's ingress would also serve;
both mean rebuilding a level, and the RTL is frozen unless a report calls for it (this one does).
Hold at sign-off is met on r11s. Flat timing still misses hold by 12.1 ps at FF in shift.
