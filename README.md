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
and the tile's in both modes from runs/r10 (`runs/tile_ir_func.png`, `runs/tile_ir_shift.png`, each nodelet's own drop drawn inside it).

## Status

**Nodelet signed off; tile not signed off: its one open sign-off check is slack.** The nodelet passes its whole
sign-off run (`SIGNOFF PASS nodelet`, runs/r09, repeated in runs/r10 on its re-streamed GDS and new abstract with
the same figures): setup +12.3 ps and hold +8.3 ps at their worst over func, shift and capture at SS, TT and FF, IR
drop 0.455% (VDD) and 0.493% (VSS). The tile (runs/r11s: the second route of runs/r10 put through the tile's
change-order stage of commit 8f11bbc, each part run by hand) passes every other sign-off check, hold in every mode
and corner, IR drop (1.169% and 1.138% against 1.6%), DRC, LVS, routing, clocks and the gate-level runs among them;
its whole run ends `SIGNOFF OPEN tile` (28 checks passed, slack open). Slack misses setup alone: -26.8 ps at SS on
27 endpoints, all from one nodelet egress pin through the switch's ingress logic (-38.4 ps on 351 in r10). The
project's own checks miss the hold-buffer share of the top (8.62%), partition skew (up to 90.8 ps against 30) and
flat timing. Each miss is a row in `signoff/pending`; runs/r10 and r11 give the figures and causes.

