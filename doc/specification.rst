Specification
=============

Taveuni-MTC is a tile of a memory-side processor for sparse-graph work, designed in ASAP7 for a 900 MHz core clock.
Its four nodelets sit on one HBM3 pseudo-channel each, and its context switch carries threads from nodelet to
nodelet and out to the chip network. Threads execute RV32E code where their data lives. A load or store to an
address owned elsewhere sends the whole thread, as a context, to the owning nodelet, which then executes that
instruction.

The ports, the packet formats, the configuration registers and the outcome wherever requests meet are given in the
Interface chapter. This chapter describes how the tile produces that behaviour, and sets the floorplan, clocking,
budgets and derived sizes that the implementation follows.


The tile and the chip
---------------------

The chip has 64 nodelets, one for each pseudo-channel of two HBM3 stacks, built as 16 Taveuni-MTC tiles. Each tile
is a long strip with the HBM controllers along its south side and the network row along its north side. Its four
nodelets (``u_nodelet0`` to ``u_nodelet3``, west to east) each drive one memory channel on the south edge. The
center of the strip holds the context switch, the overflow queue and the configuration decoder, and connects to the
network through one port of two 128-bit links on the north edge.

No nodelet reads another's memory. Every data address has exactly one home nodelet, given by a hash that is
the same in every nodelet of the chip, and only the home's memory channel ever carries that address. A thread that
needs another nodelet's data goes there. This is the execution model of "RISC-based moving threads multicore
architecture", section "Multicore System", in which a thread "must be moved" to the core that owns a location
before the instruction that touches it executes. Because no location is held in two places, the tile needs no
coherence protocol.

A context is the thread's PC, the instruction at the PC, its sixteen registers and its thread ID, carried as five
128-bit flits. Contexts for other tiles leave through ``net_out_``, and threads enter the chip as contexts on
``net_in_``. Configuration packets arrive on ``net_in_`` too and set the home hash, the code base, the spill area
and the thread enables.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Content
     - SRAM macros
   * - ``nodelet``
     - threads, pipeline, register file, instruction cache, memory port, context packer and unpacker, ingress
       spill, ingress and egress queues, link relay, configuration registers
     - 14: 8 ``fakeregfile_64x64`` (register file), 4 ``fakeregfile_64x64`` (queues), 1 ``fakeram_256x64``,
       1 ``fakeram7_64x21``
   * - ``tile``
     - ``u_nodelet0`` to ``u_nodelet3``, context switch, overflow queue, configuration decoder, clock and reset
       roots
     - 2 ``fakeregfile_128x64`` (overflow queue), 58 with the nodelets

The nodelet is hardened once and placed four times. ``u_nodelet0`` and ``u_nodelet1`` are placed R0,
``u_nodelet2`` and ``u_nodelet3`` MY, so that every nodelet's inner edge faces the center.

Each nodelet sends one context and accepts one context every five cycles, sustained. The workload run measures
this as ``cycles_per_context``, which must not exceed 5.0.


Nodelet
-------

A nodelet holds up to THREADS threads. THREADS is a parameter from 16 to 32, planned at 32. It sizes the thread
table and its pickers. The SRAMs are sized for 32 threads whatever its value.

.. list-table:: Units of the nodelet
   :header-rows: 1

   * - Module
     - Function
   * - ``thread_table``
     - one row for each slot with status, PC, prefetched instruction, thread ID and the state of an outstanding
       load or move; the one-of-THREADS ready picker and the free-slot picker
   * - ``pipeline``
     - the five-stage interleaved RV32E pipeline, with the register-file bypass, the address adder and the home
       check
   * - ``home_hash``
     - the configured hash of a data address to a 6-bit home nodelet number
   * - ``regfile``
     - two copies of four ``fakeregfile_64x64``, read and write arbitration for each macro, the pending-write
       buffer
   * - ``icache``
     - 2 KB direct-mapped instruction cache on ``fakeram_256x64`` (data) and ``fakeram7_64x21`` (tags), with the
       valid bits in flops, and its line fill
   * - ``mem_port``
     - the request queue for loads and stores, arbitration of the channel between the queue, line fills and the
       spill, and the routing of tagged responses
   * - ``context_packer``
     - reads a moving thread's row and registers, writes five flits to the egress queue and frees the slot
   * - ``context_unpacker``
     - reads a whole context from the ingress queue, takes a free enabled slot and writes its row and registers
   * - ``ingress_spill``
     - writes the ingress queue's head context to the spill area in the nodelet's own memory when it cannot be
       admitted, reads spilled contexts back in order, and starts an eviction when admission stalls
   * - ``flit_queue``
     - 64 x 128-bit queue on two ``fakeregfile_64x64``, used once for ingress and once for egress, 12 contexts
       each
   * - ``link_relay``
     - one register stage in each direction that carries the outer neighbour's switch link across the nodelet
   * - ``nodelet_config``
     - the configuration registers, written over the ``cfg_`` bus

SRAMs, clock gates, the clock multiplexer and synchronizers are instantiated through wrapper modules. Flops are
reset synchronously, if at all, since the ASAP7 scan flops have no asynchronous reset pin.

Thread states
~~~~~~~~~~~~~

As in "RISC-based moving threads multicore architecture", section "Instruction select", each slot of the thread
table has a row with its status, its PC and the instruction at that PC, loaded ahead so that issue needs no
fetch. Each row also holds a stale flag for the instruction, the thread ID, the destination nodelet of a
move, the destination register, size, sign and low address bits of an outstanding load, and a pending-write flag.
The table is built from flops.

The reference lists seven states. Six are used here.

