Interface
=========

This chapter gives what is seen at the ports of the tile and of the nodelet, the packet formats on the links and the
configuration registers. Every number that a testbench needs is stated here once. Behaviour inside the nodelet is in
the specification chapter; this chapter says only what is observable.

All signals are active high unless the name ends in ``_n``. All ports of both levels are synchronous to ``clk`` except
``rst_n`` at the tile, the shift clocks and the scan ports, which are timed on their partition's shift clock.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns
   * - ``scan_clk_even``, ``scan_clk_odd``
     - in
     - 1
     - shift clocks, 5.0 ns; ``scan_clk_odd`` rises 2.5 ns after ``scan_clk_even``
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, synchronised inside the tile
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls (see Test modes)
   * - ``tile_id``
     - in
     - 4
     - this tile's number, static while ``rst_n`` is high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - chains 0 to 7 in ``u_nodelet0``, 8 to 15, 16 to 23, 24 to 31 in ``u_nodelet3``, 32 to 35 in the top
   * - ``net_in_valid``, ``net_in_head``, ``net_in_data``
     - in
     - 1, 1, 128
     - flits from the network
   * - ``net_in_credit``
     - out
     - 1
     - one pulse for each freed flit place of the network input buffer
   * - ``net_in_init``
     - in
     - 1
     - the network sender's init
   * - ``net_in_rx_init``
     - out
     - 1
     - the tile's init toward the network sender
   * - ``net_out_valid``, ``net_out_head``, ``net_out_data``
     - out
     - 1, 1, 128
     - flits to the network
   * - ``net_out_credit``
     - in
     - 1
     - one pulse for each flit place freed in the network's receiver
   * - ``net_out_init``
     - out
     - 1
     - the tile's init toward the network receiver
   * - ``net_out_rx_init``
     - in
     - 1
     - the network receiver's init
   * - ``memN_*`` (N = 0 to 3)
     - 
     - 
     - memory channel of ``u_nodeletN``, as the nodelet's ``mem_*`` below

Nodelet ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``scan_clk``
     - in
     - 1
     - core clock; this nodelet's shift clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - eight scan chains
   * - ``nodelet_id``
     - in
     - 6
     - {tile number, local number}; static while ``rst_n`` is high
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 32
     - configuration write, one a cycle, never refused
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - 1, 1
     - request handshake
   * - ``mem_req_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``mem_req_addr``
     - out
     - 40
     - byte address of the access
   * - ``mem_req_data``, ``mem_req_mask``
     - out
     - 64, 8
     - write data in its byte lanes; bytes accessed, for reads too
   * - ``mem_req_tag``
     - out
     - 8
     - returned with the read's response
   * - ``mem_rsp_valid``, ``mem_rsp_ready``
     - in, out
     - 1, 1
     - response handshake
   * - ``mem_rsp_data``, ``mem_rsp_tag``
     - in
     - 64, 8
     - the whole 64-bit word that holds the address, and the request's tag
   * - ``mem_idle``
     - in
     - 1
     - the memory holds no request of this nodelet
   * - ``egress_valid``, ``egress_head``, ``egress_data``
     - out
     - 1, 1, 128
     - this nodelet's flits to the switch
   * - ``egress_credit``
     - in
     - 1
     - a freed place in the switch's input buffer
   * - ``ingress_valid``, ``ingress_head``, ``ingress_data``
     - in
     - 1, 1, 128
     - flits from the switch for this nodelet
   * - ``ingress_credit``
     - out
     - 1
     - a freed place in the ingress queue
   * - ``relay_outer_egress_valid``, ``_head``, ``_data``
     - in
     - 1, 1, 128
     - the outer neighbour's egress link, at the outer edge
   * - ``relay_outer_egress_credit``
     - out
     - 1
     - its credit, back to the neighbour
   * - ``relay_inner_egress_valid``, ``_head``, ``_data``
     - out
     - 1, 1, 128
     - the same link, one register later, toward the switch
   * - ``relay_inner_egress_credit``
     - in
     - 1
     - its credit, from the switch
   * - ``relay_inner_ingress_valid``, ``_head``, ``_data``
     - in
     - 1, 1, 128
     - the switch's output for the outer neighbour
   * - ``relay_inner_ingress_credit``
     - out
     - 1
     - its credit, back to the switch
   * - ``relay_outer_ingress_valid``, ``_head``, ``_data``
     - out
     - 1, 1, 128
     - the same link, one register later, toward the neighbour
   * - ``relay_outer_ingress_credit``
     - in
     - 1
     - its credit, from the neighbour

