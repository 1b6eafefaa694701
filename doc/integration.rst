Integration notes
=================

The tile is delivered as one hardened block with its four nodelets placed inside it. This chapter lists what the
chip around it must provide and what it may rely on. Ports, packets and registers are in the Interface chapter.

Clocks and test sequencing
--------------------------

``clk`` runs at 1.111 ns and must run while ``rst_n`` is low. The two shift clocks run at 5.0 ns, half a period apart,
and are stopped low outside shift. ``test_mode`` and ``scan_en`` change only while ``clk``, ``scan_clk_even`` and
``scan_clk_odd`` are all held low, at least 20 ns before and after the change, because the clock multiplexers at each
partition's root are plain gates. A capture is a counted burst of ``clk`` pulses between two such quiet windows.

.. list-table:: Scan chains
   :header-rows: 1

   * - Tile ports
     - Partition
     - Shift clock
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``u_nodelet0``
     - ``scan_clk_even``
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - ``u_nodelet1``
     - ``scan_clk_odd``
   * - ``scan_in[23:16]``, ``scan_out[23:16]``
     - ``u_nodelet2``
     - ``scan_clk_even``
   * - ``scan_in[31:24]``, ``scan_out[31:24]``
     - ``u_nodelet3``
     - ``scan_clk_odd``
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - top
     - ``scan_clk_even``

No chain crosses a stagger phase. The inputs of the chains on ``scan_clk_odd`` are timed from that clock's falling
edge, as a tester drives a stagger phase half a period before the edge that shifts it: the first register of each
such chain lies inside an odd nodelet, about 0.9 ns behind the clock port at SS, and no register of the tile runs on that
clock to anchor a mean arrival. The other scan ports count from their shift clock's mean arrival. The scan flops have only an inverting output, so the polarity of each chain's
output depends on its length; the chain definitions delivered with the block give both.

Reset
-----

``rst_n`` may be asserted and released at any time; the tile synchronises it. The tile is in reset 4 cycles after
the assertion is first sampled, and leaves it on one edge at every level. A reset of the tile alone is allowed while
the network and the memories run: the tile holds ``net_in_rx_init`` and ``net_out_init`` during reset and for 4
cycles after, and the network side must then clear its credit counts and drop any partial packet. Threads inside
the tile at a reset are lost.

Memory channels
---------------

Each channel must perform its requests in the order in which it takes them, may answer reads in any order, and must
return every read's tag unchanged. ``mem_idle`` must be 1 only when the memory holds no request of that channel; after
a tile reset no request is sent until ``mem_idle`` has been seen. A reset of the memory alone while the tile runs is
not supported.

The spill area of each nodelet (``SPILL_BASE``, ``SPILL_PLACES``) must lie in that nodelet's own memory, apart from
code and data, and must hold at least T - E - 10 contexts, with T the number of threads that can be at the nodelet
or on their way to it and E its enabled slots. Without that room the chip can deadlock. A chip that cannot bound T
uses its total thread count.

Throughput and memory latency
-----------------------------

Each nodelet holds 16 threads. It sends and accepts one context every five cycles while enough of its threads are
ready. A thread that migrates because of a load spends about 30 cycles plus the memory latency in the nodelet, so
the five-cycle rate holds for load-driven migration only while the read latency stays below about 50 cycles (56 ns);
with three ALU instructions per visit the bound is about 32 cycles. Longer latencies lower the rate in proportion.
These figures are estimates from a cycle count of the pipeline, not from a measured run.

Configuration
-------------

Every nodelet of the chip must hold the same ``HASH_KEY`` and ``HASH_SHIFT``, written before any thread is launched.
The code image must be present at ``CODE_BASE`` in every nodelet's memory, since a nodelet fetches only over its own
channel. ``SPILL_BASE`` and ``SPILL_PLACES`` are written only while the spill area is empty.

Floorplan and power
-------------------

The tile is a strip with its memory channels and nodelet scan ports on the south edge under each nodelet, the clocks,
reset, test controls, ``tile_id`` and the top scan ports at the south center, and the network links at the north
center (``net_in_`` west, ``net_out_`` east). The tile routes signals up to M7 and builds its own M8 and M9 mesh,
fed from bumps on a 50 um pitch over the whole strip, VDD and VSS alternating. The static IR budget is 3% at 1.25
times peak power, shared as 1.6% for the tile and 0.8% for each nodelet at peak; the chip's grid above the bumps is
not included.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels from their routed databases, each in a session of its own
with one corner loaded. They lie in ``build/nodelet_views`` and ``build/tile_views``.

.. list-table:: Hand-off views of each level
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout, with the kit's cells and, at the tile, the nodelet's layout merged in; the fakeram and
       fakeregfile memories have no layout in the kit
   * - ``LEVEL.lef``
     - the abstract, with obstructions over every used layer
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing models at SS, FF and TT, written with propagated clocks on the extracted parasitics and from
       constraints without ``set_driving_cell``
   * - ``LEVEL.v``, ``LEVEL.spef``
     - the final netlist without fill and tap cells, and its parasitics; the kit has one set of extraction rules
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - the sign-off constraints of each mode, with the port budgets resolved against the layout's clock arrivals
   * - ``LEVEL_chains.json``
     - the chain definitions: ports, shift clock, length and flops in shift order of every chain
