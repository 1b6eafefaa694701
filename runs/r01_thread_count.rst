Trial synthesis and the thread count
====================================

The nodelet was synthesised at full size with ``flow/lib/synth.tcl`` (Yosys with read_slang, generic synthesis without
ABC's adder map, flops mapped to DFFHQNx1, ABC against the SS libraries of RVT, LVT and SLVT at 1,111 ps), once with
THREADS at 32 and once at 16. The planned size is about 24,000 cells.

.. list-table::
   :header-rows: 1

   * - THREADS
     - Cells
     - Without buffers and ties
     - Flops
     - Cell area (um2)
   * - 32
     - 38,211
     - 34,089
     - 7,307
     - 8,748
   * - 16
     - 29,121
     - 26,253
     - 5,592
     - 7,442

The thread table dominates the difference: each slot holds about 90 bits of row state, and every row feeds two
THREADS-to-1 read multiplexers (decode and packer). THREADS is set to 16, the value in the accepted range that comes
nearest the plan. The nodelet is still about 9% over the planned 24,000 cells without buffers; nothing was added or
cut to move the count. Both runs used the nodelet RTL as first written (six pipeline stages, no clock gates).
