# Taveuni-MTC

Taveuni-MTC is one tile of a memory-side processor for sparse-graph work, built in ASAP7 for 900 MHz with
staggered-shift scan. Four nodelets run plain RV32E threads, each tied to one HBM3 pseudo-channel. When a load or
store address hashes to another nodelet, the thread's context (PC, sixteen registers, thread ID) is sent there in
five 128-bit flits and the instruction runs at its home. A five-port credit-based context switch joins the nodelets
and the chip network, with a shared 25-context overflow queue and a decoder for in-band configuration packets. The
design has two levels: the `nodelet`, hardened once and placed four times, and the `tile`.

![Signed-off nodelet of runs/r14 (make from an empty build folder, every logged figure equal to runs/r12's): register-file row on the north edge, flit queues at the inner (east) edge, cache in the south-west](runs/nodelet_final.png)

![Signed-off tile of runs/r14 (make from an empty build folder): four nodelets on the south band, the top's logic and overflow memory in the center](runs/tile_final.png)

The documents are in `doc/` (reStructuredText): the specification, the interface (ports, packets, registers), the
protocol models, the design-review table and the integration notes. `runs/` holds the table of runs, a record of
each run that decided something, and the nodelet's drop maps in both modes (`runs/nodelet_ir_func.png` from the
sign-off run of runs/r06, `runs/nodelet_ir_shift.png` from `scripts/shift_ir.tcl` on the same database; VDD above VSS),
and the tile's in both modes from runs/r14 (`runs/tile_ir_func.png`, `runs/tile_ir_shift.png`, each nodelet's own drop drawn inside it).

## Status

**`make signoff` builds both levels from an empty build folder to GDS and hand-off views, and both pass their
whole sign-off run (`SIGNOFF PASS nodelet`, `SIGNOFF PASS tile`, runs/r14); four of the project's own
measurements still miss.** The nodelet, rebuilt from synthesis, repeats every figure of runs/r12: setup +11.4 ps
and hold +4.7 ps at their worst over func, shift and capture at SS, TT and FF, IR drop 0.455% (VDD) and 0.487%
(VSS). The tile, built from synthesis by the same make run, passes with setup +10.6 ps, hold +3.0 ps, IR drop
1.169% and 1.140% against 1.6%, and DRC, LVS, routing, macros, clocks and the gate-level runs among its 29
checks. Its detailed route reached no marker in seven passes once the grid's M2-M7 via stacks were made two cuts
wide (runs/r13's route kept 47 M3 markers against the stacks). The project's own checks miss the hold-buffer
share of the top (8.70%), partition skew (up to 84.0 ps against 30), flat timing's hold at FF (-10.2 ps in
shift, -2.5 ps in func and capture, on input-port paths; setup is met), and now the tile's drop in shift (VSS
1.640% against 1.6%, from the narrower stacks; four cuts read 1.538% on the same database). Each miss is a row in `signoff/pending`; runs/r14
gives the figures and what is known of each cause.