.. list-table:: Thread states
   :header-rows: 1

   * - State
     - Meaning
     - Entered when
     - Left when
   * - free
     - the slot holds no thread
     - reset; the packer has written the last flit of the thread's context; the thread ends
     - the unpacker or the spill read-back takes the slot (to recv)
   * - recv
     - the row and registers are being written from an arriving context
     - the slot is taken for an arrival
     - the last register word is written (to ready)
   * - ready
     - the thread may be picked
     - an arrival completes; an instruction finishes without waiting; a load or line fill is answered
     - picked (to exec); chosen for eviction (to move)
   * - exec
     - one instruction of the thread is in the pipeline
     - picked in P
     - the instruction reaches F (to ready, wait, move or free)
   * - wait
     - a load response or a line fill is outstanding
     - a local load is taken by ``mem_port``; the next instruction missed in the cache
     - the load data is written or the fill ends (to ready)
   * - move
     - the thread's context is to be sent
     - a load or store hashes to another nodelet; eviction
     - the packer has written the context's last flit to the egress queue (to free)

A thread whose row has the pending-write flag set is not picked, packed or freed. A thread whose instruction is
stale is picked like any other, and its pass through the pipeline fetches the instruction instead of executing one
(a fetch pass).

The reference's sync state holds a thread at a barrier until the synchronization wave passes ("RISC-based moving
threads multicore architecture", sections "Multicore System" and "Thread management"), and its threads are created
and joined by fork and join instructions. Plain RV32E has neither kind of instruction and this design implements no
synchronization wave, so no thread can ever enter sync and the state is not encoded. Threads coordinate through
loads and stores to a common word, which all execute at that word's home in issue order. A thread is created by a
context arriving from the network, usually with the fetch bit set (flit 0 bit 120), and ends at ECALL, EBREAK or an
illegal instruction.

Pipeline
~~~~~~~~

The pipeline issues one instruction a cycle and never two in a row from the same thread. A thread has at most one
instruction in flight, because its status is exec from P to F. Its next instruction therefore issues five or more
cycles later, every register it reads has been written by then, and no ALU result is forwarded.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Work
   * - P
     - ready picker; the picked row goes from ready to exec at the end of this cycle; the row's PC and instruction
       are read
   * - D
     - decode and immediate; the rs1 address goes to copy A and the rs2 address to copy B of the register file
   * - X
     - register read data, half select and bypass; ALU; branch compare; data address rs1 + imm
   * - H
     - home check; next PC; ALU write-back request; instruction-cache read at the next PC (at the PC for a fetch
       pass); a local load or store enters the ``mem_port`` queue
   * - F
     - tag compare; the row is written with PC, instruction, stale flag and status

The stages follow the reference's select, decode and execute stages ("RISC-based moving threads multicore
architecture", sections "Instruction select" to "Calculate address and access data memory") with two changes. The
address adder sits in X beside the ALU, so the home is known in H and no third read port is needed for a
predecode read. A fetch miss does not re-issue a placeholder with the PC set back, but puts the thread in wait for
the line fill.

.. list-table:: Outcome of an instruction at F
   :header-rows: 1

   * - Instruction
     - Row written at F
   * - ALU, LUI, AUIPC, JAL, JALR, branch, FENCE (no operation)
     - ready at the next PC
   * - local store taken by ``mem_port``
     - ready at the next PC
   * - local load taken by ``mem_port``
     - wait at the next PC until its data is written
   * - local load or store with the ``mem_port`` queue full
     - ready at the same PC, with nothing changed (replay)
   * - load or store whose home is another nodelet
     - move, keeping the PC and the instruction of the load or store
   * - ECALL, EBREAK, illegal instruction (a register number above 15 among them)
     - free
   * - fetch pass
     - ready with the fetched instruction, or wait on a miss

Whenever the row is written with a next PC, the instruction read from the cache in H goes with it. On a miss the
instruction is marked stale and the thread waits for the line fill.

**Pick loop.** The ready picker chooses one of the slots that are ready and have no pending write, with rotating
priority starting after the slot picked last, so a ready thread is picked within THREADS issue cycles. The status
of the picked row becomes exec on the same clock edge, and the next cycle's pick already sees it. This one-cycle
loop (status flops, request vector, rotating priority, one-hot write enable) is the critical path of the thread
table and is kept inside it. Every hold condition is computed from registers alone, so none depends on the pick
made in the same cycle.

**Issue holds.** In a cycle with a hold the picker picks nothing and a bubble enters the pipeline. The holds are:

- the pending-write rule of the register file;
- a word of the context being packed that has not been read in time;
- a line-fill word waiting to be written into the cache data macro;
- the cycle in which an eviction takes a thread.

