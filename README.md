# Taveuni-MTC

Taveuni-MTC is one tile of a memory-side processor for sparse-graph work, built in ASAP7 for 900 MHz with
staggered-shift scan. Four nodelets run plain RV32E threads, each tied to one HBM3 pseudo-channel. When a load or
store address hashes to another nodelet, the thread's context (PC, sixteen registers, thread ID) is sent there in
five 128-bit flits and the instruction runs at its home. A five-port credit-based context switch joins the nodelets
and the chip network, with a shared 25-context overflow queue and a decoder for in-band configuration packets. The
design has two levels: the `nodelet`, hardened once and placed four times, and the `tile`.

![The tile of r20: four nodelets on the south band, the top's logic and overflow memory in the center](runs/tile_final.png)

The documents are in `doc/` (reStructuredText): the specification, the interface, the protocol models, the
design-review table and the integration notes for the chip team. `runs/` holds the table of runs, a record of each
run that decided something, and small pictures of the layouts and drop maps.

## Status

The frozen RTL is that of commit d8a371a. Release 1.0 (tag `v1.0`, runs/r18) was laid out from the RTL of commit
84be6e7, which performed a load or store that names a register above 15 instead of ending the thread (design
review, finding 22); `+test=illegal_register` fails on that RTL and passes on the current one.

- **Nodelet: `SIGNOFF PASS nodelet` (28 passed)** on r19: setup +9.97 ps and hold +6.95 ps. Hold inside the
  nodelet keeps the 6 ps above the hold uncertainty that the budget asks.
- **Tile: `SIGNOFF PASS tile` (29 passed)** on r20 (flow commit 8b691e5): setup +11.41 ps and hold +1.85 ps.
  Flat timing is met in every mode and corner.
- r21, a `make signoff` of commit 8b691e5 from an empty build folder, gave both levels again with every recorded
  and measured figure equal to r19's (nodelet) and r20's (tile).
- The five-cycle rate holds to a read latency of 42 cycles with 16 threads, not the 50 that the plan had derived
  (`make latency`, **missed**).
- Partition skew reaches 46.2 ps against 30 ps (r20, **missed**).

All figures below come from runs on the RTL of commit d8a371a: the nodelet's from r19, the tile's from r20 (flow
commit 8b691e5). Only the CI row is from a later commit, bba96a8.

**Both levels pass sign-off. The design is not closed in full:** partition skew and the rate against read
latency miss their targets.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, 5% OCV, 30 ps uncertainty | nodelet +9.97 ps (r19); tile +11.41 ps; flat +10.11 ps over every mode and corner (r20) | sign-off; `make measure-flat-timing` |
| Hold | met at every corner | nodelet +6.95 ps (r19); tile +1.85 ps; flat +1.85 ps in func and capture and +3.27 ps in shift at FF (r20) | sign-off; `make measure-flat-timing` |
| Hold inside a nodelet | 6 ps above the hold uncertainty | +6.95 ps in shift and +8.2 ps in func and capture at FF (r19) | sign-off |
| Contexts per nodelet | one sent and one accepted every 5 cycles | 5.00 cycles (r19, r20) | workload run in sign-off |
| Context rate against read latency | the plan's derivation: the rate holds to about 50 cycles with 16 threads | 5.000 up to 42 cycles, 5.197 at 45, 5.54 at 50 (commit 6ca5f1b, **missed**) | `make latency` |
| Hop latency | at most 8 edges | 7 (inner 5) | `make hop` |
| Cells | planned from a census by unit (specification, Cell counts): nodelet 29,900, top 18,600, tile 138,200; first estimate 24,000, 10,000 and 106,000 | nodelet 30,141 (r19) and top 18,569 (r20) synthesised; tile 139,133 | sign-off `size` |
| Outline | nodelet at most 15,000 um2, tile at most 79,500 um2 | nodelet 14,889 um2 (r19); tile 78,898 um2 (r20) | sign-off goals |
| SLVT share | at most 32% | nodelet 7.21%, top 9.36%, tile 7.51% (r20) | `make measure-slvt` |
| Hold buffers | under 8% of cell area | nodelet 2.20%, top 2.51%, tile 2.25% (r20) | `make measure-hold-buffers` |
| Static IR, functional | 0.8% nodelet, 1.6% tile at 1.25 x peak | nodelet 0.455% / 0.521% (106.0 mW, r19); tile 1.129% / 1.170% (447.0 mW, r20) | sign-off `ir` |
| Static IR, shift | same shares at 50% toggle | nodelet 0.241% / 0.221%; tile 0.420% / 0.657% (r20) | `make measure-shift-ir` |
| Partition skew | 30 ps at each boundary and corner | up to 46.2 ps at SS and 45.1 ps at FF (r20, **missed**) | `make measure-clock-skew` |
| Scan | 8 chains a nodelet, 4 in the top, within 2% | nodelet chains checked and shifting (r19); 4 x 1,660 in the top, 36 tile chains whole and shifting (r20) | `make check-chains`, `make scan-sim` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | r20's sign-off runs: nodelet 30/30 and 20/20; tile 29/30 and 19/20. Both tile survivors are proved harmless by `make formal`, and the second is "set aside" in some CI runs. Lines 99.69% (nodelet) and 99.76% (tile), branches 99.78% and 99.82% | sign-off, CI, `make formal` |
| DRC, LVS, routing | clean | both levels pass sign-off, with 0 router markers (nodelet r19, tile r20) | sign-off; `make measure-route-markers` |
| CI | aims at 20 minutes | `.ci/run` on a clean clone of commit bba96a8 with an empty HOME: passed in 995 s (16.6 minutes); the later commit changes this README only | `.ci/run` |

### Closed
- Specification, interface, review table, Murphi models; RTL of both levels at full size, frozen at commit
  d8a371a; benches, coverage and mutants above their bars, `+test=illegal_register` among the bench runs.
- A load or store that names a register above 15 ends the thread and sends nothing (commit d8a371a).
- The nodelet's own ports through a reset: `make nodelet-reset` runs the nodelet alone with 16 and 32 threads and
  fails when a control output is high or unknown in reset, or when a credit is owed from before one. `make
  nodelet-reset-fails` shows it failing on the ingress credit register with its reset removed.
- Both levels of the current RTL pass sign-off: the nodelet in r19 and the tile in r20. Hold inside the nodelet
  is above its budget of 6 ps over the hold uncertainty.
- `make signoff` from an empty build folder runs to its end and reproduces the signed-off levels (r21). It ends in
  failure only because `make measure` fails on partition skew.
- The tile's placement keeps the switch's logic in the center, and its global route after the clock stage has
  no detour round the nodelets (design review, finding 23; runs/r20).
- The top's clock tree has been read and rebuilt. Its chains are put in leaf order after the tree (r15, r16).
- Flat timing is met in every mode and corner on the tile of the current RTL (r20).
- The tile's shift drop: the spot was a tie cell that the analysis gave input activity, not a weak grid.
- The planned size, corrected from a census by unit.
- The tile's change order routes clean (r17, r18, r20), and `make measure-route-markers` fails on any marker that
  the router leaves.
- The hand-off package: `make views` builds it, and the r14 views were read as an integrator would
  (doc/integration.rst, Delivered views).

### Open
Partition skew and the rate against read latency are rows in `signoff/pending` (`boundary_skew`,
`context_rate_latency`).
- Partition skew: up to 46.2 ps at SS on r20, down from 74.9 ps on r18. Nothing was changed for it, and the
  cause of the drop has not been looked into. Three forms of balancing have missed it (runs/r10, r11, r15 and
  r16).
- The five-cycle rate against read latency holds to 42 cycles with 16 threads, not to the plan's 50 (`make
  latency`). Raising it needs more threads or a shorter slot time, a change of the RTL.
- The tile's hold at sign-off is +1.85 ps (r20), thinner than r18's +3.7 ps. It meets the limit.
- The `DRT-1231` retry in the tile's change order has never had to run, so it has not been exercised.
- The comparison of the Liberty and mode SDC views with sign-off, and the LEF reading, were made on r14's views
  only. The floorplan check has no tile targets.
- The Liberty views carry no OCV derate, so the chip must derate the tile's arcs or time the tile flat.

## Building and testing

Tools the project needs, all used where they are installed: `signoff` (the sign-off command), Yosys with read_slang,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices (`make formal`), KLayout's Python module (`$PYTHON_EXE`), and
OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. `make model` also needs Debian's `rumur` and a C compiler.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: lint, hop bench, four-state reset simulation, the nodelet reset simulation and its failing case, the mutant proofs and their failing cases, signoff `lock,design,bench,coverage,mutants` at both levels, the nodelet through global placement with the floorplan and chain checks, signoff `--early` at both levels |
| `make signoff` | every level from the RTL to GDS and its hand-off views, the whole sign-off run of the nodelet and then the tile (recorded in `runs/signoff.csv`), and the project's own checks |
| `make views` | the hand-off views of both levels in `build/nodelet_views` and `build/tile_views`: GDS (`<level>.gds`), LEF abstract (`<level>.lef`), Liberty at SS, FF and TT (`<level>_slow.lib`, `_fast.lib`, `_typical.lib`), gate netlist (`<level>.v`), SPEF (`<level>.spef`), SDC for func, shift and capture (`<level>_func.sdc` and so on) and the chain definitions with each chain's shift clock and phase (`<level>_chains.json`); `make nodelet-views` and `make tile-views` build one level, and the file names are make targets too |
| `make nodelet-gds`, `make tile-gds` | each level to GDS; a stage reruns when the content of its inputs changes |
| `make measure` | SLVT share, hold-buffer area, utilization, partition skew and insertion delay, flat timing in every mode and corner, shift-mode IR drop and the IR maps; `make measure-fails` shows each failing on a bad input |
| `make latency` | by hand, outside CI: cycles per context against a fixed memory read latency (20 to 50 cycles, or the latencies given to `tests/latency/run.sh`) |
| `make check-chains LEVEL=...`, `make scan-sim LEVEL=...` | the chain check and the scan shift simulation of a level; `-fails` targets and `make scan-rule-fails` show them failing |
| `make xreset`, `make xreset-synth`, `make xreset-final` | the four-state reset simulation on the RTL, the synthesised and the final netlists |
| `make nodelet-reset`, `make nodelet-reset-fails` | the nodelet alone in Icarus with 16 and 32 threads, through resets at power-up and in mid-traffic; the second target shows the check failing on the RTL with the ingress credit's reset removed (`tests/cases/ingress_credit_lost_reset.mutation`) |
| `make formal`, `make formal-fails` | the proofs that the tile's surviving mutants change no output, and each proof failing on a mutant that does |
| `make hop`, `make lint`, `make model` | the hop-latency bench, Verilator lint, the Murphi models |
| `scripts/reuse_route/run.sh` | by hand, not part of make: the tile's change order, finishing, GDS and views on a routed tile of an earlier nodelet release, with the tile database read again against the current nodelet abstract; written at commit 9a9b232 from the commands of runs/r12 and not run since |

`build/` holds every result; it may be a link to a folder elsewhere.
