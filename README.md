# Taveuni-MTC

Taveuni-MTC is one tile of a memory-side processor for sparse-graph work, built in ASAP7 for 900 MHz with
staggered-shift scan. Four nodelets run plain RV32E threads, each tied to one HBM3 pseudo-channel. When a load or
store address hashes to another nodelet, the thread's context (PC, sixteen registers, thread ID) is sent there in
five 128-bit flits and the instruction runs at its home. A five-port credit-based context switch joins the nodelets
and the chip network, with a shared 25-context overflow queue and a decoder for in-band configuration packets. The
design has two levels: the `nodelet`, hardened once and placed four times, and the `tile`.

![Signed-off tile of runs/r14 (make of commit f0abe4f from an empty build folder): four nodelets on the south band, the top's logic and overflow memory in the center](runs/tile_final.png)

The documents are in `doc/` (reStructuredText): the specification, the interface, the protocol models, the
design-review table and the integration notes for the chip team. `runs/` holds the table of runs, a record of each
run that decided something, and small pictures of the layouts and drop maps.

## Status

**Both levels of the closing make run, runs/r16, pass their whole sign-off run: `SIGNOFF PASS nodelet` (28
passed, and 29 under the release bars) and `SIGNOFF PASS tile` (29 passed; setup +12.6 ps, hold +3.6 ps).** The
run is `make -j3 signoff` of commit 113fc4a from an empty build folder, with the tile's change order and what
follows it redone by the same command of commit 258b8ba in the same folder. The design is not released: the
project's own checks of that run had not all ended when this README was written, the tile's release run and
views were not run on it, and three own measurements missed on r14 (below). The nodelet repeated r14 byte for
byte at placement. The tile's change order stopped on `DRT-1231` and routed the whole tile again; its router
ended with 643 markers, most of them the clock tree's non-default (double) spacing against the rails, which
sign-off's routing check holds to the LEF's spacing and passed. runs/r16 has the figures.

RTL freeze: the RTL of commit 84be6e7 is frozen, and no RTL has changed since. Figures come from runs/r14 (both
levels by `make -j3 signoff` of commit f0abe4f) unless a row names another run; measurement rows marked r15 are
the current commit's scripts run on r14's databases.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns, 5% OCV, 30 ps uncertainty | nodelet +11.4 ps, tile +12.6 ps (worst over every mode and corner); on r14: tile +10.6 ps, flat +10.6 ps | r16 sign-off; r14 sign-off, r15 `make measure-flat-timing` |
| Hold | met at every corner | nodelet +4.7 ps, tile +3.6 ps (r14: +3.0 ps); flat -0.60 ps at FF in func and capture (missed; -6.5 ps on r14), +3.6 ps at FF in shift | r16 sign-off and `make measure-flat-timing` |
| Contexts per nodelet | one sent and one accepted every 5 cycles | 5.00 cycles | workload run |
| Hop latency | at most 8 edges | 7 (inner 5) | `make hop` |
| Cells | planned from a census by unit (specification, Cell counts): nodelet 29,900, top 18,600, tile 138,200; first estimate 24,000, 10,000 and 106,000 | 29,896, 18,569 and 138,153 synthesised | r14 |
| Outline | nodelet at most 15,000 um2, tile at most 79,500 um2 | 148.6 x 99.9 um (14,846 um2), 723.3 x 109.1 um | r14 |
| SLVT share | at most 32% | nodelet 8.65%, top 9.57%, tile 8.80% | r14 |
| Hold buffers | under 8% of cell area | nodelet 2.11%, top 3.00%, tile 2.27% (r16's final databases); top 8.70% on r14's | r16 `make measure-hold-buffers`; r14 |
| Static IR, functional | 0.8% nodelet, 1.6% tile at 1.25 x peak | nodelet 0.455% / 0.487% (106.0 mW); tile 1.169% / 1.140% (448.0 mW) | r14 sign-off |
| Static IR, shift | same shares at 50% toggle | nodelet 0.241% / 0.221%; tile 0.384% / 0.451% | r15 `make measure-shift-ir` on r14 |
| Partition skew | 30 ps at each boundary and corner | up to 73.9 ps at SS and 45.6 ps at FF (missed; r14: 84.0 ps) | r16 `make measure-clock-skew` |
| Scan | 8 chains a nodelet, 4 in the top, within 2% | 713/714 and 4 x 1,660; 36 tile chains whole and shifting, 0 unknown | r14 `make check-chains`, `make scan-sim` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | nodelet 30/30, 20/20, tile 29/30, 19/20 (survivors proved harmless); 99.7% to 99.8% | CI, `make formal` |
| DRC, LVS, routing | clean | both levels clean | r14 sign-off |
| CI | within 180 minutes | `.ci/run` on a clean clone in an empty environment: 38 minutes at the lowest priority beside the closing run (14.5 minutes alone on da72094); later commits change documents and pending rows only | commit 258b8ba |

### Closed
- Specification, interface, review table, Murphi models; RTL of both levels at full size, frozen; benches,
  coverage and mutants above their bars.
- Both levels signed off in runs/r14, built by `make signoff`.
- The top's clock tree read and written down (runs/r15): the gated input buffers of the switch run up to 128 ps
  apart, and 3,097 of the clock stage's hold cells joined scan flops behind different gates. The chains are
  now put in leaf order after the tree.
- The tile's shift drop: the spot was a tie cell given input activity by the analysis, not a weak grid.
- Flat timing counts the port budgets from the top's registers, as the tile's run and the integration notes do,
  and reads the kit's clock gate as sign-off does.
- The planned size, corrected from a census by unit.
- Repeatability of the tile's stages at 12 threads (global placement, placement and the clock stage repeat r14).
  In r16 the nodelet's placement repeated r14's byte for byte, its change order ended at r14's figures, and its
  sign-off passed again, also under the release bars (`signoff run signoff/nodelet.toml --release`: 29 passed).
- Hand-off package read as an integrator would (doc/integration.rst, Delivered views): chain definitions carry
  each chain's shift clock and phase, mode SDC views are resolved at both corners; the faults found are rows 9 to
  15 of the design review's closure table.
- The top's hold-buffer share: 3.00% on r16's signed-off tile (`make measure-hold-buffers` in r16's run), under 8%.
- Both levels signed off in runs/r16 by `make signoff` (see Status for how the run was made).

### Open
Each is a row in `signoff/pending`.
- The tile's change order stops on `DRT-1231` (r16: the SE pin of `u_network_buffer.entry[931]`, in both forms)
  and then routes the whole tile again, which took about 45 minutes; its router ends with 643 markers, mostly
  clock-tree non-default spacing, which sign-off does not judge. The nodelet's placement did not repeat in r15a
  and did in r16, so it is not known to repeat every time.
- Flat hold at FF in func and capture: -0.60 ps on r16 (-6.5 ps on r14). The nodelet's Liberty hold check carries
  no OCV derate; the tile's flow now repairs its inputs into the nodelets with 13 ps of margin, and the path that
  still misses was not read before this landing.
- Partition skew, up to 73.9 ps at SS on r16 (84.0 ps on r14): the inner nodelets' partner registers spread 116 ps at SS, which the
  switch's read paths use as setup margin. Three forms of balancing have missed it (runs/r10, r11, r15 and r16).
- Release 1.0 is not made: r16's own checks, the tile's release run, views, IR maps and flat timing on r16's
  databases were not finished before this landing.
- The floorplan check has no tile targets, so the tile's LEF was read against the plan only by the reading in
  the integration notes. Liberty views carry no OCV derate (the chip must derate the tile's arcs).
- THREADS is 16; the five-cycle rate holds for load-driven migration only while the memory latency stays under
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