**Early address check.** The data address rs1 + imm is formed in X and hashed in H, before the access can reach the
memory channel. A load or store whose home is another nodelet changes no register and sends no request. The
thread goes to move with the PC and the instruction of that load or store, and the instruction executes in full at
the home. The reference describes the same early decision ("the need to move a thread is determined as early as
possible", section "Multicore System").

Home hash
~~~~~~~~~

``home_hash`` folds the 32-bit data address into a 6-bit nodelet number with the formula, ``HASH_KEY`` and
``HASH_SHIFT`` given in the Interface chapter. In hardware it is a right shift by ``HASH_SHIFT``, an XOR tree over
six 6-bit fields and the key, and a compare with ``nodelet_id``. Bits [5:2] of the result select the tile and bits
[1:0] the nodelet within it. The reset values give a 64-byte granule.

Only data addresses are hashed. Instructions are fetched from ``CODE_BASE`` + PC over the nodelet's own channel, so
the code image must be present at the code base in every nodelet's memory. Data addresses are zero-extended to 40
bits, so the code image and the spill area can be placed above 4 GB, apart from all data. Every nodelet of the chip
must hold the same key and shift, and they are written before threads are launched.

Register file
~~~~~~~~~~~~~

Each copy holds THREADS x 16 registers of 32 bits in four ``fakeregfile_64x64`` macros. A register's number selects
its place as follows.

.. list-table:: Register placement in one copy
   :header-rows: 1

   * - Field
     - Taken from
     - Range
   * - macro
     - register bits [2:1]
     - 0 to 3
   * - word
     - {slot, register bit 3}
     - 0 to 63
   * - half (32-bit write mask)
     - register bit 0
     - low or high

A context's sixteen registers are therefore eight words, two in each macro, and each 64-bit word is one half of a
flit (flit 1 holds the words of x0 to x3, from macros 0 and 1). Every write goes to both copies. x0 is never
written and reads as zero.

**Read ports.** Ports are arbitrated for each macro, not for each copy. In D an instruction reads rs1's macro in
copy A and rs2's macro in copy B. At least six of the eight read ports are therefore free in every cycle, and at
least three of the four macros have a free port. The packer reads a context's words through the free ports of
either copy.

**Write ports.** Each macro has one write port in each copy, used together. Priority in each cycle, per macro:

#. the unpacker, on its fixed schedule;
#. a word read back from the spill area;
#. the pending-write buffer, oldest entry first;
#. a new write from H or a load response.

A new write that finds its macro's port taken goes to the pending-write buffer and sets its row's pending-write
flag. The flag clears when the entry is written. A thread has at most one entry, because it is not picked while
its flag is set.

**Pending-write buffer.** The buffer has 8 entries of slot, register number and 32-bit value. Let F be its free
entries at the start of a cycle and W the number of register writes that instructions in P, D, X and H can still
add, counting the instruction being picked as a writer. The picker holds issue while F <= W + 1, which keeps one
entry in reserve for a load response. A load response leaves the nodelet's response register only while
F >= W + 1, and ``mem_rsp_ready`` stays low while it waits. Every write that leaves H and every accepted load
response therefore finds an entry when its port is busy, and the buffer never overflows. Holding issue only once
the buffer is full would be too late, because up to four instructions in P to H and one load response can each
still need an entry after that.

**Bypass.** A macro read returns the old data when the same word is written on the read edge. X compares each
read's macro and word with the writes performed on that edge and substitutes the written half. Writes that wait
in the pending-write buffer are not seen by the bypass, which is why a thread with a pending write is not picked,
packed or freed.

Instruction cache
~~~~~~~~~~~~~~~~~

The cache holds 64 lines of 32 bytes, direct-mapped. The line index is PC[10:5] and the tag PC[31:11]. The data
macro word is {index, PC[4:3]} and PC[2] selects the instruction within it. The 64 valid bits are flops.

H presents the read address to both macros in every issue cycle, and F compares the tag. A miss puts the thread
in wait and starts a line fill if none is in flight. A thread that misses while a fill is in flight waits for that
fill. When a fill ends, every thread waiting for a fill goes to ready with its instruction stale and fetches again,
so a thread whose line was not the one filled misses again and starts the next fill.

A line fill is four reads of 8 bytes at ``CODE_BASE`` + PC with bits [4:0] replaced by 0, 8, 16 and 24. One fill is
in flight at a time. Each returned word requests one issue hold and is written into the data macro in the cycle in
which that bubble is in H, because the cache macros have one port each and H reads them whenever it holds an
instruction. The tag and the valid bit are written with the last word.

A ``CODE_BASE`` write clears every valid bit and marks every row's instruction stale, including the instructions
read in H and F in that cycle. A fill in flight completes its four reads but sets no valid bit, and the next fill
starts after its last response. A context that has already left its slot is not changed.

Memory channel
~~~~~~~~~~~~~~

``mem_port`` has three request sources: the request queue of loads and stores, the line fill and the spill. The
request queue has 4 entries and is filled in H in pipeline order. One request leaves each cycle, with rotating
priority among the sources. Since the queue keeps pipeline order and the memory performs a channel's requests in
the order it takes them, loads and stores to one address are performed in issue order. Line fills and spill
traffic use the code image and the spill area, which software keeps apart from data, so their order against loads
and stores is free.

The tag names the source and the slot (loads) or word (fills and spill reads). Its encoding is internal. Responses
are routed as follows:

- a load response is aligned and sign- or zero-extended from the 64-bit word, written to the register file or
  the pending-write buffer, and its thread goes to ready;
- a fill response goes to the cache as above;
- a spill read response goes to the row or a register word of the slot reserved for the read-back.

While ``rst_n`` is low nothing is taken or sent. After reset ``mem_port`` takes and drops every response and sends
no request until it has seen ``mem_idle`` high. Stale responses therefore cannot be matched to new
requests that happen to reuse their tags.

Context packer and unpacker
~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Packer.** The packer takes threads in state move with rotating priority. It builds flit 0 from the row (type,
destination, source ``nodelet_id``, thread ID, PC, instruction, and the fetch bit from the stale flag) and reads the
eight register words into a staging register. It writes the five flits to the egress queue on five consecutive
cycles, and only when the queue has room for all five. The slot becomes free when the last flit is written.

Staging overlaps sending. A staging word is refilled with the next context's word as soon as the flit that carried
it has been written, and is due when the next context's flit is written five cycles later. When a word has still
not been read one cycle before the last cycle in which it can be, the picker holds issue once. That bubble reaches
D in time to leave both ports of every macro to the packer, so a context always leaves in five cycles. The egress
side may read a flit in the cycle after it is written.

**Unpacker.** The unpacker starts on a context only when all five of its flits are in the ingress queue and a
slot is both free and enabled. It takes the lowest-numbered such slot (free-slot picker) and sets it to recv. It
reads one flit a cycle and writes each register flit's two words in the cycle after, on a fixed schedule that
ends within five cycles. The row is written from flit 0, with the stale flag set from the fetch bit, and the slot
goes to ready after the last word. An ingress credit is returned for each flit read.

**Fetch bit.** Flit 0 bit 120 lets a context travel without a valid instruction. A thread is launched with it set,
since the sender does not know the instruction, and the packer sets it for a thread whose instruction is stale
(after a ``CODE_BASE`` write, or evicted before its fetch pass). The receiving nodelet marks the instruction stale,
so the thread fetches before it issues.

Ingress spill and eviction
~~~~~~~~~~~~~~~~~~~~~~~~~~

**Admission order.** A slot that is free and enabled goes to the oldest waiting context: a spilled context first,
then the ingress queue's head. A context waiting in the ingress queue is not admitted while the spill area holds
one.

**Spill.** The head context is spilled when the ingress queue holds 12 contexts and no slot is both free and
enabled, as given by the free-slot picker that the unpacker uses. A slot that is free but disabled in
``THREAD_ENABLE`` therefore does not prevent a spill. If it did, the unpacker could not use that slot, the queue
would never drain, and the deadlock that the spill exists to break would return. The spill area is a ring of
``SPILL_PLACES`` places of 128 bytes at ``SPILL_BASE``. Words 2f and 2f + 1 of a place hold bits [63:0] and [127:64]
of flit f. The spill reads the five flits from the ingress queue, issues the ten writes and returns an ingress
credit for each flit read. A place may be read back once all ten of its writes have been taken by the memory.

**Read-back.** When the spill area holds a context and a slot is free and enabled, that slot is reserved (recv)
and the ten reads of the oldest place are issued. Each response is written straight into the reserved slot, since
each 64-bit word is one register word or half of the row's flit 0. The slot goes to ready after the tenth
response. The place is released when its tenth read has been taken by the memory, which is safe because the
memory performs a later write to that place after these reads. One read-back is in flight at a time. A write of
``SPILL_BASE`` or ``SPILL_PLACES`` does not move the ring's pointers, so software writes these registers only while
the spill area is empty. With ``SPILL_PLACES`` = 0 the spill is off.

**Eviction.** Threads that keep all slots busy can hold out an arrival for ever. For example, 32 threads polling a
flag homed at one nodelet occupy every slot there, while the thread that would store the flag waits in the ingress
queue. A counter therefore counts the cycles in which a context waits for admission (the ingress queue or the
spill area is not empty) and no slot is both free and enabled. It clears whenever a context is admitted or the
condition lapses. When it reaches 1024 the nodelet evicts one thread that is ready and has no pending write,
chosen with rotating priority among all slots. The picker holds issue in that cycle, the thread goes to move with
its own ``nodelet_id`` as destination, and the counter clears. The evicted context travels through the egress
queue and the switch back into its own ingress queue, behind the contexts already waiting, and the slot it frees
takes the oldest waiting context. At most one eviction happens in 1024 cycles.

Configuration
~~~~~~~~~~~~~

``nodelet_config`` holds the registers of the Interface chapter and takes one write a cycle from the ``cfg_`` bus.
A write takes effect for every instruction picked after the register is written. ``THREAD_ENABLE`` bits above
THREADS - 1 are ignored. Clearing a bit keeps out new arrivals and does not stop a thread already in the slot.


Tile top
--------

.. list-table:: Units of the top
   :header-rows: 1

   * - Module
     - Function
   * - ``context_switch``
     - five inputs (four nodelets, network) with their input buffers; six outputs (four nodelets, ``net_out_``,
       overflow queue); route and arbitration in the arrival cycle; one output register; credits; link init
   * - ``overflow_queue``
     - 25 contexts on two ``fakeregfile_128x64`` (125 of 128 flit words), with a separate order for each
       destination nodelet
   * - ``config_decoder``
     - takes configuration flits from the network input buffer and writes them over the ``cfg_`` bus

Context switch
~~~~~~~~~~~~~~

**Input buffers.** Each input buffer covers its credit loop (see Derivations). A flit that finds its output
register free passes into it in its arrival cycle without taking a place.

.. list-table:: Switch inputs
   :header-rows: 1

   * - Input
     - Fed from
     - Buffer (flits)
     - Forwarding
   * - ``u_nodelet1``, ``u_nodelet2``
     - the nodelet's egress link
     - 6
     - flow-through
   * - ``u_nodelet0``, ``u_nodelet3``
     - the egress link through the relay of the next nodelet
     - 8
     - flow-through
   * - network
     - ``net_in_``
     - 13
     - store and forward: a context enters the switch only when all five flits are in the buffer

**Routing.** A context is routed by flit 0 when it reaches the front of its buffer. A context whose tile number
differs from ``tile_id`` is sent to ``net_out_``. A destination on this tile goes to its nodelet if that nodelet's
ingress credit is at least five and the overflow queue holds no context for it, otherwise to the overflow queue if
that has a free place, and otherwise waits at the front of its buffer. A nodelet input drops a packet of any type
other than context. The network input hands a configuration flit to ``config_decoder`` and drops any other type that
is not a context.

**Arbitration.** Each output grants one requesting input with rotating priority, so neither of two inputs that
want one output waits for more than five contexts of the other. The overflow queue's oldest context for a nodelet
is sent ahead of any new arrival for that nodelet. A granted output carries the five flits of its context before
it is granted again. A nodelet output takes five credits at its grant. ``net_out_`` sends a flit while it has a
credit.

**Credits and reset.** Every credit counter inside the tile is loaded at reset with its receiver's depth (the
Interface chapter lists them), and the top and the nodelets leave reset on the same edge. No credit can therefore
be sent into logic that is still in reset, and none is owed after reset. The credits toward the network start at
zero and come back from the network receiver after both inits of ``net_out_`` have ended.

