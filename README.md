# Taveuni-MTC

Taveuni-MTC is one tile of a memory-side processor for sparse-graph work, built in ASAP7 for 900 MHz with
staggered-shift scan. Four nodelets run plain RV32E threads, each tied to one HBM3 pseudo-channel. When a load or
store address hashes to another nodelet, the thread's context (PC, sixteen registers, thread ID) is sent there in
five 128-bit flits and the instruction runs at its home. A five-port credit-based context switch joins the nodelets
and the chip network, with a shared 25-context overflow queue and a decoder for in-band configuration packets. The
design has two levels: the `nodelet`, hardened once and placed four times, and the `tile`.

![Signed-off nodelet of runs/r09: register-file row on the north edge, flit queues at the inner (east) edge, cache in the south-west](runs/nodelet_final.png)

![Routed tile of runs/r10: four nodelets on the south band, the top's logic and overflow memory in the center](runs/tile_final.png)

The documents are in `doc/` (reStructuredText): the specification, the interface (ports, packets, registers), the
protocol models, the design-review table and the integration notes. `runs/` holds the table of runs, a record of
each run that decided something, and the nodelet's drop maps in both modes (`runs/nodelet_ir_func.png` from the
sign-off run of runs/r06, `runs/nodelet_ir_shift.png` from `scripts/shift_ir.tcl` on the same database; VDD above VSS),
and the tile's in both modes from runs/r12 (`runs/tile_ir_func.png`, `runs/tile_ir_shift.png`, each nodelet's own drop drawn inside it).

## Status

**Both levels pass their whole sign-off run (`SIGNOFF PASS nodelet`, `SIGNOFF PASS tile`, runs/r12); the tile's
result was made by hand on an earlier route, and three of the project's own checks still miss.** The nodelet was
rebuilt by make with its link outputs budgeted 300 ps inside it (from 400 ps; runs/r12 gives the cause) and passes
with setup +11.4 ps and hold +4.7 ps at their worst over func, shift and capture at SS, TT and FF, IR drop 0.455%
(VDD) and 0.487% (VSS). The tile of r12 is the second route of runs/r10 put through the committed change-order,
finishing and GDS stages and read again with the rebuilt nodelet's abstract, each step run by hand
(`scripts/reuse_route`); it passes with setup +15.6 ps, hold +2.6 ps, IR drop 1.169% and 1.138% against 1.6%,
DRC, LVS, routing, macros, clocks and the gate-level runs among its 29 checks. A make run of the tile from
synthesis with the committed flow (runs/r13) has not reached its end: its detailed route held 47 markers on M3
and was killed for memory, and the bounded route that followed, which routes the marked nets again, ended its
first round with 55 and was stopped. The
project's own checks miss the hold-buffer share
of the top (8.74%), partition skew (up to 101.1 ps against 30), and flat timing's hold at FF in shift (-6.9 ps;
setup is met). Each miss, and the hand-made tile, is a row in `signoff/pending`; runs/r12 gives the figures and
causes.

