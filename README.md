# Taveuni-MTC

Taveuni-MTC is one tile of a memory-side processor for sparse-graph work, built in ASAP7 for 900 MHz with
staggered-shift scan. Four nodelets run plain RV32E threads, each tied to one HBM3 pseudo-channel. When a load or
store address hashes to another nodelet, the thread's context (PC, sixteen registers, thread ID) is sent there in
five 128-bit flits and the instruction runs at its home. A five-port credit-based context switch joins the nodelets
and the chip network, with a shared 25-context overflow queue and a decoder for in-band configuration packets. The
design has two levels: the `nodelet`, hardened once and placed four times, and the `tile`.

![Routed nodelet of runs/r06: register-file row on the north edge, flit queues at the inner (east) edge, cache in the south-west](runs/nodelet_final.png)

The documents are in `doc/` (reStructuredText): the specification, the interface (ports, packets, registers), the
protocol models, the design-review table and the integration notes. `runs/` holds the table of runs, a record of
each run that decided something, and the nodelet's drop maps in both modes (`runs/nodelet_ir_func.png` from the
sign-off run of runs/r06, `runs/nodelet_ir_shift.png` from `scripts/shift_ir.tcl` on the same database; VDD above VSS).

## Status

**Not signed off.** The nodelet has had its second full pass and a change order (runs/r06): its whole sign-off
run misses one item, setup in shift at SS by 0.033 ps on one port path, and passes every other check, IR drop
and slews included; two rebuilds from a clean build folder repeat every figure of r06 up to detailed routing
(runs/r08). A change order aimed 20 ps above zero to mend the shift miss stopped in repair (RSZ-0074) and is
withdrawn (runs/r08). The scan shift simulation of the r06 nodelet netlist passes since its bench was fixed
(runs/r08). The tile has its clock tree with the partition offsets within 30 ps on estimated wires (runs/r08);
its global route after the tree had not converged after more than two hours when its machine was replaced, and
the cause is not known. The tile has no detailed route, GDS, views or sign-off run yet.