**Network reset.** The network's init (``net_in_init``) discards the network input buffer and any partial context
in it, so a cut context never reaches a nodelet. The one exception is a context that the switch has already started
to take, which is complete in the buffer and is finished. Credits are then returned only for free places. When the
network receiver's init (``net_out_rx_init``) rises during a context on ``net_out_``, its remaining flits are read
from their input buffer and dropped, and that context is lost with its thread.

Overflow queue
~~~~~~~~~~~~~~

A context takes one place of five flit words. The queue keeps a list of places for each destination nodelet and a
free list, in flops, so one full nodelet blocks no other. It writes one flit and reads one flit a cycle, so it
accepts and delivers one context every five cycles. It holds contexts for local nodelets only.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

A configuration flit whose tile number is ``tile_id`` is decoded when it reaches the front of the network input
buffer. The decoder drives ``cfg_valid`` to the addressed nodelet, or to all four when the all bit is set, on the
next edge, and the nodelet's register is written on the edge after. The register is therefore written two cycles
after the flit leaves the buffer. A configuration flit waits behind a context ahead of it in the buffer.

Link relay
~~~~~~~~~~

The relay in ``u_nodelet1`` carries ``u_nodelet0``'s egress and ingress links, and the relay in ``u_nodelet2``
those of ``u_nodelet3``. It registers valid, head and data once in each direction and each credit once on the way
back. It has no buffer and no flow control, and the credit loop of the end nodelet counts its registers.


