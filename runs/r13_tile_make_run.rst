The tile rebuilt by make from synthesis, and its detailed routing
=================================================================

Runs of commits 77334c9 to 08a48a9, on the machine of runs/r10, with the nodelet of runs/r12 (its build folder
and views as make left them). Slack is at SS on the stage's own estimates. Databases and logs are not kept in
the repository.

The run
-------

The tile's two build folders were moved aside and ``make signoff THREADS=8 TILE_THREADS=12`` was started, so
that every tile stage from synthesis on ran with the committed flow. Make found the nodelet's stages and views
up to date. The stages up to global routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis, floorplan, grid
     - 14 s, 14 s, 82 s
     -
   * - global and detailed placement
     - 103 s, 65 s
     - setup -302.5 ps (ideal clocks)
   * - clock tree
     - 2,036 s
     - setup -0.4 ps, hold +2.3 ps; partitions balanced to -27.7 to -6.0 ps at SS and -2.7 to +22.6 ps at FF
       from the top's registers; 2,847 hold buffers
   * - global route
     - 994 s
     - setup -33.8 ps (TNS -1,750 ps, ``u_nodelet2/egress_data[89]`` into the overflow queue's staging
       register), hold +5.0 ps, no overflow (18.1% of the tracks); 292 more hold buffers

The tree is now balanced against the rebuilt nodelet, which r10's tree of runs/r12 was not (there the partition
skew reached 101.1 ps). ``make measure-hold-buffers`` on the global-route database put the top's hold buffers at
7.14% of its cell area (3,301 buffers, 336.9 of 4,716.8 um2), against 8.74% on the r12 tile and a limit of
under 8%; the change order still adds to that.

Detailed routing killed for memory
----------------------------------

The stock detailed route went from 16,882 markers to 47 in eight passes, all on M3 (24 spacing, 23 shorts),
nearly every one between a signal wire and a VDD or VSS via stack of the grid, and it held 47 through the
seventh and eighth passes. Its ninth pass, the first on stubborn tiles, grew from 17 to 43 GB in its first 40%,
and the kernel killed it at 49 GB (``Out of memory: Killed process ... openroad.bin``), 62 minutes into the
stage. The router of runs/r10 reached no marker after 17 passes on the same grid with the old nodelet.

Commit df8dfaf gives the tile a detailed route of its own (``flow/tile/detail_route.tcl``; the nodelet keeps
the shared one, with its stamp unchanged): the router's passes end before the stubborn tiles, and the signal
nets named in any leftover marker lose their wires and are routed again from new guides, in two rounds at most.
A first try with ``-droute_end_iter 9`` repeated the first run's passes exactly and then started the ninth pass
again (43 GB at 40% when it was stopped): the router also runs the pass that the option names. Commit 08a48a9
ends at pass 8.

The third try, with commit 08a48a9, again repeated the first run's passes exactly and ended its first route at
47 markers after pass 8 (50 minutes, 19.3 GB at its peak). The first leftover round then took the wires off the
41 signal nets in those markers and routed again. The router's run on the routed design began again at pass 0
over the whole tile, and the markers rose before they fell: 517, 181, 91, 85, 84, 72 (pass 5), 59 and 55 after
pass 8. That run counts its passes from 6 on as stubborn-tile passes, and reached 35 GB in them without being
killed. The second round took the wires off another 41 nets, and its route was stopped at its first pass
(195 markers at 30%) to end the session, so no routed database was saved. Each leftover round costs about 45
minutes, since the router passes over the whole tile again.

Mutants
-------

The two tile mutants that sign-off leaves as survivors (29 of 30 and 19 of 20), with their proofs undecided, are
now proved by ``make formal`` to change no output (``tests/formal``; 11 s):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Harness
     - Result
   * - ``read_enable`` of nodelet 0's high ingress queue stuck at 1
     - two copies of the queue, the unpacker and the spill, wired as in the nodelet; every other input free in
       every cycle, reset included; the queue's memory replaced by one free word per half and cycle, shared by
       both copies; 493 output bits compared
     - proved by k-induction (depth 4), from any state equal in both copies
   * - ``!reading`` stuck at 1 in the unpacker's ``start_spill``
     - two copies of the unpacker, every input free, 369 output bits compared
     - proved by k-induction (depth 4), from any state in which ``reading`` implies ``s1_valid``, which covers
       the all-zero start and every state after a reset

From a power-up state with ``reading`` set and ``s1_valid`` clear, which no reset leaves, the second mutant does
change ``row_slot`` until the next spill start (``tests/formal/run.sh power-up`` gives the trace). ``make
formal-fails`` runs the same harnesses on ``read_enable`` stuck at 0 and on ``!w_valid`` stuck at 1 in
``start_spill``, and both give counterexamples. The proofs use the behavioural model of the register-file macro
and one clock, and read the RTL, not a netlist.

What r13 leaves open
--------------------

- The tile's detailed route. The markers are between M3 signal wires and the supply via stacks, and the first
  route of r10 on the same grid ended with none; which part of the grid or of the new placement holds them has
  not been found. Rerouting the marked nets through the router's run on the whole design left more markers (55)
  than it started with (47), so the leftover rounds of ``flow/tile/detail_route.tcl`` are not a fix; the markers'
  cause is the next work.
- The change order, finishing, views, both sign-off runs and the own checks of a tile built by make; the
  signed-off tile is still r12's.
- Hold buffers: 7.14% at global route, before the change order adds its own.
- CI: ``make ci THREADS=3`` passed on a clean clone of commit 08a48a9 under an empty environment in 23 minutes
  (3 threads, beside the route), and ``.ci/run`` passed on a clean clone of commit 7c305d6 in 13.6 minutes.