RTL freeze: the RTL of commit 84be6e7 is frozen. Later RTL changes need a reason from a report, a review or a
failing test; none has been made since (the tile's bench changed in commit 927c4d7, for a failing gate-level run).
The figures below come from runs/r12 (nodelet rebuilt by the flow of commit 9439ad1; tile from r10's route with
the change order of commit b975c61), unless a row names another run. The nodelet's layout picture and drop
maps are still those of runs/r09 and r06; the tile's drop maps are those of r12, its picture that of r10 (the
placement and routing of r12 are r10's but for the change order's cells).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, 5% OCV, 30 ps uncertainty | nodelet +11.4 ps, tile +15.6 ps (worst over every mode and corner); flat +12.7 ps | r12, sign-off and `make measure-flat-timing` |
| Hold | met at every corner | nodelet +4.7 ps; tile +2.6 ps; flat -6.9 ps at FF in shift (missed), met elsewhere | r12, sign-off and `make measure-flat-timing` |
| Contexts per nodelet | one sent and one accepted every 5 cycles | 5.00 cycles (`bench_cycles_per_context`); the run fails above 5.00 | workload run |
| Hop latency, end to end | at most 8 edges | 7 (inner 5) | `make hop` |
| Nodelet cells | about 24,000 (limit file 48,000) | 29,896 synthesised at THREADS 16 | r06 |
| Top cells | about 10,000 (limit file 20,000) | 18,575 synthesised | r03 |
| Nodelet outline | 1.5:1 at 53% | 148.6 x 99.9 um; 61.5% after scan, tree and repair | r12, sign-off |
| Strip | about 7:1, channels at most 10 um | 723.3 x 109.1 um (6.63:1), 8.0 um channels | r03 |
| SLVT share | at most 32% | nodelet 8.65%, top 8.51%, tile 8.63% (final databases) | r12, `make measure-slvt` |
| Hold buffers | under 8% of cell area | nodelet 2.11%; top 8.74% (missed); tile 3.37% (final databases) | r12, `make measure-hold-buffers` |
| Static IR, functional | 3% at 1.25 x peak (0.8% nodelet, 1.6% tile) | nodelet VDD 0.455%, VSS 0.487% at 106.0 mW; tile VDD 1.169%, VSS 1.138% at 448.2 mW | r12, sign-off |
| Static IR, shift | same limit at 50% toggle | nodelet VDD 0.241%, VSS 0.221%; tile VDD 0.470%, VSS 1.521% | r12, `make measure-shift-ir` |
| Partition skew | 30 ps at each boundary and corner | routed tile: core clock up to 101.1 ps at SS (nodelet 2) and 66.7 ps at FF, shift clocks up to 47.1 ps at SS (nodelet 1); missed (the tree of r10, balanced against r10's nodelet); the top's own registers spread over 141 ps at SS | r12, `make measure-clock-skew` |
| Scan | 8 chains a nodelet, 4 in the top, within 2% | nodelet 8 chains of 713 and 714 (0.14%); top 4 of 1,660; all 36 tile chains whole on the final tile | r12, `make check-chains` (tile: its script run by hand) |
| Scan shift | every chain shifts, captures and unloads | nodelet netlist: 8 chains shift intact, capture changes 22 to 279 bits a chain, 0 unknown; tile netlists: all 36 chains shift intact, 0 unknown | r12, `make scan-sim` (tile: its script run by hand) |
| Mutants | 26 of 30 and 14 of 20 in control | nodelet 30 of 30 and 20 of 20, tile 29 of 30 and 19 of 20; both tile survivors proved to change no output (`make formal`) | `signoff --only mutants` (CI), `make formal` (CI) |
| Coverage | 90% of lines and branches | nodelet 99.7% and 99.8%, tile 99.8% and 99.8% | `signoff --only coverage` (CI) |
| DRC, LVS, routing | clean | nodelet and tile clean (0 router markers, no judged DRC marker; LVS traced to cell pins, the kit has no deck) | r12, sign-off |
| CI | within 180 minutes | `.ci/run` passed on a clean clone in an empty environment in 13.6 minutes at 8 threads, with the mutant proofs | commit 7c305d6 (later commits change documents only) |

### Closed
- Specification, interface, review table; Murphi models of the messages and of the six-stage pipeline as built
  (`make model`, 12.5 minutes, every run as expected).
- RTL of both levels at full size, frozen; the testbench's ten runs pass, with coverage and mutants above their bars.
- Scan insertion in the flow (SDFH swap at the floorplan, placement-ordered stitching after global placement),
  the chain check with its phase and lockup rules, and the shift-capture-shift simulation.
- Nodelet: signed off (`SIGNOFF PASS nodelet`, runs/r12), rebuilt by make with its link outputs budgeted 300 ps
  inside it; its change order repairs on the routed database's own extraction by sizing when buffering stops with
  RSZ-0074, and routes the whole design again. Its chain check and scan shift simulation pass (make targets).
- Tile: signed off (`SIGNOFF PASS tile`, runs/r12) on the second route of runs/r10 with the rebuilt nodelet: its
  IR drop (each nodelet's supply straps written as pieces in its abstract, wide M8 and M9 straps, bump points
  along the straps under each pad), DRC and LVS, routing, clocks, macros, crossings and gate-level runs pass, and
  setup and hold are met in every mode and corner.
- Tile change order (`flow/tile/eco.tcl`): threshold swaps of the failing setup paths' cells made with odb, which
  keep every wire, on an extraction made in a session of its own with the port budgets read on it; drivers over
  their slew limit sized up; setup repair by sizing; hold repair that also reads the budgets that sign-off gives
  the chain inputs in func and the network and even memory inputs in shift; only the nets that lost their wires
  routed again.
- Own checks on the r12 databases: chain check, scan shift simulation of the tile's final netlists, reset
  simulation of the final netlists, SLVT share, utilisation, shift-mode drop and drop maps of both modes pass;
  every measurement failed on its bad input in runs/r10 (`make measure-fails`), and none of their scripts has
  changed since.
- The two mutants that survive at the tile (29 of 30 and 19 of 20), whose proofs sign-off leaves undecided,
  change no output: `make formal` proves it by k-induction on miters of the original and the mutated RTL
  (`tests/formal`), and `make formal-fails` shows each proof failing on a nearby mutant that does change an
  output. `read_enable` of nodelet 0's high ingress queue stuck at 1 is proved on both copies of the queue, the
  unpacker and the spill wired as in the nodelet, with every other input free and the queue's memory replaced
  by a free word shared by both copies; `!reading` stuck at 1 in the unpacker's `start_spill` is proved on the
  unpacker alone. Both proofs start from any state that a reset or an all-zero start gives. From a power-up
  state with `reading` set and `s1_valid` clear, which no reset leaves, the second mutant does change
  `row_slot` for a while (`tests/formal/run.sh power-up` shows the trace). No bench can tell either mutant
  from the design, so neither has a better test.

### Open
Each is a row in `signoff/pending` with its figure; runs/r10 to r13 say what is known of each cause.
- The tile of r12 was made by hand: the committed change-order, finishing and GDS stages run on r10's routed
  tile with the rebuilt nodelet's views, and the finished database read again through DEF with the rebuilt
  nodelet's abstract (`scripts/reuse_route`, written down after the run from its commands and not run itself).
  `make signoff` has not been seen to reproduce the signed-off tile. Its run from synthesis on the rebuilt
  nodelet (runs/r13) balanced the partitions' clock pins to within 27.7 ps of the top's registers at both
  corners (estimates) and reached global route with no overflow and setup -33.8 ps. The stock detailed route
  then held 47 M3 markers between signal wires and the grid's via stacks from its seventh pass and was killed
  for memory (49 GB) in its ninth. The tile's own route (`flow/tile/detail_route.tcl`) stops before those passes
  and routes the marked nets again; in its first try one such round left 55 markers, and the run was stopped
  in the second. The cause of the markers is not yet found.
- Flat timing hold: -6.9 ps at FF in shift (`mem2_rsp_data[41]` and `scan_in[21]` into nodelet 2); sign-off's
  hold, with the nodelet's views, is met.
- Partition skew on the routed tile: up to 101.1 ps at SS in func (nodelet 2) and 47.1 ps in shift against 30 ps.
  The tree is r10's, balanced against the old nodelet's insertion delay; the top's own registers spread over
  141 ps at SS behind the switch's clock gates, and balancing them to their median (runs/r11) lost setup and
  hold at the clock stage. The hold-buffer share of the top is 8.74% (limit under 8%).
- The cell counts are over plan at both levels, with nothing added or cut to move them.
- THREADS is 16, the value in the accepted range nearest the planned size; at 16 threads the five-cycle rate holds
  for load-driven migration only while the memory latency stays under about 50 cycles (an estimate; see the
  specification).

## Building and testing

Tools the project needs, all used where they are installed: `signoff` (the sign-off command), Yosys with read_slang,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices (`make formal`), KLayout's Python module (`$PYTHON_EXE`), and
OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. `make model` also needs Debian's `rumur` and a C compiler.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: lint, hop bench, four-state reset simulation, the mutant proofs and their failing cases, signoff `lock,design,bench,coverage,mutants` at both levels, the nodelet through global placement with the floorplan and chain checks, signoff `--early` at both levels |
| `make signoff` | every level from the RTL to GDS and its hand-off views, the whole sign-off run of the nodelet and then the tile (recorded in `runs/signoff.csv`), and the project's own checks |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, chain definitions |
| `make nodelet-gds`, `make tile-gds` | each level to GDS; a stage reruns when the content of its inputs changes |
| `make measure` | SLVT share, hold-buffer area, utilization, partition skew and insertion delay, flat timing in every mode and corner, shift-mode IR drop and the IR maps; `make measure-fails` shows each failing on a bad input |
| `make check-chains LEVEL=...`, `make scan-sim LEVEL=...` | the chain check and the scan shift simulation of a level; `-fails` targets and `make scan-rule-fails` show them failing |
| `make xreset`, `make xreset-synth`, `make xreset-final` | the four-state reset simulation on the RTL, the synthesised and the final netlists |
| `make formal`, `make formal-fails` | the proofs that the tile's surviving mutants change no output, and each proof failing on a mutant that does |
| `make hop`, `make lint`, `make model` | the hop-latency bench, Verilator lint, the Murphi models |
| `scripts/reuse_route/run.sh` | by hand, not part of make: the tile's change order, finishing, GDS and views on a routed tile of an earlier nodelet release, with the tile database read again against the current nodelet abstract (runs/r12) |

`build/` holds every result; it may be a link to a folder elsewhere.