Freedom from deadlock
---------------------

A context waits only for a place further along its path: egress queue, switch input buffer, switch output, ingress
queue or overflow queue, the network, and finally a slot. The ingress spill breaks every cycle of such waits. An
ingress queue that is full with no slot to take its head writes the head into the nodelet's own memory, and
memory never waits on the network or on a slot. Every ingress queue therefore drains, so every overflow queue,
switch buffer and network path into it drains too, inside the tile and through the network between tiles. Eviction
then makes sure that a waiting context is admitted, because slots free up even while their threads never finish.

This holds while each spill area has room whenever the spill condition arises. When it arises, the ingress queue
holds 12 contexts and every enabled slot holds a thread, one of which may be a read-back that still holds its
place. With T the number of threads that can be at nodelet n or on their way to it at one time, and E the number
of enabled slots of n, the spill area then holds at most T - E - 11 contexts. The condition for every nodelet is

   ``SPILL_PLACES`` >= T - E - 10

A chip that cannot bound T for a nodelet uses its total thread count. For example, 2,048 threads and 32 enabled
slots need 2,006 places, 2,006 x 128 bytes (about 257 kB) of the nodelet's memory. The integration notes carry
the condition over to the chip.


Hop path
--------

The hop latency is the number of clock edges that the first flit of a context needs, without contention, from
the read of the sender's egress queue to the write of the receiver's ingress queue. The limit is 8 edges.

.. list-table:: Hop path
   :header-rows: 1

   * - Path
     - Edges
     - Count
   * - inner to inner (``u_nodelet1`` to ``u_nodelet2``), or an inner nodelet to itself
     - read, egress register, switch output register, ingress register, write
     - 5
   * - inner to end (``u_nodelet1`` to ``u_nodelet3``), and end to inner alike
     - read, egress register, switch output register, relay in ``u_nodelet2``, ingress register, write
     - 6
   * - end to end (``u_nodelet0`` to ``u_nodelet3``), or an end nodelet to itself
     - read, egress register, relay in ``u_nodelet1``, switch output register, relay in ``u_nodelet2``, ingress
       register, write
     - 7

No register may be added on these paths. The end-to-end path leaves one edge of margin. Because the relays bring
the end nodelets' links to the inner edges of their neighbours, no register-to-register span on the path is longer
than from a nodelet's inner edge across the center, about 100 um.


Clocks, reset and test
----------------------

Modes and clocks
~~~~~~~~~~~~~~~~

The three modes (``func``, ``capture``, ``shift``) and their settings of ``test_mode`` and ``scan_en`` are listed in
the Interface chapter.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Modes
     - Period and waveform
     - Uncertainty (setup, hold)
     - Drives
   * - ``clk``
     - func, capture
     - 1.111 ns
     - 30 ps, 8 ps
     - every flop
   * - ``scan_clk_even``
     - shift
     - 5.0 ns, rising at 0
     - 100 ps, 10 ps
     - the top, ``u_nodelet0``, ``u_nodelet2``
   * - ``scan_clk_odd``
     - shift
     - 5.0 ns, rising at 2.5 ns
     - 100 ps, 10 ps
     - ``u_nodelet1``, ``u_nodelet3``

At the nodelet level the shift clock is ``scan_clk``. Each level has a ``clock_mux`` at its clock root that
selects the shift clock when ``test_mode`` and ``scan_en`` are both 1. The tile's tree drives every nodelet's
``clk`` pin and keeps the skew between partitions within 30 ps at each corner. Clock gates are ASAP7 ICG cells with
``scan_en`` on their test enable.

``clock_mux`` is a plain AND-OR of gates, not a glitch-free multiplexer. ``test_mode`` and ``scan_en`` therefore
change only while ``clk``, ``scan_clk_even`` and ``scan_clk_odd`` are all held low, at least 20 ns before and after
the change, and capture gives a counted number of ``clk`` pulses. A glitch-free multiplexer would need
synchronizers on both clocks at every root. With all clocks stopped for the change, two plain gates serve. The
project's scan simulation runs shift, capture and shift under this rule.

The flow's constraints leave ``test_mode`` and ``scan_en`` free, so that shift paths behind clock gates are timed
and get hold repair. Only the sign-off mode files set them by case analysis. In shift the offset of the two shift
clocks gives every path between partitions of different phase half a period for setup and half a period for hold.

Reset
~~~~~

``rst_n`` passes a two-flop ``synchronizer`` in the top and one register, whose output is each nodelet's ``rst_n``.
The nodelet registers it once. The top's own flops take it through one more register, so the top and the nodelets
leave reset on the same edge, four edges after the synchronizer first samples the change. There is one functional
clock domain. The shift clocks have no reset.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Inside the tile
     - At the ports
   * - ``rst_n`` (the tile)
     - every thread, queue, buffer, credit counter and configuration register to its reset value; every transfer
       in flight inside the tile is discarded
     - no port accepts a transfer; both network inits are held for 4 cycles after; stale memory responses are
       dropped until ``mem_idle``
   * - ``net_in_init`` (the network sender)
     - the network input buffer and any partial context are discarded, except a context already entering the switch
     - ``net_in_credit`` stays low until both inits are low
   * - ``net_out_rx_init`` (the network receiver)
     - the context being sent on ``net_out_`` is dropped with its thread
     - nothing is sent until both inits are low and credits return
   * - memory alone
     - not supported while the tile runs
     - the memory holds ``mem_idle`` low until every read is answered

