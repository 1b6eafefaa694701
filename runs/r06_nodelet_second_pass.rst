Nodelet second pass
===================

The nodelet was built again from the RTL to GDS with ``make nodelet-gds THREADS=8`` on the flow of commit
08ce8d1, in a checkout and build folder of its own while the tile ran beside it (8 of the 15 cores each), and
judged by a whole sign-off run (``signoff run signoff/nodelet.toml -j 8 --record``). It takes up the causes that
runs/r04 found:

- Memory clocks. Each memory clock buffer is now fed from the input of a leaf buffer that drives registers itself,
  chosen among the eight nearest such inputs by how close its arrival is to the median leaf input (0.2 ps a
  micron of distance counted against it). After the tree every memory clock pin arrived 10 to 30 ps after the
  registers' mean of 326 ps (SS, estimated wires); in r04 one was fed from a level-3 net and clocked 100 ps early.
- Grid. M5 straps every 1.08 um over each memory, joined to its M4 supply bars and to the M6 straps, and the core's
  M5 straps every 2.7 um instead of 5.4. An experiment on the placed nodelet (the grid drawn again, each memory at
  its specified power, the solver fed over the M6 straps) reproduced r04's 11.4 mV at the worst register-file
  macro, and gave 3.2 mV with the denser straps over the memories.
- Slews. Repair at global route now runs with a 40% margin, and again after timing repair: at global route of this
  pass timing repair had left 121 pins at up to 594 ps of slew (a ``BUFx2`` driving 50 fF across 60 um).
- Test controls. The flow no longer times the setup of ``test_mode`` and ``scan_en`` (the clock switching rule,
  as at the tile): timed at 250 ps outside, the scan-enable tree to 5,710 pins missed setup by 10.5 ps at global
  route and held up repair. The sign-off modes hold both by case analysis, as before.

.. list-table:: Stages (SS, 5% derates; estimated wires until sign-off)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - 87
     - +3.1
     - -7.8
     - 8,423 um2, 59%
   * - clock tree
     - 190
     - +1.8
     - +8.3
     - 684 hold endpoints repaired; 8,735 um2, 61%
   * - global route
     - 546
     - -3.5
     - +10.0
     - no overflow; 0 slew or capacitance misses after the second repair; TNS -6.8 ps
   * - detailed route
     - 3,511
     -
     -
     - 0 violations after 6 rounds (r04: 2,724 s); the denser M5 straps slowed the first rounds
   * - sign-off, SS / FF
     - 1,290
     - -17.5
     - +1.9
     - extracted, propagated clocks, 5% derates

Sign-off passed 24 checks, among them electrical (the 39 scan-enable slews of r04 are gone), IR drop (VDD 0.46%,
VSS 0.49% against 0.8%; r04 1.62% and 1.46%), clocks, routing, DRC, LVS, equivalence, power (105.9 mW) and the
gate-level runs. It failed ``electrical`` and ``ir`` only on their pending rows, which nothing failed under and
which are now removed. Setup stays open:

.. code-block:: text

   FAIL  ir: 2 of 3 items passed
         drop/VSS: 0.48786 % (at most 0.8), 3.42 mV at clock_memory_19 (96.876, 96.66)
         drop/VDD: 0.45529 % (at most 0.8), 3.19 mV at u_icache.u_tags.u_macro (34.561, 6.528)
         fail pending/*: nothing fails under the pending row nodelet:ir: remove the row
   OPEN  slack: setup/func/SS: -0.017511 ns, u_regfile.unpack_pair$_DFF_P_/QN to
         u_regfile.gen_macro[3].u_copy_a.u_macro/wdata_in[2]; 15 of 12963 endpoints miss, by 0.1149 ns in all
         setup/shift/SS: -0.002988 ns, cfg_addr[1] to spill_base[16]$_SDFFE_PP0P_/D; 5 of 12963 endpoints miss
   figures: cell_area_um2=5116.1 wire_length_um=3.5889e+05 power_mw=105.86 setup_slack_ns=-0.017511
            hold_slack_ns=0.001886

The worst setup path is logic, not clocking: the launching register and the macro are clocked 353 and 316 ps
after the clock port at the two ends of a 1.03 ns path of 14 cells, whose weakest stages are placement buffers
(``BUFx2``) and an ``OAI21x1`` driving 13.5 fF in 159 ps.

Change order: one repair round on the routed database
-----------------------------------------------------

The ECO stage then ran the nodelet's change order (``flow/nodelet/eco.tcl``: ``eco_repair_round``) on the routed
database of this pass, with the stage scripts of commit a1c0ded run in the same build folder (``flow/lib/eco.tcl``
then ``flow/lib/finish.tcl`` and ``flow/lib/gds.py``, at 8 threads). Read on its own extraction, the database
showed the sign-off run's -17.5 ps of setup and +1.9 ps of hold exactly. Repair swapped 16 cells to a faster
threshold and mended 118 hold endpoints (setup +11.2 ps and hold +10.0 ps on the extraction and the estimates of
the new nets). Every signal wire was then taken off and the design routed again along the updated global route:
0 violations after 6 rounds, about 50 minutes. A whole sign-off run of the result:

.. code-block:: text

   OPEN  slack: setup/shift/SS: -3.3e-05 ns, cfg_addr[1] to spill_base[0]$_SDFFE_PP0P_/D; 1 of 12963 endpoints
         miss, by 3.3e-05 ns in all
   PASS  ir: drop/VSS 0.48771 % (at most 0.8), 3.41 mV at clock_memory_19; drop/VDD 0.45529 %, 3.19 mV at
         u_icache.u_tags.u_macro
   figures: cell_area_um2=5124.9 wire_length_um=3.59e+05 power_mw=105.88 setup_slack_ns=-3.3e-05
            hold_slack_ns=0.007496

Setup in the functional and capture modes and hold in every mode are met. The one miss left is a port path in
shift, from ``cfg_addr[1]`` at the shift budget, by 0.033 ps. Every other check passed; ``electrical`` and ``ir``
failed in that run only on their pending rows, which this checkout still held and which are removed.

Own measurements on this database (``scripts/slvt_share.tcl``, ``hold_buffer_area.tcl``, ``utilization.tcl``,
``shift_ir.tcl`` on the nodelet's views of it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Nodelet
     - Limit
   * - SLVT share of cells
     - 8.02% (2,799 of 34,893)
     - 32%
   * - hold buffers, share of cell area
     - 2.37% (1,668 buffers, 121.6 um2)
     - 8%
   * - utilization
     - 61.3%
     - (53% at the start)
   * - shift IR at 50% flop toggle, 38.6 mW
     - VDD 0.24%, VSS 0.22%
     - 0.8%

``runs/nodelet_final.png``, ``runs/nodelet_ir_func.png`` (the sign-off run's drop) and
``runs/nodelet_ir_shift.png`` are drawn from this database.

The shift-capture-shift simulation (``make scan-sim LEVEL=nodelet``) of this database's netlist fails: all eight
chains shift intact and every chain's capture changes bits, but chain 7 unloads 128 unknown bits after the capture
(chains 0 to 6 unload none). The r04 netlist passed the same bench. The cause is not yet found. One explanation that fits but has not been
checked: 128 is two memory words, the memory models start with unknown contents, and with the new placement's
chain order the loaded state may make a capture read an unwritten word. The miss stands in ``signoff/pending``
(scan_shift_simulation).
