# Taveuni-MTC

Taveuni-MTC is one tile of a memory-side processor for sparse-graph work, built in ASAP7 for 900 MHz with
staggered-shift scan. Four nodelets run plain RV32E threads, each tied to one HBM3 pseudo-channel. When a load or
store address hashes to another nodelet, the thread's context (PC, sixteen registers, thread ID) is sent there in
five 128-bit flits and the instruction runs at its home. A five-port credit-based context switch joins the nodelets
and the chip network, with a shared 25-context overflow queue and a decoder for in-band configuration packets. The
design has two levels: the `nodelet`, hardened once and placed four times, and the `tile`.

![The tile of release 1.0 (runs/r18): four nodelets on the south band, the top's logic and overflow memory in the center](runs/tile_final.png)

The documents are in `doc/` (reStructuredText): the specification, the interface, the protocol models, the
design-review table and the integration notes for the chip team. `runs/` holds the table of runs, a record of each
run that decided something, and small pictures of the layouts and drop maps.

## Release 1.0

Release 1.0 is tag `v1.0`. Its figures come from runs/r18: `make -j3 signoff` of commit 9682ce1, whose flow,
constraints and RTL the release commit carries unchanged (later commits change documents, run records, pictures,
`runs/signoff.csv` and pending rows only). r18 ran in a copy of the previous run's build folder, which descends
from r16's make of commit 113fc4a from an empty folder. make redid the tile's change order and everything after
it, and every earlier stage's stamp matched. A make of the release commit from an empty folder was not run.

**Both levels pass sign-off: `SIGNOFF PASS nodelet` (28 passed) and `SIGNOFF PASS tile` (29 passed).** Under the
release bars (`signoff run signoff/NAME.toml --release` on r18's build), the results are `SIGNOFF PASS nodelet` (29 passed) and
`SIGNOFF PASS tile` (30 passed, its `record` check comparing the figures with `runs/signoff.csv`). Every project check passes except partition skew, so `make signoff` ends in error on its `measure`
check. **The design is therefore not signed off in full.** Partition skew is up to 74.9 ps against 30 ps. Three
forms of balancing have missed it, and it stays listed with its cause.

RTL freeze: the RTL of commit 84be6e7 is frozen, and no RTL has changed since.

| Target | Specification | Measured (r18 unless named) | Check |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, 5% OCV, 30 ps uncertainty | nodelet +11.4 ps, tile +11.2 ps, flat +8.0 ps (worst over every mode and corner) | sign-off; `make measure-flat-timing` |
| Hold | met at every corner | nodelet +4.7 ps, tile +3.7 ps, flat +4.7 ps in func and capture and +3.7 ps in shift at FF | sign-off; `make measure-flat-timing` |
| Contexts per nodelet | one sent and one accepted every 5 cycles | 5.00 cycles | workload run in sign-off |
| Hop latency | at most 8 edges | 7 (inner 5) | `make hop` |
| Cells | planned from a census by unit (specification, Cell counts): nodelet 29,900, top 18,600, tile 138,200; first estimate 24,000, 10,000 and 106,000 | 29,896, 18,569 and 138,153 synthesised | sign-off `size` |
| Outline | nodelet at most 15,000 um2, tile at most 79,500 um2 | 14,846 um2 and 78,709 um2 | sign-off goals |
| SLVT share | at most 32% | nodelet 8.65%, top 11.83%, tile 9.12% | `make measure-slvt` |
| Hold buffers | under 8% of cell area | nodelet 2.11%, top 3.00%, tile 2.27% | `make measure-hold-buffers` |
| Static IR, functional | 0.8% nodelet, 1.6% tile at 1.25 x peak | nodelet 0.455% / 0.487% (106.0 mW); tile 1.169% / 1.141% (448.1 mW) | sign-off `ir` |
| Static IR, shift | same shares at 50% toggle | nodelet 0.241% / 0.221%; tile 0.383% / 0.454% | `make measure-shift-ir` |
| Partition skew | 30 ps at each boundary and corner | up to 74.9 ps at SS and 45.8 ps at FF (**missed**) | `make measure-clock-skew` |
| Scan | 8 chains a nodelet, 4 in the top, within 2% | 713/714 and 4 x 1,660; 36 tile chains whole and shifting, 0 unknown | `make check-chains`, `make scan-sim` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | nodelet 30/30, 20/20, tile 29/30, 19/20 (survivors proved harmless); 99.7% to 99.8% | CI, `make formal` |
| DRC, LVS, routing | clean | both levels pass sign-off; 0 router markers left at both levels | sign-off; `make measure-route-markers` |
| CI | within 180 minutes | `.ci/run` on a clean clone of commit d768218 with an empty HOME: passed in 826 s (13.8 minutes); the release commit differs from it in this line only | `.ci/run` |

### Closed
- Specification, interface, review table, Murphi models; RTL of both levels at full size, frozen; benches,
  coverage and mutants above their bars.
- Both levels signed off by `make signoff` (runs/r14, r16, r17, r18).
- The top's clock tree has been read and rebuilt. Its chains are put in leaf order after the tree, and the top's
  hold-buffer share fell from 8.70% to 3.00%.
- Flat timing is met in every mode and corner (r18). Two things closed it:
  - the port budgets are counted from the top's registers in both analyses;
  - the tile's flow repairs its inputs into the nodelets against a 13 ps hold margin, and puts a buffer at any pin
    that hold repair leaves below that margin.
- The tile's shift drop: the spot was a tie cell given input activity by the analysis, not a weak grid.
- The planned size, corrected from a census by unit.
- Repeatability of the stages at their pinned thread counts (the nodelet repeated r14 byte for byte in r16).
- The tile's change order routes clean (r17, r18). It takes the clock tree's non-default rule off and answers
  `DRT-1231`, and it ends with 0 router markers in about 11 minutes. In r16 it had left 643 markers, 51 of them
  shorts, which sign-off's sampled deck did not see. A new check, `make measure-route-markers`, now fails on any
  marker that the router leaves.
- The hand-off package: `make views` builds it, and the r14 views were read as an integrator would (doc/integration.rst,
  Delivered views). The drop maps of both modes are in runs/.

### Open
Each is a row in `signoff/pending`.
- Partition skew, up to 74.9 ps at SS on r18 (84.0 ps on r14). The inner nodelets' partner registers spread
  116 ps at SS behind the switch's clock gates, and the switch's read paths use that spread as setup margin. Three
  forms of balancing have missed it (runs/r10, r11, r15 and r16).
- Release 1.0 does not come from a make of the release commit from an empty folder (see above).
- The `DRT-1231` retry in the tile's change order has never had to run, so it has not been exercised.
- r18's views were built by the same make, and the chain checks and scan simulation read them. The comparison of
  the Liberty and mode SDC views with sign-off, and the LEF reading, were made on r14's views and were not
  repeated.
- The floorplan check has no tile targets, so the tile's LEF was read against the plan only by the reading in
  the integration notes.
- The Liberty views carry no OCV derate, so the chip must derate the tile's arcs or time the tile flat.
- THREADS is 16. The five-cycle rate holds for load-driven migration only while the memory latency stays under
  about 50 cycles (an estimate).

## Building and testing

Tools the project needs, all used where they are installed: `signoff` (the sign-off command), Yosys with read_slang,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices (`make formal`), KLayout's Python module (`$PYTHON_EXE`), and
OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`. `make model` also needs Debian's `rumur` and a C compiler.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: lint, hop bench, four-state reset simulation, the mutant proofs and their failing cases, signoff `lock,design,bench,coverage,mutants` at both levels, the nodelet through global placement with the floorplan and chain checks, signoff `--early` at both levels |
| `make signoff` | every level from the RTL to GDS and its hand-off views, the whole sign-off run of the nodelet and then the tile (recorded in `runs/signoff.csv`), and the project's own checks |
| `make views` | the hand-off views of both levels in `build/nodelet_views` and `build/tile_views`: GDS (`<level>.gds`), LEF abstract (`<level>.lef`), Liberty at SS, FF and TT (`<level>_slow.lib`, `_fast.lib`, `_typical.lib`), gate netlist (`<level>.v`), SPEF (`<level>.spef`), SDC for func, shift and capture (`<level>_func.sdc` and so on) and the chain definitions with each chain's shift clock and phase (`<level>_chains.json`); `make nodelet-views` and `make tile-views` build one level, and the file names are make targets too |
| `make nodelet-gds`, `make tile-gds` | each level to GDS; a stage reruns when the content of its inputs changes |
| `make measure` | SLVT share, hold-buffer area, utilization, partition skew and insertion delay, flat timing in every mode and corner, shift-mode IR drop and the IR maps; `make measure-fails` shows each failing on a bad input |
| `make check-chains LEVEL=...`, `make scan-sim LEVEL=...` | the chain check and the scan shift simulation of a level; `-fails` targets and `make scan-rule-fails` show them failing |
| `make xreset`, `make xreset-synth`, `make xreset-final` | the four-state reset simulation on the RTL, the synthesised and the final netlists |
| `make formal`, `make formal-fails` | the proofs that the tile's surviving mutants change no output, and each proof failing on a mutant that does |
| `make hop`, `make lint`, `make model` | the hop-latency bench, Verilator lint, the Murphi models |
| `scripts/reuse_route/run.sh` | by hand, not part of make: the tile's change order, finishing, GDS and views on a routed tile of an earlier nodelet release, with the tile database read again against the current nodelet abstract (runs/r12) |

`build/` holds every result; it may be a link to a folder elsewhere.