RTL freeze: the RTL of commit 84be6e7 is frozen. Later RTL changes need a reason from a report, a review or a
failing test; none has been made since (the tile's bench changed in commit 927c4d7, for a failing gate-level run).
The nodelet figures below come from runs/r09 and r10, the tile figures and both levels' own measurements from
runs/r11s (the routed tile of commit 144364e's flow, with the change order of commit 8f11bbc); partition skew and
the shift-mode drop are those of r11 (same tree and grid); the tile's drop maps and picture are those of runs/r10. The
nodelet's drop maps are still those of the runs/r06 database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, 5% OCV, 30 ps uncertainty | nodelet +12.3 ps in every mode; tile -26.8 ps (27 of 15,031 endpoints, TNS -0.24 ns; the switch's logic behind one nodelet egress pin); flat -30.6 ps | r09, r11s, sign-off and `make measure-flat-timing` |
| Hold | met at every corner | nodelet +8.3 ps; tile met in every mode and corner (r11: -12.9 ps at FF); flat -12.1 ps at FF in shift | r09, r11s, sign-off and `make measure-flat-timing` |
| Contexts per nodelet | one sent and one accepted every 5 cycles | 5.00 cycles (`bench_cycles_per_context`); the run fails above 5.00 | workload run |
| Hop latency, end to end | at most 8 edges | 7 (inner 5) | `make hop` |
| Nodelet cells | about 24,000 (limit file 48,000) | 29,896 synthesised at THREADS 16 | r06 |
| Top cells | about 10,000 (limit file 20,000) | 18,575 synthesised | r03 |
| Nodelet outline | 1.5:1 at 53% | 148.6 x 99.9 um; 61.3% after scan, tree and repair | r09, sign-off |
| Strip | about 7:1, channels at most 10 um | 723.3 x 109.1 um (6.63:1), 8.0 um channels | r03 |
| SLVT share | at most 32% | nodelet 8.16%, top 11.85%, tile 8.77% (final databases) | r11s, `make measure-slvt` |
| Hold buffers | under 8% of cell area | nodelet 2.25%; top 8.62% (missed); tile 3.46% (final databases) | r11s, `make measure-hold-buffers` |
| Static IR, functional | 3% at 1.25 x peak (0.8% nodelet, 1.6% tile) | nodelet VDD 0.455%, VSS 0.493% at 105.9 mW; tile VDD 1.169%, VSS 1.138% at 447.7 mW | r09, r11s, sign-off |
| Static IR, shift | same limit at 50% toggle | nodelet VDD 0.241%, VSS 0.221%; tile VDD 0.389%, VSS 1.173% | r11, `make measure-shift-ir` |
| Partition skew | 30 ps at each boundary and corner | routed tile: core clock up to 90.8 ps at SS (nodelet 2) and 57.3 ps at FF, shift clocks up to 59.5 ps at SS (nodelet 1); missed (balanced within 22.2 ps on estimated wires at the clock stage); the top's own registers spread over 148 ps at SS | r10, r11, `make measure-clock-skew` |
| Scan | 8 chains a nodelet, 4 in the top, within 2% | nodelet 8 chains of 713 and 714 (0.14%); top 4 of 1,660; all 36 tile chains whole on the routed tile | r10, r11s, `make check-chains` (r11s: its script run by hand) |
| Scan shift | every chain shifts, captures and unloads | nodelet r09 netlist: 8 chains shift intact, capture changes 13 to 254 bits a chain, 0 unknown; tile r11s netlists: all 36 chains shift intact, 0 unknown | r09, r11s, `make scan-sim` (r11s: its script run by hand) |
| Mutants | 26 of 30 and 14 of 20 in control | nodelet 30 of 30 and 20 of 20, tile 29 of 30 and 19 of 20 | `signoff --only mutants` (CI) |
| Coverage | 90% of lines and branches | nodelet 99.7% and 99.8%, tile 99.8% and 99.8% | `signoff --only coverage` (CI) |
| DRC, LVS, routing | clean | nodelet and tile clean (0 router markers, no judged DRC marker; LVS traced to cell pins, the kit has no deck) | r09, r10, sign-off |
| CI | within 180 minutes | `.ci/run` passed on clean clones in 19.6 minutes and 11.5 minutes at 8 threads, beside tile runs | commits 4d6deb8 and 8f11bbc (later commits change documents only) |

### Closed
- Specification, interface, review table; Murphi models of the messages and of the six-stage pipeline as built
  (`make model`, 12.5 minutes, every run as expected).
- RTL of both levels at full size, frozen; the testbench's ten runs pass, with coverage and mutants above their bars.
- Scan insertion in the flow (SDFH swap at the floorplan, placement-ordered stitching after global placement),
  the chain check with its phase and lockup rules, and the shift-capture-shift simulation.
- Nodelet: signed off (`SIGNOFF PASS nodelet`, runs/r09), with its change order of two repair rounds on the routed
  database's own extraction (the second sizes and swaps cells only) and the whole design routed again.
- Tile: routed and taken to GDS with its hand-off views; in its second route (runs/r10) every sign-off check
  but slack passes: IR drop (each nodelet's supply straps written as pieces in its abstract, wide M8 and M9
  straps, bump points along the straps under each pad), DRC and LVS (the GDS merge no longer adds a block's cells
  to the tile's own), routing, clocks (long clock wires buffered), crossings and the gate-level runs (the bench
  judges the design's assertions once reset has acted). Its global-route stage repairs timing without routing
  again after each buffer.
- Tile change order (`flow/tile/eco.tcl`): threshold swaps of the failing setup paths' cells made with odb, which
  keep every wire, on an extraction made in a session of its own with the port budgets read on it, then setup
  repair by sizing and hold repair, with only the nets that lost their wires routed again; on the second route it
  took sign-off hold from -12.9 ps to met everywhere and setup from -38.4 to -26.8 ps (runs/r11).
- Own checks on the r11s databases: chain check, scan shift simulation of the tile's final netlists, reset
  simulation of the final netlists, SLVT share, utilisation, shift-mode drop and drop maps of both modes pass;
  every measurement failed on its bad input in runs/r10 (`make measure-fails`), and none has changed since.

### Open
Each is a row in `signoff/pending` with its figure; runs/r10 and r11 say what is known of each cause.
- Tile setup: -26.8 ps at SS on 27 endpoints (-30.6 ps flat), all from `u_nodelet1/egress_data[88]`, which leaves
  the nodelet 576 ps after its clock pin (134 ps after the other egress pins) and crosses 19 cells of the switch's
  ingress logic, among them a select net of 52 loads. No cell of those paths is left to swap, and repair's sizing
  and buffering stop with RSZ-0074; a nodelet change or an ingress register stage means rebuilding a level.
- Flat timing hold: -12.1 ps at FF in shift (sign-off's hold, with the nodelet's views, is met).
- Partition skew on the routed tile: up to 90.8 ps at SS in func (nodelets 1 and 2) and 59.5 ps in shift against
  30 ps. The nodelets exchange data with 2,897 of the top's registers, whose clocks spread over 148 ps at SS behind
  the switch's clock gates. Balancing the top's branches to their median (runs/r11) ended the clock stage at
  -77.0 ps of setup and -41.9 ps of hold on estimates, against -49.6 and +2.3 ps, and is off again. The
  hold-buffer share of the top is 8.62% (limit under 8%).
- The tile of r11s was made by running the change-order parts, finishing and GDS stages by hand on r10's routed database;
  the committed flow up to routing is r10's again, and a make run of the tile from an empty build folder with it
  has not been run.
- The cell counts are over plan at both levels, with nothing added or cut to move them.
- THREADS is 16, the value in the accepted range nearest the planned size; at 16 threads the five-cycle rate holds
  for load-driven migration only while the memory latency stays under about 50 cycles (an estimate; see the
  specification).

## Building and testing

Tools the project needs, all used where they are installed: `signoff` (the sign-off command), Yosys with read_slang,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and
OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. `make model` also needs Debian's `rumur` and a C compiler.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: lint, hop bench, four-state reset simulation, signoff `lock,design,bench,coverage,mutants` at both levels, the nodelet through global placement with the floorplan and chain checks, signoff `--early` at both levels |
| `make signoff` | every level from the RTL to GDS and its hand-off views, the whole sign-off run of the nodelet and then the tile (recorded in `runs/signoff.csv`), and the project's own checks |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, chain definitions |
| `make nodelet-gds`, `make tile-gds` | each level to GDS; a stage reruns when the content of its inputs changes |
| `make measure` | SLVT share, hold-buffer area, utilization, partition skew and insertion delay, flat timing in every mode and corner, shift-mode IR drop and the IR maps; `make measure-fails` shows each failing on a bad input |
| `make check-chains LEVEL=...`, `make scan-sim LEVEL=...` | the chain check and the scan shift simulation of a level; `-fails` targets and `make scan-rule-fails` show them failing |
| `make xreset`, `make xreset-synth`, `make xreset-final` | the four-state reset simulation on the RTL, the synthesised and the final netlists |
| `make hop`, `make lint`, `make model` | the hop-latency bench, Verilator lint, the Murphi models |

`build/` holds every result; it may be a link to a folder elsewhere.