RTL freeze: the RTL of commit 84be6e7 is frozen. Later RTL changes need a reason from a report, a review or a
failing test; none has been made since. Nodelet figures below come from the database of runs/r06 after its change
order (stages to detailed routing on the flow of commit 08ce8d1, the ECO, finish and GDS stages on that of commit
a1c0ded); its own measurements from the same database. Tile figures come from runs/r07 (flow of commit b42fd45, the tie change of commit 3736b22) and, for the partition
offsets, from runs/r08 (commit 11df428); the top's SLVT share and utilization from its placement on commit 3736b22.
Later commits change the nodelet's flow only by moving hold repair into a procedure with the same settings and by
the tie change, which touches only hardened partitions' pins, so a rebuild of the nodelet is expected to repeat
these figures; two rebuilds did so up to detailed routing (runs/r08), and neither reached GDS.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, 5% OCV, 30 ps uncertainty | nodelet met in func and capture, -0.033 ps in shift (1 endpoint, a port path); tile +0.2 ps after its tree (estimated wires) | r06, sign-off; r07 |
| Hold | met at every corner | nodelet +7.5 ps; tile -4.2 ps after its tree (estimated wires, 2,450 hold buffers) | r06, sign-off; r07 |
| Contexts per nodelet | one sent and one accepted every 5 cycles | 5.00 cycles (`bench_cycles_per_context`); the run fails above 5.00 | workload run |
| Hop latency, end to end | at most 8 edges | 7 (inner 5) | `make hop` |
| Nodelet cells | about 24,000 (limit file 48,000) | 29,896 synthesised at THREADS 16 | r06 |
| Top cells | about 10,000 (limit file 20,000) | 18,575 synthesised | r03 |
| Nodelet outline | 1.5:1 at 53% | 148.6 x 99.9 um; 61.3% after scan, tree and repair | r06 |
| Strip | about 7:1, channels at most 10 um | 723.3 x 109.1 um (6.63:1), 8.0 um channels | r03 |
| SLVT share | at most 32% | nodelet 8.02% final; top 6.50% placed; tile 7.82% | `scripts/slvt_share.tcl` |
| Hold buffers | under 8% of cell area | nodelet 2.37% final; the top's 2,450 hold buffers of r07 are not in a saved database | `scripts/hold_buffer_area.tcl` |
| Static IR, functional | 3% at 1.25 x peak (0.8% nodelet, 1.6% tile) | nodelet VDD 0.46%, VSS 0.49% at 105.9 mW; tile not run | r06, sign-off |
| Static IR, shift | same limit at 50% toggle | nodelet VDD 0.24%, VSS 0.22% at 38.6 mW; tile not run on a routed grid | r06, `scripts/shift_ir.tcl` |
| Partition skew | 30 ps at each boundary and corner | core clock -14.3 to +0.1 ps at SS and -0.6 to +27.1 ps at FF; shift clocks -21.3 to +6.6 ps at SS and -11.5 to +4.2 ps at FF (placed tree, estimated wires; not measured routed) | r08, tile clock stage |
| Scan | 8 chains a nodelet, 4 in the top, within 2% | nodelet 8 chains of 713 and 714 (0.14%); top 4 of 1,660 | `make check-chains`, r04 |
| Scan shift | every chain shifts, captures and unloads | nodelet r06 netlist: 8 chains shift intact, capture changes 13 to 254 bits a chain, 0 unknown; tile not run on a final netlist | `make scan-sim`, r08 |
| Mutants | 26 of 30 and 14 of 20 in control | nodelet 30 of 30 and 20 of 20, tile 29 of 30 and 19 of 20 | `signoff --only mutants` (CI) |
| Coverage | 90% of lines and branches | nodelet 99.7% and 99.8%, tile 99.8% and 99.8% | `signoff --only coverage` (CI) |
| DRC, LVS, routing | clean | nodelet clean (0 router markers; LVS traced to cell pins, the kit has no deck) | r06, sign-off |
| CI | within 180 minutes | `.ci/run` passed on a clean clone in 18.7 minutes at 8 threads, beside a nodelet run | commit 11df428 (the flow and RTL of commit 24cb210 are the same) |

### Closed
- Specification, interface, review table; Murphi models of the messages and of the six-stage pipeline as built
  (`make model`, 12.5 minutes, every run as expected).
- RTL of both levels at full size, frozen; the testbench's ten runs pass, with coverage and mutants above their bars.
- Scan insertion in the flow (SDFH swap at the floorplan, placement-ordered stitching after global placement),
  the chain check with its phase and lockup rules, and the shift-capture-shift simulation.
- Nodelet to GDS with a change order; its sign-off run passes placement, macros, grid, routing, DRC, LVS,
  equivalence, crossings, clocks, electrical, power, IR drop, gate-level runs, coverage, mutants and every timing
  item but one (runs/r06).
- The ECO stage: one repair round on the routed database's own extraction, with the whole design routed again
  along the updated global route (a route of the touched nets alone had not converged).

### Open
Each is a row in `signoff/pending` with its figure.
- Nodelet: setup in shift at SS, -0.033 ps on one port path (`cfg_addr[1]` to `spill_base[0]`).
- Nodelet: the change order at a 20 ps aim, meant to mend the shift miss, stopped with RSZ-0074 on the rebuilt
  routed database (runs/r08); the stage runs at the r06 aim of 10 ps again, and the miss stays.

- Tile: detailed routing, GDS, views and the whole sign-off run; flat timing; the tile's shift-mode IR drop; the
  scan and reset simulations of its final netlist. On the views of the r06 nodelet its tree reached setup -30.6 ps
  and hold -35.2 ps, and global route after it -6.2 ps of setup with hold repaired on 2,060 endpoints, but that
  route had not converged after more than two hours, for a reason not yet known (runs/r08). The partition offsets
  are within 30 ps only on estimated wires.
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