Scan
~~~~

Scan flops are ASAP7 SDFH cells, which have only QN, so chains invert. Each nodelet has eight chains and the top
four, balanced at each level so that the longest and the shortest chain differ by at most 2%. Chains are inserted
after synthesis and reordered after placement. At about 700 flops a nodelet chain (an estimate from 5,600 flops a
nodelet), one load takes 3.5 us at 200 MHz.

.. list-table:: Chains and phases
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Partition
     - Shift clock
     - Phase
   * - [7:0]
     - ``u_nodelet0``
     - ``scan_clk_even``
     - 0 ns
   * - [15:8]
     - ``u_nodelet1``
     - ``scan_clk_odd``
     - 2.5 ns
   * - [23:16]
     - ``u_nodelet2``
     - ``scan_clk_even``
     - 0 ns
   * - [31:24]
     - ``u_nodelet3``
     - ``scan_clk_odd``
     - 2.5 ns
   * - [35:32]
     - top
     - ``scan_clk_even``
     - 0 ns

No chain leaves its partition, so no chain crosses a stagger phase and no lockup latch is needed. A chain that did
cross would get a ``DLLx1`` lockup latch at the crossing, clocked by the launching clock, and the project's chain
check fails on a crossing without one. The stagger still meets at every boundary between neighbouring nodelets and
between an odd nodelet and the center, as functional paths timed between the two shift clocks.


Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - core clock
     - 1.111 ns at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
   * - tile ports
     - network 500 ps in and out; memory channels 450 ps; in func and capture, from the mean clock arrival
   * - nodelet ports
     - 300 ps between each port and its register, in each direction; the top keeps the rest of the tile's budget
   * - skew between partitions
     - 30 ps at each boundary and corner, kept by the tile's tree
   * - hold inside a nodelet
     - 6 ps above the hold uncertainty, because flat timing reads worse than the nodelet alone
   * - IR drop
     - 0.8% in the nodelet and 1.6% in the tile, at the peak workload and in shift at 50% flop toggle
   * - macro power
     - 1.5 mW for each register-file and queue macro, 2 mW for each cache macro
   * - cells
     - about 24,000 a nodelet and 10,000 in the top (estimates); the ceilings are 48,000 and 20,000
   * - SLVT cells
     - at most 32% of cells
   * - hold buffers
     - under 8% of cell area
   * - utilization
     - 53% at the start, in each nodelet
   * - context rate
     - ``cycles_per_context`` at most 5.0


Floorplan
---------

The outline follows from the first synthesis. A nodelet's area is its own cell and macro area divided by 53%, at an
aspect ratio of 1.5:1, and the center is given whatever width remains. With the estimates of the Derivations section
this gives nodelets of about 144 x 96 um, a center about 92 um wide and a strip of about 700 x 102 um (6.9:1).

.. code-block:: text

   north:               net_in_ | net_out_
   +----------+--+----------+--+----------+--+----------+--+----------+
   |u_nodelet0|  |u_nodelet1|  |  center  |  |u_nodelet2|  |u_nodelet3|
   |   R0     |8 |   R0     |8 |  92 um   |8 |   MY     |8 |   MY     |
   | 144 x 96 |um| 144 x 96 |um|          |um| 144 x 96 |um| 144 x 96 |
   +----------+--+----------+--+----------+--+----------+--+----------+
   south band, 4 um: clocks, reset, configuration, test
   south:  mem0_ + chains   mem1_ + chains   clocks, reset, test   mem2_ ...   mem3_ ...

The channels between partitions are 8 um (at most 10) and hold no cells, because ASAP7 rows narrower than 14 um
beside a macro get no tap cells. Below the nodelets a band of top rows 4 um high runs along the south edge. Over a
nodelet the top has only M7 for signals, and M7 is north-south only, so east-west top wiring cannot cross a
nodelet. The end
nodelets' links therefore pass through the next nodelet's ``link_relay``, and clock, reset, configuration and test
signals run east-west in the south band.

.. list-table:: Pins of the tile
   :header-rows: 1

   * - Edge
     - Pins
   * - south, under each nodelet
     - that nodelet's ``memN_`` channel and its eight scan chains
   * - south, center
     - ``clk``, ``scan_clk_even``, ``scan_clk_odd``, ``rst_n``, ``test_mode``, ``scan_en``, ``tile_id``, the top's
       four chains
   * - north, center
     - ``net_in_`` in the west half, ``net_out_`` in the east half

.. list-table:: Pins of the nodelet (placed R0)
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``mem_``, clocks, reset, test, scan, ``cfg_``, ``nodelet_id``
   * - inner (east), north half
     - the nodelet's own ``egress_`` and ``ingress_`` links
   * - inner (east), south half
     - ``relay_inner_`` toward the switch
   * - outer (west), north half
     - ``relay_outer_`` toward the neighbour, at the heights of the own links, so that the wires cross the channel
       straight

**Inside the nodelet.** The eight register-file macros form a row along the north edge as four face-to-face pairs.
In each pair the west macro is MY and the east one R0, so that both pin edges face the 14 um channel between them. A
14 um channel is wide enough for rows with tap cells, which hold the hold buffers needed at every SRAM input right
beside the pins. The queue macros form two more face-to-face pairs, one above the other, at the inner edge below the
east end of the row and next to the link pins. The cache macros sit at the south next to the memory pins, clear of
the outer-edge relay pins. The pipeline and the thread table are placed in the middle under the register file, the
packer and unpacker between the register file and the queues, and the relay flops near the inner edge. In the center
the overflow macros are placed with their pins toward the switch logic, and the network input buffer is placed below
the north pins.

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply
   * - nodelet
     - M1 to M6
     - M1 rails, supply pins as M6 straps (horizontal)
   * - tile
     - M1 to M7 (M7 north-south only)
     - M7 stripes down to the nodelets' M6 straps, M8 (horizontal) and M9 (vertical) mesh from the bumps