RTL freeze: the RTL of commit 84be6e7 is frozen. Later RTL changes need a reason from a report, a review or a
failing test; none has been made since (the tile's bench changed in commit 927c4d7, for a failing gate-level run).
The figures below come from runs/r14 (both levels by `make -j3 signoff` of commit f0abe4f from an empty build
folder; a later `make -j3 signoff` of commit eaaa77e on the same build folder repeated every sign-off figure and
own check), unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, 5% OCV, 30 ps uncertainty | nodelet +11.4 ps, tile +10.6 ps (worst over every mode and corner); flat +10.6 ps | r14, sign-off and `make measure-flat-timing` |
| Hold | met at every corner | nodelet +4.7 ps; tile +3.0 ps; flat -10.2 ps at FF in shift and -2.5 ps at FF in func and capture (missed, input-port paths), met at SS | r14, sign-off and `make measure-flat-timing` |
| Contexts per nodelet | one sent and one accepted every 5 cycles | 5.00 cycles (`bench_cycles_per_context`); the run fails above 5.00 | workload run |
| Hop latency, end to end | at most 8 edges | 7 (inner 5) | `make hop` |
| Nodelet cells | about 24,000 (limit file 48,000) | 29,896 synthesised at THREADS 16 | r06 |
| Top cells | about 10,000 (limit file 20,000) | 18,575 synthesised | r03 |
| Nodelet outline | 1.5:1 at 53% | 148.6 x 99.9 um; 61.5% after scan, tree and repair | r14, `make measure-utilization` |
| Strip | about 7:1, channels at most 10 um | 723.3 x 109.1 um (6.63:1), 8.0 um channels | r03 |
| SLVT share | at most 32% | nodelet 8.65%, top 9.57%, tile 8.80% (final databases) | r14, `make measure-slvt` |
| Hold buffers | under 8% of cell area | nodelet 2.11%; top 8.70% (missed); tile 3.35% (final databases) | r14, `make measure-hold-buffers` |
| Static IR, functional | 3% at 1.25 x peak (0.8% nodelet, 1.6% tile) | nodelet VDD 0.455%, VSS 0.487% at 106.0 mW; tile VDD 1.169%, VSS 1.140% at 448.0 mW | r14, sign-off |
| Static IR, shift | same limit at 50% toggle | nodelet VDD 0.241%, VSS 0.221%; tile VDD 0.659%, VSS 1.640% (missed; 1.521% on r12) | r14, `make measure-shift-ir` |
| Partition skew | 30 ps at each boundary and corner | routed tile: core clock up to 84.0 ps at SS (nodelet 2) and 54.4 ps at FF, shift clocks up to 42.8 ps at SS (nodelet 1), met at FF; missed: each nodelet is measured against every top register that exchanges data with it, and those spread from 625.6 to 771.8 ps at SS | r14, `make measure-clock-skew` |
| Scan | 8 chains a nodelet, 4 in the top, within 2% | nodelet 8 chains of 713 and 714 (0.14%); top 4 of 1,660; all 36 tile chains whole on the final tile (6,640 scan flops) | r14, `make check-chains` |
| Scan shift | every chain shifts, captures and unloads | nodelet netlist: 8 chains shift intact, 0 unknown; tile netlists: all 36 chains shift intact, capture changes 24 to 285 bits a chain, 0 unknown | r14, `make scan-sim` |
| Mutants | 26 of 30 and 14 of 20 in control | nodelet 30 of 30 and 20 of 20, tile 29 of 30 and 19 of 20; both tile survivors proved to change no output (`make formal`) | `signoff --only mutants` (CI), `make formal` (CI) |
| Coverage | 90% of lines and branches | nodelet 99.7% and 99.8%, tile 99.8% and 99.8% | `signoff --only coverage` (CI) |
| DRC, LVS, routing | clean | nodelet and tile clean (0 router markers, no judged DRC marker; LVS traced to cell pins, the kit has no deck) | r14, sign-off |
| CI | within 180 minutes | `.ci/run` passed on a clean clone in an empty environment in 14.7 minutes at 8 threads | commit 0c0d586 (later commits change documents only) |

### Closed
- Specification, interface, review table; Murphi models of the messages and of the six-stage pipeline as built
  (`make model`, 12.5 minutes, every run as expected).
- RTL of both levels at full size, frozen; the testbench's ten runs pass, with coverage and mutants above their bars.
- Scan insertion in the flow (SDFH swap at the floorplan, placement-ordered stitching after global placement),
  the chain check with its phase and lockup rules, and the shift-capture-shift simulation.
- `make signoff` from an empty build folder (runs/r14): both levels from the RTL to GDS and hand-off views,
  both whole sign-off runs recorded in `runs/signoff.csv`, and the project's own checks, in 2 h 16 min with
  `make -j3`. Each sign-off run and own check waits only for what it reads, so the nodelet's run and checks go
  on beside the tile's flow. Three faults of the parallel target were found and fixed after that run:
  side-by-side sub-makes raced on the stage stamps (one check failed and was run again by hand, runs/r14 says
  which), the measurements stopped at their first miss, and the tile's sign-off run must wait for the
  nodelet's, which it reads (a second make run showed it).
- Nodelet: signed off (`SIGNOFF PASS nodelet`, runs/r14, as in r12), built by make with its link outputs
  budgeted 300 ps inside it; its change order repairs on the routed database's own extraction by sizing when
  buffering stops with RSZ-0074, and routes the whole design again.
- Tile: signed off (`SIGNOFF PASS tile`, runs/r14), built by make from synthesis on the nodelet's views: IR drop
  (each nodelet's supply straps written as pieces in its abstract, wide M8 and M9 straps, bump points along the
  straps under each pad), DRC and LVS, routing, clocks, macros, crossings and gate-level runs pass, and setup and
  hold are met in every mode and corner. The grid's M2-M7 stacks are two cuts wide, which leaves 3 of M3's
  tracks under each stack instead of 14; the detailed route, bounded before the router's stubborn-tile passes,
  reached no marker in seven passes.
- Tile change order (`flow/tile/eco.tcl`): threshold swaps of the failing setup paths' cells made with odb, which
  keep every wire, on an extraction made in a session of its own with the port budgets read on it; drivers over
  their slew limit sized up; setup repair by sizing; hold repair that also reads the budgets that sign-off gives
  the chain inputs in func and the network and even memory inputs in shift; only the nets that lost their wires
  routed again, in a detailed route bounded like the tile's route.
- Own checks on the r14 databases, run by `make signoff`: chain check and scan shift simulation at both levels,
  reset simulation of the RTL, synthesised and final netlists, hop bench, SLVT share, utilisation and the drop
  maps of both modes pass; every measurement failed on its bad input in runs/r10 (`make measure-fails`), and
  none of their scripts has changed since.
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
Each is a row in `signoff/pending` with its figure; runs/r10 to r14 say what is known of each cause.
- Tile drop in shift at 50% toggle: VSS 1.640% against 1.6% (VDD 0.659%), at the west end of a band row under
  nodelet 3, with a like spot under nodelet 1. The two-cut stacks cause it: on the same database with only the
  grid drawn again, stacks of four cuts read 1.538% and full-width stacks 1.468% (runs/r14). Four cuts leave
  7 of M3's tracks under each stack; a route of a four-cut tile was stopped after three passes at 1,746 markers
  (the two-cut route had 1,320 there and 0 after seven), so whether it converges is the next tile run. Sign-off's
  functional drop is unchanged (1.169% and 1.140%).
- Flat timing hold: -10.2 ps at FF in shift (input port `net_in_init` into the switch) and -2.5 ps at FF in func
  and capture (`scan_in[7]` into nodelet 0); setup is met. Sign-off's tile run, which times the same ports, finds
  hold met (+3.0 ps); why the two differ on these port paths is not known.
- Partition skew on the routed tile: up to 84.0 ps at SS in func and capture (nodelet 2), 54.4 ps at FF, and
  42.8 ps in shift at SS, against 30 ps. The clock stage balanced each nodelet's pin to within 25.3 ps of the
  top's registers at both corners on estimates; the check measures each nodelet against every top register that exchanges
  data with it, and those spread from 625.6 to 771.8 ps at SS behind the switch's clock gates. Balancing them to
  their median (runs/r11) lost setup and hold at the clock stage.
- The hold-buffer share of the top is 8.70% (limit under 8%): 3,187 buffers at the clock stage, 221 at global
  route and the change order's hold repair.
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