Every nodelet output is driven by a register, and every nodelet input is registered before it is used, except
``cfg_*`` and ``nodelet_id``, whose first use is a register too, and ``mem_req_ready``, which drives only the load
enables of the request output and skid registers. The relay carries valid, head and data through one
register in each direction and each credit through one register back; it has no buffer and no flow control of its
own. In ``u_nodelet0`` and ``u_nodelet3`` the relay inputs are tied to zero and its outputs are left open.

Links
-----

A link carries at most one flit a cycle: ``valid``, ``head`` and ``data`` in one direction and ``credit`` in the
other. ``head`` is 1 with the first flit of every packet and 0 with the others. A sender may send a flit only while
its credit count is above zero, and each flit costs one credit; a receiver pulses ``credit`` once for each place that
it frees. A receiver drops every flit from a reset until it sees a flit with ``head`` set, and drops a packet whose
type is neither context nor configuration up to the next head. A nodelet's ingress and the switch's nodelet inputs
take only contexts and drop configuration packets as well. Every dropped flit returns a credit. Inside a packet the
receiver does not check ``head`` again; it counts five flits for a context.

Inside the tile every credit counter is loaded at reset with its receiver's depth:

.. list-table::
   :header-rows: 1

   * - Sender
     - Receiver
     - Depth (flits)
   * - ``u_nodelet0`` and ``u_nodelet3`` egress
     - switch input buffer, through a relay
     - 8
   * - ``u_nodelet1`` and ``u_nodelet2`` egress
     - switch input buffer
     - 6
   * - switch output to each nodelet
     - that nodelet's ingress queue
     - 60 (12 contexts)
   * - network
     - tile network input buffer
     - 13

The nodelet derives its egress depth from ``nodelet_id``: 8 when its local number is 0 or 3, else 6.

The external links (``net_in_`` and ``net_out_``) have an init wire in each direction. A side holds its own init high
while it is in reset and for a few cycles after. The tile's inits fall on the eighth rising edge of ``clk`` after
``rst_n`` rises, three cycles after its reset ends. While either init of a link is high, its sender
counts no credit and sends nothing, and its receiver drops every flit and returns no credit. Only in the cycle in
which the other side's init rises can one flit or credit still leave the tile, because ``net_out_valid`` and
``net_in_credit`` are registers loaded on the edge before, and the other side drops it by the same rule. A partly
sent or partly received packet is discarded on both sides. When both inits of a link are low, the receiver returns
one credit for each free place, at most one a cycle. The tile's network input buffer holds 13 flits, so a network
sender starts with no credit and receives 13, less the flits of a context that was already leaving the buffer when
``net_in_init`` rose; the first ``net_in_credit`` comes one cycle after the tile's init falls
or two cycles after ``net_in_init`` falls, whichever is later. The tile counts at most 63 credits toward the network
receiver, so that buffer may hold at most 63 flits. The shift clocks are held low outside shift.

Packets
-------

A context is five flits; a configuration packet is one. Bits not listed are sent as zero and ignored on receipt.

.. list-table:: Flit 0 of a context
   :header-rows: 1

   * - Bits
     - Field
   * - [127:126]
     - type: 01 context, 10 configuration, 00 and 11 are dropped
   * - [120]
     - fetch: 1 when the instruction field is not valid and the receiving nodelet must fetch at the PC first
   * - [95:88]
     - destination nodelet, in [93:88]: tile number [93:90], local number [89:88]
   * - [87:80]
     - source nodelet, in [85:80]
   * - [79:64]
     - thread ID, carried and never interpreted
   * - [63:32]
     - PC
   * - [31:0]
     - the instruction at the PC

.. list-table:: Flits 1 to 4 of a context
   :header-rows: 1

   * - Flit
     - [31:0]
     - [63:32]
     - [95:64]
     - [127:96]
   * - 1
     - x0
     - x1
     - x2
     - x3
   * - 2
     - x4
     - x5
     - x6
     - x7
   * - 3
     - x8
     - x9
     - x10
     - x11
   * - 4
     - x12
     - x13
     - x14
     - x15

x0 is sent as zero and ignored on receipt.