Power
-----

Bumps stand on a 50 um pitch over the whole strip, VDD and VSS alternating, which is 14 columns in 2 rows over
700 x 102 um. The M9 and M8 mesh spreads their current over the strip, and vertical M7 stripes carry it down to the
nodelets' horizontal M6 straps, since M8 and M6 run in the same direction. The bump locations are the
supply sources in the sign-off IR analysis.

The static IR limit is 3% per rail, taken at 1.25 times the peak functional power (every thread ready, contexts
moving at full rate). Drop scales with current, so this is 2.4% at the peak workload that sign-off simulates. The
drops of the two levels add, and the budget is split as 0.8% in the nodelet and 1.6% in the tile. The tile takes
the larger share because its mesh carries the whole strip's current from each bump across up to half a bump pitch,
while a nodelet carries only its own current from the M6 straps down to the rails. Shift at 50% flop toggle is
held to the same two shares on the same grid and reported on its own.

Estimated peak power at TT is about 150 mW, of which 91 mW is macros (see Derivations). That is about 2.1 W/mm2
over the strip and about 2.5 W/mm2 over a nodelet, so the top mesh needs wide M8 and M9 straps to stay within
1.6%.


Derivations
-----------

Figures marked as estimates rest on the first cell estimates or on the abstract and typical-only SRAM models, and
are replaced by measured figures as runs report them.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Per nodelet
     - Area per nodelet (um2)
   * - ``fakeregfile_64x64`` (register file 8, queues 4)
     - 8.36 x 28.0
     - 234.08
     - 12
     - 2,808.96
   * - ``fakeram_256x64`` (cache data)
     - 16.72 x 42.0
     - 702.24
     - 1
     - 702.24
   * - ``fakeram7_64x21`` (cache tags)
     - 5.51 x 11.2
     - 61.71
     - 1
     - 61.71
   * - total
     -
     -
     - 14
     - 3,572.91

The tile has 4 x 14 + 2 = 58 macros. The two ``fakeregfile_128x64`` (8.36 x 33.6 um) of the overflow queue add
561.8 um2. The SRAM depths follow from the flit size: a queue holds floor(64 / 5) = 12 contexts and the overflow
queue floor(128 / 5) = 25. One register-file copy holds 32 x 16 x 32 bits = 16 Kbit, exactly four 64 x 64 macros.

Outline
~~~~~~~

A nodelet holds 3,700 um2 of cells (estimate) and 3,573 um2 of macros, 7,273 um2 in all. At 53% that needs
13,723 um2, which at 1.5:1 is 143.5 x 95.7 um. Rounded to 144 x 96 um (13,824 um2) the start is 52.6%.

The top holds about 2,800 um2 (estimate, 562 um2 of it macros). In a center 92 um wide and 102 um high (9,384 um2)
it starts near 30%, which leaves room for the switch's converging buses.

.. list-table:: Strip
   :header-rows: 1

   * - Direction
     - Sum
     - um
   * - width
     - 4 nodelets x 144 + 4 channels x 8 + center 92
     - 700
   * - height
     - nodelet 96 + south band 4 + north margin 2
     - 102

The aspect ratio is 700 / 102 = 6.9:1, against about 7:1 in the requirements.

The register-file row is 4 x (2 x 8.36 + 14) = 123 um, which fits the 144 um edge with 21 um to spare at the outer
end. A row of all twelve 64 x 64 macros would be 12 x 8.36 = 100 um, leaving channels of about 5 um with no tapped
rows. The queue stack at the inner edge is 2 x 8.36 + 14 = 31 um wide and 2 x 28 = 56 um high, so the row and the
stack take 84 um of the 96 um height at that edge.

Credit loops and buffers
~~~~~~~~~~~~~~~~~~~~~~~~

A link runs at one flit a cycle only if the receiver's buffer covers every flit sent before the credit for the
first one can be used again. For an inner nodelet, counted from the egress queue read that spends a credit:

.. list-table:: Credit loop of an inner nodelet, in edges
   :header-rows: 1

   * - Event
     - Flit flows through
     - Flit is buffered
   * - egress queue read; the credit is taken from the counter
     - 1
     - 1
   * - egress register (nodelet output)
     - 2
     - 2
   * - flit into the switch output register
     - 3
     - 4 (into the buffer at 3)
   * - credit register in the switch
     - 3
     - 4
   * - credit input register in the nodelet
     - 4
     - 5
   * - credit counter
     - 5
     - 6
   * - first read that can use the returned credit
     - 6
     - 7
   * - flits sent before then, at one a cycle
     - 5
     - 6

The loop through a buffered flit is six flits, so the inner buffers are 6 flits, one more than the loop of a flit
that flows through. The relay adds one register on the flit and one on the credit, so the end nodelets' loop is 8
flits and their buffers are 8 flits.

The network input is given the loop of a relay-fed port, 8 flits, which allows one register stage in each direction
outside the tile. Because a context enters the switch only when all five flits are in, the places of a context's
first four flits are held until its fifth arrives. Five more places keep the link at full rate while a context is
being collected, so the buffer is 8 + 5 = 13 flits.

Context rate and port demand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link carries one 128-bit flit a cycle, and a context is five flits, so one context every five cycles is the full
rate of a link. Every unit on the path is built to that rate. The queues (two 64-bit macros per flit) and the
overflow queue read one flit and write one flit a cycle. The packer reads eight register words and the unpacker
writes eight register words in five cycles.

.. list-table:: Register-file ports over five cycles
   :header-rows: 1

   * - Use
     - Read ports
     - Write ports
   * - available (4 macros, two copies read, both copies written together)
     - 40
     - 20
   * - pipeline, one instruction a cycle
     - at most 10
     - at most 5, with load responses
   * - packer, one context
     - 8, two in each macro
     -
   * - unpacker, one context
     -
     - 8, two in each macro

