# Taveuni-MTC

Taveuni-MTC is one tile of a memory-side processor for sparse-graph work, built in ASAP7 for 900 MHz with
staggered-shift scan. Four nodelets run plain RV32E threads, each tied to one HBM3 pseudo-channel. When a load or
store address hashes to another nodelet, the thread's context (PC, sixteen registers, thread ID) is sent there in
five 128-bit flits and the instruction runs at its home. A five-port credit-based context switch joins the nodelets
and the chip network, with a shared 25-context overflow queue and a decoder for in-band configuration packets. The
design has two levels: the `nodelet`, hardened once and placed four times, and the `tile`.

![Placed tile: u_nodelet0 to u_nodelet3 with the switch and overflow queue at the center](runs/tile_place.png)

The documents are in `doc/` (reStructuredText): the specification, the interface (ports, packets, registers), the
protocol models, the design-review table and the integration notes.

## Status

**Not signed off.** Both levels are synthesised and placed; clock trees, routing, GDS and the whole sign-off run are
not built yet, and every check that needs them stands in `signoff/pending`. Nodelet figures come from commit cc1ac18 and
tile figures from commit 84be6e7 (the last RTL change), unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, after placement | 1.111 ns, WNS no worse than -0.056 ns | nodelet +0.055 ns, tile +0.0017 ns (ideal clocks) | runs/r02, runs/r03 |
| Hold at FF | met after the tree | -19.8 ps nodelet, -20.2 ps tile before any tree | runs/r02, runs/r03 |
| Contexts per nodelet | one sent and one accepted every 5 cycles | 5.00 cycles (`bench_cycles_per_context`) | `signoff --only bench`, workload run |
| Hop latency, end to end | at most 8 edges | 7 (inner 5) | `make hop` |
| Nodelet cells | about 24,000 (limit file 48,000) | 29,910 synthesised at THREADS 16 | runs/r01, runs/r02 |
| Top cells | about 10,000 (limit file 20,000) | 18,575 synthesised, 19,954 placed (664 ties) | runs/r03 |
| Nodelet outline | 1.5:1 at 53% | 148.6 x 99.9 um, 54.4% placed | runs/r02, `make check-floorplan` |
| Strip | about 7:1, channels at most 10 um | 723.3 x 109.1 um (6.63:1), 8.0 um channels | runs/r03 |
| SLVT share | at most 32% | 8.4% of the placed nodelet | runs/r02 |
| Hold buffers | under 8% of cell area | not measured (no hold repair yet) | |
| Static IR, functional | 3% at 1.25 x peak (0.8% nodelet, 1.6% tile) | not run | |
| Static IR, shift | same limit at 50% toggle | not run | |
| Scan | 8 chains a nodelet, 4 in the top, within 2% | not inserted yet | |
| Mutants | 26 of 30 and 14 of 20 in control | tile 29 of 30 and 18 of 20, nodelet 28 of 30 and 19 of 20 | `signoff --only mutants` (CI) |
| CI | about 20 minutes | `.ci/run` passed on a clean clone in 26 minutes at 8 threads | commit 5274d3d |

### Closed
- Specification, interface and review table; Murphi models of the messages and of the plan's pipeline (`make model`);
  the pipeline model is not yet rerun for the RTL's six stages.
- RTL of both levels at full size; the testbench's ten runs pass on it (`signoff --only bench` at both levels).
- Nodelet and tile through placement within 5% of the period; floorplan check on the placed nodelet.

### Open
- Clock trees, routing, GDS, views, scan insertion, IR, DRC and LVS at both levels, and the project's own scripts
  for scan shift, four-state reset, flat timing, SLVT, hold-buffer area, skew and shift-mode IR. Each is a row in
  `signoff/pending`.
- The cell counts are over plan at both levels (see the table), with nothing added or cut to move them.
- THREADS is 16, the value in the accepted range nearest the planned size; at 16 threads the five-cycle rate holds
  for load-driven migration only while the memory latency stays under about 50 cycles (an estimate; see the
  specification).

## Building and testing

Tools the project needs, all used where they are installed: `signoff` (the sign-off command), Yosys with read_slang,
OpenROAD with OpenSTA, Verilator, KLayout's Python module (`$PYTHON_EXE`), and OpenROAD-flow-scripts' ASAP7 platform
under `$FLOW_HOME`. `make model` also needs Debian's `rumur` and a C compiler.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: lint, hop bench, signoff `lock,design,bench,mutants` at both levels, the nodelet through global placement with the floorplan check, signoff `--early` at both levels |
| `make lint` | Verilator lint of the whole tile |
| `make hop` | the hop-latency bench of the switch path |
| `make model` | the Murphi models (outside CI) |
| `make nodelet-place`, `make tile-place` | each level through placement; a stage reruns when the content of its inputs changes |
| `make check-floorplan` | floorplan and scan targets on the placed nodelet; `make check-floorplan-fails` shows it failing |

`build/` holds every result; it may be a link to a folder elsewhere.