.. list-table:: Configuration flit
   :header-rows: 1

   * - Bits
     - Field
   * - [127:126]
     - type 10
   * - [96]
     - all: 1 writes the register in all four nodelets of the tile
   * - [95:88]
     - destination, as in a context; the local number is ignored when ``all`` is set
   * - [67:64]
     - register address
   * - [31:0]
     - data

A configuration flit whose tile number is not ``tile_id`` is dropped. ``cfg_valid`` of the addressed
nodelets is 1 two cycles after the flit arrives when the network input buffer is empty. A configuration flit does not
wait for five flits, but it waits behind everything ahead of it in that buffer.

Routing in the switch
---------------------

The switch routes a context by the destination in its flit 0: to ``u_nodeletL`` when the tile number equals
``tile_id`` (L is the local number), and to ``net_out_`` otherwise. A nodelet may send a context to itself. A
context from the network enters the switch only when all five of its flits are in the network input buffer.

A context for a nodelet whose ingress credit is below five, or for which the overflow queue already holds a context,
goes to the overflow queue if it has a free place, and otherwise waits in its input buffer. The overflow queue keeps a
separate order for each destination nodelet and sends a nodelet's oldest context ahead of any new arrival for it. When
two inputs want one output in the same cycle, the order between them is free: each wins within five contexts of the
other. An output, once granted, carries all five flits of the context before it is granted again.

Memory channel
--------------

A request is taken on a cycle in which both ``mem_req_valid`` and ``mem_req_ready`` are 1; a response likewise with
``mem_rsp_valid`` and ``mem_rsp_ready``. Every read gets exactly one response and a write gets none. Responses may
return in any order. Once ``mem_req_valid`` is 1, it and the request fields stay unchanged until the request is
taken; the memory may hold ``mem_req_ready`` at 0 in any cycle, and the nodelet can send one request a cycle. The
memory holds ``mem_rsp_valid``, ``mem_rsp_data`` and ``mem_rsp_tag`` unchanged until the response is taken. The memory must perform the requests of one channel in the order in which it takes them.

.. list-table:: Requests
   :header-rows: 1

   * - Request
     - ``write``
     - ``addr``
     - ``mask``
   * - load of 1, 2 or 4 bytes
     - 0
     - the data address, zero-extended
     - the bytes accessed within the 8-byte word
   * - store of 1, 2 or 4 bytes
     - 1
     - the data address, zero-extended
     - the bytes written; ``data`` holds them in their byte lanes
   * - instruction line fill, four reads
     - 0
     - code base + PC with bits [4:0] replaced by 0, 8, 16, 24
     - 11111111
   * - spill write, ten writes
     - 1
     - spill base + 128 x place + 8 x word
     - 11111111
   * - spill read, ten reads
     - 0
     - as the spill write
     - 11111111

A load or store of 2 or 4 bytes ignores the low address bits below its size (no misalignment trap). The tag's
encoding is internal; the memory returns it unchanged. While the tile is in reset, ``mem_req_valid`` and
``mem_rsp_ready`` are 0.
After reset the nodelet sends no request until it has seen ``mem_idle`` high, and until then it takes every response
and drops it, so a response to a request from before the reset is never taken for a new one.

Configuration registers
-----------------------

Each nodelet has the registers below, written over its ``cfg_`` bus. They cannot be read back. A write to an address
not listed is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``HASH_KEY``
     - [5:0]
     - 0
     - XORed into the home nodelet number
   * - 1
     - ``HASH_SHIFT``
     - [4:0]
     - 6
     - log2 of the interleave granule in bytes
   * - 2
     - ``CODE_BASE``
     - [31:0]
     - 0
     - bits [39:8] of the code base address
   * - 3
     - ``SPILL_BASE``
     - [31:0]
     - 0
     - bits [39:8] of the spill area
   * - 4
     - ``SPILL_PLACES``
     - [15:0]
     - 0
     - number of 128-byte context places in the spill area; 0 disables the spill
   * - 5
     - ``THREAD_ENABLE``
     - [THREADS-1:0]
     - all ones
     - bit s lets an arriving context take slot s

The home nodelet of a data address A (32 bits) is computed as follows, with G = ``HASH_SHIFT`` and K = ``HASH_KEY``:
X = A >> G, and home = X[5:0] ^ X[11:6] ^ X[17:12] ^ X[23:18] ^ X[29:24] ^ {0000, X[31:30]} ^ K. An access is local
when home equals ``nodelet_id``. ``HASH_SHIFT`` values below 2 are not allowed, because a halfword or word access
is performed at the home of its first byte, and with a smaller granule its other bytes can belong to other homes.
Every nodelet of the chip must hold the same key and shift.