Reads have room in total. The worst case for one macro is code whose two operands always fall in that macro (x10
and x11 read together hold macro 1 in both copies). The packer's two words there are then missing at the deadline,
and one issue hold frees both copies of every macro for a cycle. That covers all eight words, so the packer costs
at most one issue cycle a context. Writes average at most 8 + 5 = 13 of 20. Code that writes one macro in every
cycle (a0 and a1 back to back) asks 5 + 2 = 7 writes of its 5, and the pending-write hold then slows issue to what
the macro can take while the unpacker keeps its rate.

The pending-write rule can issue only when F >= W + 2, and W reaches 4 with writers in P, D, X and H, so the buffer
needs at least 6 entries. It has 8, which lets two entries wait for a port without holding issue.

Cache ports
~~~~~~~~~~~

The cache data and tag macros have one port each. H reads both in every issue cycle, at most five accesses in five
cycles. A context carries the instruction at its PC, so an arrival needs no cache access. A line fill writes four
data words and one tag, and each data word takes one issue hold, with the tag written beside the last word. A
line of eight instructions therefore costs four issue cycles, and demand never exceeds one access a cycle on either
macro.

Spill rate
~~~~~~~~~~

A spill moves a context in ten requests, so it runs at half the rate of a link. The spill is a relief path for a
nodelet that is full. It is not needed for throughput, and the ingress credit holds arrivals back while it runs.

IR drop split
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - limit at 1.25 times peak
     - 3% of 0.63 V = 18.9 mV
   * - limit at peak, 3% / 1.25
     - 2.4% = 15.1 mV
   * - nodelet share
     - 0.8% = 5.0 mV
   * - tile share
     - 1.6% = 10.1 mV
   * - macro power in a nodelet, 12 x 1.5 + 2 x 2.0
     - 22 mW
   * - macro power in the tile, 4 x 22 + 2 x 1.5
     - 91 mW
   * - peak power at TT (estimate)
     - about 150 mW, 2.1 W/mm2 over 0.0714 mm2
   * - one nodelet at TT (estimate)
     - about 35 mW, 2.5 W/mm2 over 13,824 um2
   * - current at 1.25 times peak, TT at 0.7 V (estimate)
     - about 270 mA, about 19 mA for each of 14 VDD bumps


Model checking
--------------

The switch and admission protocol and the pipeline's use of the thread table are model-checked in Murphi. The
models, their sizes, what each leaves out and the cases they found are in the Models chapter, and ``make model``
runs them.

``model/message.m`` models two tiles and a finite network at the message level. It checks that no thread is lost or
duplicated except by a network init, that every receiver sees contiguous flits in order with a head, that no queue
overruns, and that the tile cannot deadlock. Its options add polling threads, a disabled slot, the spill, eviction
and the network's init. ``model/pipeline.m`` follows the thread table, the pick loop, the register-file ports and
hazards, the pending-write buffer, the packer and the unpacker cycle by cycle, and checks that every read returns
the last value written by its own thread. Each counterexample becomes a bench run.


Verification plan
-----------------

The self-checking testbench drives the tile's ports with a memory model on each channel and a network model, and
checks every memory access and every context on ``net_out_`` against the reference model. Each run prints
``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Shows
   * - ``+test=basic``
     - ordinary RV32E execution, loads and stores at the home, thread end, and a thread launched with the fetch
       bit set
   * - ``+test=migrate``
     - migration between every pair of nodelets and to itself, contexts in and out through the network, each
       instruction executed once at its home
   * - ``+test=config``
     - hash, code base and thread enables changed while threads run, among them a ``CODE_BASE`` write during a line
       fill
   * - ``+test=overflow``
     - a full nodelet with the overflow queue full, spill and read-back, a disabled free slot, and polling threads
       released by eviction
   * - ``+test=regfile``
     - code that writes a0 and a1 back to back while contexts arrive and leave, so that writes collide and wait in
       the pending-write buffer, checked register by register
   * - ``+test=reset``
     - reset in mid-traffic with a cut packet on each link, stale memory responses during and after reset, the
       network's init alone on each link, and an access and a context at full rate in the first cycle after each
       reset ends
   * - ``+test=workload``
     - every slot ready and each nodelet sending and accepting one context every five cycles, with register-heavy
       code and a cold cache; prints ``FIGURE cycles_per_context``, the largest over nodelets and both directions
       of the mean interval between context heads in the measuring window, and gives the activity for power

The unit bench in ``tests/hop`` drives the switch path between the nodelets' egress and ingress queues and checks
that the first flit of an uncontended context arrives within 8 edges, end to end included.

.. list-table:: The project's own scripts
   :header-rows: 1

   * - Script
     - Shows
   * - scan shift simulation
     - every chain of both levels, through shift, capture and shift under the clock switching rule, shifts its
       pattern out intact (inverted for an odd flop count), and the capture loads the expected state
   * - four-state reset simulation (Icarus)
     - no control output of the tile is unknown after reset
   * - flat timing
     - setup and hold across the partition boundaries of the assembled tile, in every mode and at both corners
   * - floorplan and scan target check (``check_floorplan``)
     - utilization, keep-outs, channel widths and taps, pin sides, macro orientation, routing layers, chain count,
       balance and phases, and a lockup latch on any crossing between phases
   * - SLVT share
     - SLVT cells at most 32% of cells at each level
   * - hold-buffer area
     - hold buffers under 8% of cell area at each level
   * - skew and insertion delay
     - skew between partitions within 30 ps at each boundary and corner, with the insertion delay to each
       partition's clock pin
   * - shift-mode IR
     - static IR drop in shift at 50% flop toggle within 0.8% in the nodelet and 1.6% in the tile

Sign-off runs every level in func, capture and shift at the slow and the fast corner.