A write of ``CODE_BASE`` marks every resident thread's prefetched instruction stale and clears every valid bit of the
instruction cache, and a line fill in flight when it is written sets no valid bit. A thread whose instruction is stale
fetches again before it issues. A context already in a queue or on a link keeps the instruction that it carries.
Clearing a ``THREAD_ENABLE`` bit stops new arrivals from taking that slot and leaves a thread already in it running.
Writing ``SPILL_BASE`` or ``SPILL_PLACES`` while any spill place is in use gives undefined results.

Threads
-------

Each nodelet has THREADS thread slots, numbered 0 to THREADS - 1. THREADS is an RTL parameter of 16 to 32, and it
is 16 as delivered. A thread is created by a context that arrives from the network.
It runs RV32E (RV32I with registers x0 to x15)
without CSR instructions. FENCE executes as a no-op. ECALL, EBREAK and every illegal instruction, a register number
above 15, CSR instructions and FENCE.I among them, end the thread and free its slot; nothing is sent. A load or store whose home is another nodelet
sends the thread's context there, with the PC of that instruction, and the instruction is executed there.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Flops clocked by
   * - func
     - 0
     - 0
     - ``clk``
   * - capture
     - 1
     - 0
     - ``clk``
   * - shift
     - 1
     - 1
     - ``scan_clk_even`` (top, ``u_nodelet0``, ``u_nodelet2``), ``scan_clk_odd`` (``u_nodelet1``, ``u_nodelet3``)

``test_mode`` and ``scan_en`` may change only while ``clk``, ``scan_clk_even`` and ``scan_clk_odd`` are all held low,
for at least 20 ns before and after the change. Capture then gives a counted number of ``clk`` pulses, and ``clk`` is
held low again before ``scan_en`` rises. The clock multiplexers are not glitch-free and rely on this rule.

Scan flops invert (only QN), so a chain's ``scan_out`` gives the inverse of what was shifted in when the chain's flop
count is odd.

Reset
-----

``rst_n`` is synchronised in the top and reaches the top's registers and all four nodelets on the same edge. The
reset takes effect on the fifth rising edge of ``clk`` after ``rst_n`` falls and ends on the fifth rising edge after
``rst_n`` rises. A change of ``rst_n`` at a rising edge may be sampled on that edge or on the next, so the reset then
takes effect or ends on the fourth or the fifth edge after that one. ``rst_n`` must stay low for at least two
``clk`` cycles, and ``clk`` must run while it is low. A reset clears every thread, queue, buffer, credit counter and
configuration register to the reset values above.
While the tile is in reset no port accepts a transfer: ``net_in_credit`` is 0, ``mem*_rsp_ready`` is 0 and no request
or flit is sent. The shift clocks have no reset.

A reset of the network side alone (its init) discards what is in flight on that link and nothing else: a context cut on
``net_in_`` never reaches a nodelet, and a context cut on ``net_out_`` is lost with its thread. A context on
``net_in_`` that has started to leave the network input buffer when ``net_in_init`` rises is delivered. Contexts
waiting for ``net_out_`` are kept and sent once both inits are low. A reset of the memory
alone is not supported while the tile runs; the memory must hold ``mem_idle`` low until it has answered every read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - loads and stores of several threads to one address
     - performed in issue order at the address's home nodelet, because requests leave in pipeline order and the memory keeps it; the order in which threads issue is free
   * - a store then a load of one thread to one address
     - the load returns the stored value
   * - a thread's register written by its own earlier instruction
     - the next instruction reads the new value; a thread has at most one instruction in flight
   * - register-file port and write collisions
     - never visible: every write lands before any later read of that register by its thread
   * - two inputs of the switch for one output
     - the order is free; neither waits more than five contexts
   * - overflow queue against new arrivals for a nodelet
     - the overflow queue's contexts go first
   * - a configuration write against running threads
     - takes effect for every instruction that issues after the write reaches the nodelet; the order against an instruction in flight is free
   * - ``CODE_BASE`` write against a line fill
     - the fill sets no valid bit; each thread fetches again from the new base before it issues
   * - reset against transfers in flight
     - every transfer inside the tile is discarded; links and memory as in Reset
