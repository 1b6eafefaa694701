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

Each nodelet sends one context and accepts one context every five cycles, sustained, while enough of its threads
are ready. The workload run measures this as ``cycles_per_context``, which must not exceed 5.0. Threads that wait
for memory hold their slots, so the rate also depends on the memory's read latency. The latency up to which a
nodelet of 16 threads keeps the rate is derived in Memory latency and the context rate.


Nodelet
-------

A nodelet holds up to THREADS threads, one in each slot of its thread table. THREADS is an RTL parameter with the
range 16 to 32, and it is set to 16. It sizes the thread table, its pickers and the per-slot state in the register
file and the memory port. The SRAMs are sized for 32 threads whatever its value.

.. list-table:: Units of the nodelet
   :header-rows: 1

   * - Module
     - Function
   * - ``thread_table``
     - one row for each slot with status, PC, prefetched instruction, stale flag, thread ID and the destination of
       a move; the ready picker, the free-slot picker and the eviction counter
   * - ``pipeline``
     - the six-stage interleaved RV32E pipeline (with ``decoder`` and ``alu``), the address adder and the home
       check
   * - ``home_hash``
     - the configured hash of a data address to a 6-bit home nodelet number
   * - ``regfile``
     - two copies of four ``fakeregfile_64x64``, read and write arbitration for each macro, the pending-write
       buffer and the pending-write flags
   * - ``icache``
     - 2 KB direct-mapped instruction cache on ``fakeram_256x64`` (data) and ``fakeram7_64x21`` (tags), with the
       valid bits in flops, and its line fill with a four-word line buffer
   * - ``mem_port``
     - the request queue for loads and stores, the fixed-priority choice among spill, line fill and queue, the
       output skid buffer, the load table and the routing of tagged responses
   * - ``context_packer``
     - reads a moving thread's row and registers, writes five flits to the egress queue, frees the slot, and
       sends the egress queue's flits to the switch
   * - ``context_unpacker``
     - receives the ingress link, reads a whole context from the ingress queue or a spilled one from memory,
       takes a free enabled slot and writes its row and registers
   * - ``ingress_spill``
     - writes the ingress queue's head context to the spill area in the nodelet's own memory when it cannot be
       admitted, and reads spilled contexts back in order
   * - ``flit_queue``
     - 64 x 128-bit queue on two ``fakeregfile_64x64``, used once for ingress and once for egress, 12 contexts
       each
   * - ``link_relay``
     - one register stage in each direction that carries the outer neighbour's switch link across the nodelet
   * - ``nodelet_config``
     - the configuration registers, written over the ``cfg_`` bus

SRAMs, clock gates, the clock multiplexer and synchronizers are instantiated through wrapper modules. Flops are
reset synchronously, if at all, since the ASAP7 scan flops have no asynchronous reset pin. The nodelet registers
its ``rst_n`` once before use.

Thread count
~~~~~~~~~~~~

THREADS is 16, the value in the accepted range of 16 to 32 that comes nearest the planned 24,000 cells. The whole
nodelet was synthesized at both ends of the range (run record "Trial synthesis and the thread count"):

.. list-table:: Trial synthesis of the nodelet
   :header-rows: 1

   * - THREADS
     - Cells
     - Without buffers and ties
     - Flops
   * - 32
     - 38,211
     - 34,089
     - 7,307
   * - 16
     - 29,121
     - 26,253
     - 5,592

The thread table accounts for most of the difference. Each slot holds about 90 bits of row state, and every row
feeds the two THREADS-to-1 row multiplexers of decode and of the packer. With 16 slots, ``THREAD_ENABLE`` has bits
[15:0] and bit 4 of the slot field in a memory tag is always 0.

Thread states
~~~~~~~~~~~~~

As in "RISC-based moving threads multicore architecture", section "Instruction select", each slot of the thread
table has a row with its status, its PC and the instruction at that PC, loaded ahead so that issue needs no
fetch. Each row also holds a stale flag for the instruction, the thread ID and the destination nodelet of a move.
The table is built from flops. The destination register, size, sign and low address bits of a thread's outstanding
load are kept for each slot in ``mem_port``, and the pending-write flags in ``regfile``.

The reference lists seven states. Six are used here. The thread table encodes wait as two states, wait for data
and wait for a line fill, so that the end of a fill wakes only the threads that wait for it.

.. list-table:: Thread states
   :header-rows: 1

   * - State
     - Meaning
     - Entered when
     - Left when
   * - free
     - the slot holds no thread
     - reset; the packer has written the last flit of the thread's context; an instruction that ends the thread
       reaches F
     - the unpacker takes the slot for an arriving or a spilled context (to recv)
   * - recv
     - the row and registers are being written from an arriving or a spilled context
     - the slot is taken
     - the last register word is written (to ready)
   * - ready
     - the thread may be picked
     - an arrival completes; an instruction reaches F without waiting; the load data is written; the line-fill
       engine goes idle
     - picked (to exec)
   * - exec
     - one pass of the thread (an instruction, a fetch pass or an eviction pass) is in the pipeline
     - picked in P
     - the pass reaches F (to ready, wait, move or free)
   * - wait
     - a load response or a line fill is outstanding
     - a local load reaches F; the next instruction misses in the cache
     - the load data is written, or the line-fill engine goes idle (to ready)
   * - move
     - the thread's context is to be sent
     - a load or store whose home is another nodelet, or an eviction pass, reaches F
     - the packer has written the context's last flit to the egress queue (to free)

A thread whose pending-write flag is set is not picked, packed or freed. A thread whose instruction is stale is
picked like any other, and its pass through the pipeline fetches the instruction instead of executing one (a fetch
pass).

The reference's sync state holds a thread at a barrier until the synchronization wave passes ("RISC-based moving
threads multicore architecture", sections "Multicore System" and "Thread management"), and its threads are created
and joined by fork and join instructions. Plain RV32E has neither kind of instruction and this design implements no
synchronization wave, so no thread can ever enter sync and the state is not encoded. Threads coordinate through
loads and stores to a common word, which all execute at that word's home in issue order. A thread is created by a
context arriving from the network, usually with the fetch bit set (flit 0 bit 120). It ends at ECALL, EBREAK or an
illegal instruction. FENCE.I and every CSR instruction are illegal.

Pipeline
~~~~~~~~

The pipeline issues one instruction a cycle and never two in a row from the same thread. It has six stages, and a
thread's status is exec from P to F, so a thread has at most one instruction in flight and its next instruction
issues six or more cycles after the last.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Work
   * - P
     - ready picker; the picked row goes from ready to exec at the end of this cycle
   * - D
     - the row's PC and instruction are read; decode and immediate; rs1's word is addressed in copy A and rs2's
       word in copy B of the register file
   * - X
     - register read data from the macros, macro and half select, registered
   * - E
     - ALU; branch compare; data address rs1 + imm; next PC
   * - H
     - home check; ALU write-back; instruction-cache read at the next PC (at the PC for a fetch pass); a local
       load or store is registered for the request queue
   * - F
     - tag compare; a local load or store enters the request queue; the row is written with PC, instruction, stale
       flag and status

The register-file read has a stage of its own. The macro's clock-to-output of 0.22 ns, the eight-to-one select of
macro and half, the ALU and the branch compare add up to about 20 gate levels, which one 1.111 ns cycle cannot hold
at SS. X therefore only selects and registers the read data, and E computes.

The stages follow the reference's select, decode and execute stages ("RISC-based moving threads multicore
architecture", sections "Instruction select" to "Calculate address and access data memory") with two changes. The
address adder sits in E beside the ALU, so the home is known in H and no third read port is needed for a predecode
read. A fetch miss does not re-issue a placeholder with the PC set back, but puts the thread in wait for the line
fill.

.. list-table:: Outcome of a pass at F
   :header-rows: 1

   * - Pass
     - Row written at F
   * - ALU, LUI, AUIPC, JAL, JALR, branch, FENCE (no operation)
     - ready at the next PC
   * - local store
     - ready at the next PC; the store waits in the request queue
   * - local load
     - wait at the next PC until its data is written
   * - load or store whose home is another nodelet
     - move, keeping the PC and the instruction of the load or store
   * - eviction pass
     - move to the thread's own nodelet, keeping its PC, instruction and stale flag
   * - ECALL, EBREAK, FENCE.I, CSR instruction, any other illegal instruction (a register number above 15
       among them)
     - free
   * - fetch pass
     - ready with the fetched instruction, or wait on a miss

Whenever the row is written with a next PC, the instruction read from the cache in H goes with it. On a miss the
instruction is marked stale and the thread fetches again once the line fill has ended.

**Pick loop.** The ready picker chooses one of the slots that are ready and have no pending write, with rotating
priority starting after the slot picked last, so a ready thread is passed over at most 15 times. The status of the
picked row becomes exec on the same clock edge, and the next cycle's pick already sees it. This one-cycle loop
(status flops, request vector, rotating priority, one-hot write enable) is the critical path of the thread table
and is kept inside it. Every hold condition is computed from registers alone, so none depends on the pick made in
the same cycle and no input pin reaches the loop.

**Issue holds.** In a cycle with a hold the picker picks nothing and a bubble enters the pipeline. The holds are:

- the pending-write rule of the register file;
- the request-queue rule: the queue's free entries must be at least the number of passes in D, X, E and H,
  plus one for a request being pushed from F, plus one for the pass picked now;
- a staging word of the packer that is due within three flit writes and has not been read;
- a line-fill word waiting to be written while D, X and E all hold a pass.

Because of the request-queue rule, a local load or store always finds a place in the queue and is never replayed.

**Early address check.** The data address rs1 + imm is formed in E and hashed in H, before the access can reach the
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

Each copy holds the sixteen 32-bit registers of every slot in four ``fakeregfile_64x64`` macros. A register's
number selects its place as follows.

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
     - 0 to 63 (0 to 31 with 16 slots)
   * - half (32-bit write mask)
     - register bit 0
     - low or high

A context's sixteen registers are therefore eight words, two in each macro, and each 64-bit word is one half of a
flit (flit 1 holds the words of x0 to x3, from macros 0 and 1). A word belongs to one slot. Every write goes to both
copies. x0 is written as zero when a context arrives, and no instruction writes it, so it reads as zero. A load to
x0 wakes its thread and writes nothing.

**Read ports.** Ports are arbitrated for each macro, not for each copy. In D an instruction reads rs1's macro in
copy A and rs2's macro in copy B. At least six of the eight read ports are therefore free in every cycle, and at
least three of the four macros have a free port. The packer reads a context's words through the free ports of
either copy.

**Write ports.** Each macro has one write port in each copy, used together. Priority in each cycle, per macro:

#. the unpacker, on its fixed schedule, for arriving contexts and for words read back from the spill area;
#. the pending-write buffer, one entry a cycle;
#. the write-back from H;
#. a load write.

A write from H or a load write that finds its macro's port taken goes to the pending-write buffer and sets its
slot's pending-write flag. Both can go to the buffer in the same cycle. A thread has at most one entry, because it
has at most one instruction or load outstanding and is not picked while its flag is set. The unpacker never writes
to the buffer. The entry to drain is chosen a cycle ahead, lowest entry first, among the entries whose macro the
unpacker does not use in the next cycle. The flag clears on the edge on which the entry is written into the macros.

**Pending-write buffer.** The buffer has 10 entries of slot, register number and 32-bit value. At the start of each
cycle let F be its free entries, W the instructions in D, X, E and H that can still write a register (every
instruction in D counts, since it is not yet decoded), and R the responses that can still need an entry: one each
for the registered ``mem_rsp_ready``, a valid response register and a valid load-write stage. The picker issues in
a cycle, and ``mem_rsp_ready`` is asserted in the next cycle, only if

   F >= W + R + 2

The two added entries cover the instruction picked now and a response taken at the next edge. Issue and
``mem_rsp_ready`` follow the same test, which reads only registers, so the ``mem_rsp_valid`` pin stays out of the
pick loop.

The rule keeps F >= W + R at the start of every cycle. A write that takes an entry is one of those counted in W or
R and leaves the count as it does, and a new writer joins W or R only after a cycle in which the test passed with
two entries to spare. Every write that is refused a port therefore finds a free entry, and the buffer never
overflows. The sizing of the buffer is derived under Derivations.

**No bypass.** A macro read returns the old data when the same word is written on the read edge, and the
register file has no bypass for that case. None is needed, because no write can land on the edge of a read of the
same word by the pipeline or the packer:

- A word belongs to one slot, and the pipeline reads it only for that slot's own instructions.
- A write-back lands on the edge that ends H. The thread reaches F one edge later and cannot be picked before the
  cycle after F, so its next read is three edges after the write.
- A load write or a drain of the pending-write buffer sets the thread ready, or clears its pending-write flag, on
  the edge on which the write lands. The next pick is in the cycle after that edge, so the next read is two edges
  after the write.
- The unpacker writes only into a slot in recv, arriving and spilled contexts alike, and the slot is not picked
  until its last word has landed.
- The packer reads only a thread in move, whose last pass changed no register, and never one with a pending write.

Instruction cache
~~~~~~~~~~~~~~~~~

The cache holds 64 lines of 32 bytes, direct-mapped. The line index is PC[10:5] and the tag PC[31:11]. The data
macro word is {index, PC[4:3]} and PC[2] selects the instruction within it. The 64 valid bits are flops.

H presents the read address to both macros for every pass that goes on (not for a pass that ends the thread or an
eviction pass), and F compares the tag. A miss puts the thread in wait and starts a line fill if none is in flight.
A thread that misses while a fill is in flight waits too. When the fill engine goes idle, every thread waiting for
a fill goes to ready with its instruction stale and fetches again, so a thread whose line was not the one filled
misses again and starts the next fill.

A line fill is four reads of 8 bytes at ``CODE_BASE`` + PC with bits [4:0] replaced by 0, 8, 16 and 24. One fill is
in flight at a time. The responses may return in any order and are held in a four-word line buffer. Each word is
written into the data macro, with the tag into the tag macro, in a cycle in which H reads nothing, because the
cache macros have one port each. While a word waits and D, X and E all hold a pass, the picker holds issue
to make such a cycle. The line's valid bit is set with its last word.

A ``CODE_BASE`` write clears every valid bit, and marks stale the instruction of every row and of every pass in D
to F. A fill in flight is cancelled by a generation bit that it carries in its tags and that the write flips. Its
remaining requests are still sent, its responses are counted and dropped, and the fill engine goes idle after the
last one. A context that has already left its slot is not changed.

Memory channel
~~~~~~~~~~~~~~

``mem_port`` takes requests from three sources at fixed priority:

#. the spill, with read-back reads ahead of spill writes;
#. the line fill;
#. the request queue of loads and stores.

The request queue has 8 entries and is written at F in pipeline order. The request-queue rule of the picker keeps
a place for every instruction from D to F. Since the queue keeps pipeline order and the memory performs a channel's
requests in the order in which it takes them, loads and stores to one address are performed in issue order. Line
fills and spill traffic address the code image and the spill area, which software keeps apart from data, so their
order against loads and stores is free.

**Request path.** Every ``mem_req_*`` output is driven from a register. A request taken from a source goes into the
output register, or into a skid register when the output register still holds a request that has not been taken,
so the two registers form a two-entry skid buffer. Once ``mem_req_valid`` is asserted, it and the request fields
hold until the memory takes the request. A new request is taken from a source whenever the skid register is empty,
so one request leaves each cycle while ``mem_req_ready`` is high, and a request leaves its source up to two cycles
before the memory takes it. ``mem_req_ready`` drives only the load enables of the output and skid registers. It is
the one nodelet input, apart from ``cfg_*`` and ``nodelet_id``, that is used before a register, and its path to
those registers is timed within the nodelet's memory-channel budget.

**Tags.** Bits [7:6] of a tag name the kind of read:

.. list-table:: Read tags
   :header-rows: 1

   * - Read
     - [7:6]
     - [5:0]
   * - load
     - 00
     - 0, slot [4:0]
   * - line fill
     - 01
     - generation, 000, word [1:0]
   * - spill read-back
     - 10
     - 00, word [3:0]

Writes get no response. A store carries the load format with its slot, and a spill write carries 0.

**Response path.** ``mem_rsp_ready`` is a register. A response is taken in a cycle in which ``mem_rsp_valid`` and
``mem_rsp_ready`` are both high, and is registered and routed by its tag:

- a load response is aligned and sign- or zero-extended from the 64-bit word, using the slot's entry in the load
  table, and registered again in the load-write stage, from which it is written to the register file or the
  pending-write buffer while its thread goes to ready;
- a fill response goes to the line buffer;
- a spill read response goes to the unpacker's write stage.

A load's data therefore lands two edges after the response is taken.

While the nodelet is in reset, ``mem_req_valid`` and ``mem_rsp_ready`` are low. After reset ``mem_port`` sends no
request until it has seen ``mem_idle`` high, and until then it holds ``mem_rsp_ready`` high and drops every response,
so a response to a request from before the reset is never taken for a new one. From then on ``mem_rsp_ready``
follows the pending-write rule.

Context packer and unpacker
~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Packer.** The packer takes threads in move, lowest slot first, and skips a thread with a pending write. It builds
flit 0 from the row (type, destination, source ``nodelet_id``, thread ID, PC, instruction, and the fetch bit from the
stale flag) and reads the eight register words into a staging register while the previous context's flits are
still being written. It writes a flit to the egress queue in each cycle in which the flit's words are staged and
the queue has a free place. The slot becomes free on the edge on which the last flit is written.

A staging word is refilled with the next context's word as soon as the flit that carried it has been written. The
packer reads through the ports that the pipeline leaves free. When a word that is due within three flit writes has
still not been read, the picker holds issue, and the bubble reaches D a cycle later and leaves both ports of every
macro to the packer. A context therefore leaves in five cycles while the egress queue has room.

One case takes six. A context selected while the packer has no context staged is promoted in its first cycle,
and the words of flit 1 are due in that same cycle, one cycle before any hold can take effect. If the
instruction in D then reads both copies of the macro that holds them, flit 1 is written a cycle late and the
context leaves in six cycles. This happens only when no thread was waiting in move as the previous context
reached its last flits. While threads wait in move, each context is staged during its predecessor's flits, so
the sustained rate of one context every five cycles holds.

**Egress.** A flit is read from the egress queue whenever the queue is not empty and a credit for the switch's input
buffer is left, and goes out through the egress register. The credit counter starts at that buffer's depth, 8 for
``u_nodelet0`` and ``u_nodelet3`` (behind a relay) and 6 for the others, which the nodelet derives from
``nodelet_id``, and each returned credit is registered on entry. The head bit is set on every fifth flit, counted
from reset. The flits of one context may leave with gaps while credits are short.

**Ingress.** Flits on the ``ingress_`` link are registered on entry. From reset until a flit with its head bit set,
and for every packet other than a context (configuration packets included), flits are dropped. The rest are written
into the ingress queue. One credit is returned for each flit read from the queue, by the unpacker or the spill, and
for each flit dropped, at most one a cycle.

**Unpacker.** The unpacker starts on a context when at least five flits are in the ingress queue and a slot is both
free and enabled, unless a spilled context is waiting or a spill is in progress. It takes the lowest-numbered such
slot (free-slot picker) and sets it to recv. It reads one flit a cycle and writes each flit one cycle after its
read. Flit 0 goes to the row, with the stale flag set from the fetch bit, and each of flits 1 to 4 to two register
words in one pair of macros, x0 as zero. The slot goes to ready on the edge on which flit 4's words land, six edges
after the slot was taken.

**Fetch bit.** Flit 0 bit 120 lets a context travel without a valid instruction. A thread is launched with it set,
since the sender does not know the instruction, and the packer sets it for a thread whose instruction is stale
(after a ``CODE_BASE`` write, or evicted before its fetch pass). The receiving nodelet marks the instruction stale,
so the thread fetches before it issues.

Ingress spill and eviction
~~~~~~~~~~~~~~~~~~~~~~~~~~

**Admission order.** A slot that is free and enabled goes to the oldest waiting context: a spilled context first,
then the ingress queue's head. No context is taken from the ingress queue while a spilled context waits to be read
back or a spill is in progress.

**Spill.** The head context is spilled when the ingress queue holds at least 60 flits (12 contexts), no slot was
both free and enabled in the previous cycle, and fewer than ``SPILL_PLACES`` places are in use. The slot test is the
free-slot picker's, registered, so a slot that is free but disabled in ``THREAD_ENABLE`` does not prevent a spill.
If it did, the unpacker could not use that slot, the queue would never drain, and the deadlock that the spill
exists to break would return. The spill area is a ring of ``SPILL_PLACES`` places of 128 bytes at ``SPILL_BASE``.
Words 2f and 2f + 1 of a place hold bits [63:0] and [127:64] of flit f. The spill reads each flit from the ingress
queue before its two writes and returns an ingress credit for each flit read. A place may be read back once all ten
of its writes have reached the output stage of ``mem_port``, since the channel performs them before any later read.

**Read-back.** When a place is readable and a slot is free and enabled, the unpacker reserves the slot (recv) and the
ten reads of the oldest place are issued in order. The responses may return in any order. Each goes to the
unpacker's write stage by its word number: word 0 to the row's PC and instruction, word 1 to its thread ID and stale
flag, and words 2 to 9 to the register words, with x0 written as zero. These writes have the unpacker's priority on
the write ports and never enter the pending-write buffer. The slot goes to ready when the tenth response has been
written. The place is released when its tenth read reaches the output stage, since the channel performs any later
write to that place after those reads. The next read-back starts only after the tenth response of the previous
one has been written. With ``SPILL_PLACES`` = 0 the spill is off. A write of ``SPILL_BASE`` or ``SPILL_PLACES``
while any place is in use gives undefined results.

**Eviction.** Threads that keep all slots busy can hold out an arrival for ever. For example, 16 threads polling a
flag homed at one nodelet occupy every slot there, while the thread that would store the flag waits in the ingress
queue. A counter therefore counts the cycles in which a context waits for admission (at least five flits in the
ingress queue, or a spilled context ready to be read back) and no slot was free and enabled. It clears whenever
either condition lapses. On the 1024th such cycle an eviction is requested, whatever issues in that cycle. The next
thread that the ready picker issues becomes the eviction. It passes through the pipeline as a no-op and at F goes to
move with its own ``nodelet_id`` as destination, keeping its PC, its instruction and its stale flag, which becomes
the fetch bit. No separate hold is needed. The evicted context travels through the egress queue and the switch back
into its own ingress queue, behind the contexts already waiting, and the slot it frees takes the oldest waiting
context. The counter stays clear while a request is pending, so evictions are at least 1024 cycles apart.

Configuration
~~~~~~~~~~~~~

``nodelet_config`` holds the registers of the Interface chapter and takes one write a cycle from the ``cfg_`` bus,
on the edge that ends the cycle in which ``cfg_valid`` is high. A write takes effect for every instruction picked
after the register is written. ``THREAD_ENABLE`` bits above THREADS - 1 are ignored. Clearing a bit keeps out new
arrivals and does not stop a thread already in the slot.


Tile top
--------

.. list-table:: Units of the top
   :header-rows: 1

   * - Module
     - Function
   * - ``context_switch``
     - five inputs (four nodelets, network) with their input buffers (``input_buffer``); six targets (four
       nodelets, ``net_out_``, overflow queue), each with a ``round_robin_arbiter``; route and arbitration at the
       front of each buffer; one output register; credits; link init
   * - ``overflow_queue``
     - 25 contexts on two ``fakeregfile_128x64`` (125 of 128 flit words), with a separate order for each
       destination nodelet
   * - ``config_decoder``
     - takes configuration flits from the network input buffer and writes them over the ``cfg_`` bus

Most of the top's cells are in the switch's input buffers, whose size is derived in Cell counts.

Context switch
~~~~~~~~~~~~~~

**Input buffers.** Each input buffer covers its credit loop (see Derivations). A place holds a flit and its head bit,
129 bits, and each place has a clock gate of its own that opens only when a flit is written into it. A flit that
reaches an empty nodelet buffer is presented at the buffer's front in its arrival cycle and passes on without
taking a place if it is taken at once.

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

**Routing.** A packet is routed by its first flit when that flit reaches the front of its buffer. A context whose
tile number differs from ``tile_id`` goes to ``net_out_``, from any input, so a network context for another tile
goes back out. A context for a nodelet of this tile goes to that nodelet if its ingress credit is at least five and
the overflow queue holds no context for it, otherwise to the overflow queue if that has a free place, and otherwise
waits at the front of its buffer. The switch does not check head bits inside a context. A granted output takes the
next four flits of its input as the rest of the context.

At a nodelet input every packet other than a context is dropped, configuration packets included. At the network
input a configuration flit is handed to ``config_decoder`` when it reaches the front of the buffer. It does not wait
for five flits, but it does wait behind everything ahead of it in the buffer. Any other flit that starts no context
is dropped. Every dropped flit returns a credit.

**Arbitration.** Each target has a round-robin arbiter over the five inputs, so a waiting input is passed over at
most four times. The overflow queue's oldest context for a nodelet is sent ahead of any new arrival for that
nodelet. A granted output carries the five flits of its context before it is granted again. A nodelet output takes
five credits at its grant, so it never waits for a credit in the middle of a context. ``net_out_`` sends each flit
only while it has a credit, so a context may leave the tile with gaps.

**Credits and reset.** Every credit counter inside the tile is loaded at reset with its receiver's depth (the
Interface chapter lists them), and the top and the nodelets leave reset on the same edge. No credit can therefore
be sent into logic that is still in reset, and none is owed after reset. The credits toward the network start at
zero and come back from the network receiver after both inits of ``net_out_`` have ended. That counter has 6 bits,
so the network receiver's buffer may hold at most 63 flits.

**Link init.** One register drives both ``net_in_rx_init`` and ``net_out_init``. It is high during reset and
until the eighth rising edge of ``clk`` after ``rst_n`` rises, three cycles after the tile's reset ends.
``net_in_init``, ``net_out_rx_init`` and ``net_out_credit`` are registered on entry. The registered inits act one
cycle late, so the raw ``net_in_init`` also stops a credit and the raw ``net_out_rx_init`` also stops
a flit in the cycle in which they rise. The first ``net_in_credit`` follows one cycle after the tile's own init
falls, or two cycles after ``net_in_init`` falls, whichever is later.

**Network reset.** When ``net_in_init`` rises, a network context that has started to leave the buffer is finished,
and the rest of the buffer is discarded, so a cut context never reaches a nodelet. The credits owed to the sender
are set to 13 less the flits kept. When ``net_out_rx_init`` rises during a context on ``net_out_``, the rest of that
context is drained from its input buffer and dropped, and the context is lost with its thread. Contexts that wait
for ``net_out_`` stay in their input buffers until both inits have ended and credits return. A context granted to
``net_out_`` in the cycle in which ``net_out_rx_init`` rises has sent nothing, so it is not cut: its flit 0 is held
in the output register (a clock-gated data register) and sent with its head once both inits are low and a credit
is there, followed by the other four flits one idle cycle later. This keeps the raw init pin out of the grant logic.

Overflow queue
~~~~~~~~~~~~~~

A context takes the lowest-numbered free place of five flit words. The queue keeps a list of places for each
destination nodelet, in flops, so one full nodelet blocks no other. It writes one flit and reads one flit a cycle.
The reader serves the four destinations round robin, one context at a time. It sends a context for a nodelet only
while that nodelet has five ingress credits and its output is free, or is finishing a context from the overflow
queue, so a drain that follows a context sent directly waits one idle cycle. The queue holds contexts for local
nodelets only.

A context for a nodelet goes to the overflow queue whenever the queue already holds one for it. Traffic for a
nodelet that has once overflowed therefore stays on the overflow path until that nodelet's list is empty, and the
reader's rate of one context every five cycles is shared among the nodelets in that state. With two of them, a
bench run has measured 9.82 cycles a context, while the workload run measures 5.00. This is a known weakness of the
switch and is to be watched in chip-level traffic.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

A configuration flit whose tile number is ``tile_id`` is decoded when it reaches the front of the network input
buffer. The decoder drives ``cfg_valid`` to the addressed nodelet, or to all four when the all bit is set, on the
next edge, and the nodelet's register is written on the edge after. With the buffer empty, ``cfg_valid`` is high
two cycles after the flit arrives. A configuration flit for another tile is dropped.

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

A chip that cannot bound T for a nodelet uses its total thread count. For example, 2,048 threads and 16 enabled
slots need 2,022 places, 2,022 x 128 bytes (about 259 kB) of the nodelet's memory. The integration notes carry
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

Each level's tree is built from the output of its ``clock_mux`` with large buffers (``BUFx4`` to ``BUFx12``) and
estimated on M5. The memories are held off the tree while it is built, because the tree builder would give them a
tree of their own. Each memory clock pin then gets a ``BUFx12`` of its own at the pin, fed from the input net of a
leaf buffer near it (one that drives registers itself, not only clock gates), so that the memory is clocked close
to the registers around it. Of the eight nearest leaf inputs with room, the one whose input arrives closest to the median
leaf input is taken, counting 0.2 ps a micron of distance: the nearest one can hang high in the tree, and a
register-file macro fed so in the first pass was clocked 100 ps before the register that writes it. At the tile, the nodelets'
clock pins and the top's registers are brought together by chains of buffers: each nodelet pin is compared by its
arrival plus the insertion delay that the nodelet's view gives with the mean arrival at the top's registers, and a
chain goes ahead of every nodelet pin that is early, or ahead of the top's ``clock_mux`` when the nodelets are late.

``clock_mux`` is a plain AND-OR of gates, not a glitch-free multiplexer. ``test_mode`` and ``scan_en`` therefore
change only while ``clk``, ``scan_clk_even`` and ``scan_clk_odd`` are all held low, at least 20 ns before and after
the change, and capture gives a counted number of ``clk`` pulses. A glitch-free multiplexer would need
synchronizers on both clocks at every root. With all clocks stopped for the change, two plain gates serve. The
project's scan simulation runs shift, capture and shift under this rule.

The flow's constraints leave ``test_mode`` and ``scan_en`` free, so that shift paths behind clock gates are timed
and get hold repair. Only the sign-off mode files set them by case analysis. Because the test controls change only
under the clock switching rule, neither level's flow times their setup; the nodelet's budgets still give them
250 ps outside (the tile's 111 ps and the south band's wire), which bounds their hold. In shift the offset of the two shift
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
     - no port accepts a transfer; ``net_in_rx_init`` and ``net_out_init`` are high during reset and until the
       eighth rising edge of ``clk`` after ``rst_n`` rises; stale memory responses are taken and dropped until
       ``mem_idle`` is seen
   * - ``net_in_init`` (the network sender)
     - the rest of the network input buffer is discarded, except a context that has started to leave it; the
       credits owed are set to 13 less the flits kept
     - ``net_in_credit`` stays low while either init is high, and the first credit comes two cycles after
       ``net_in_init`` falls
   * - ``net_out_rx_init`` (the network receiver)
     - the rest of the context being sent on ``net_out_`` is drained and dropped with its thread; contexts waiting
       for ``net_out_`` stay in their input buffers
     - nothing is sent until both inits are low and credits return
   * - memory alone
     - not supported while the tile runs
     - the memory holds ``mem_idle`` low until every read is answered

Scan
~~~~

Scan flops are ASAP7 SDFH cells, which have only QN, so chains invert. Each nodelet has eight chains and the top
four, balanced at each level so that the longest and the shortest chain differ by at most 2%. Every flop is swapped
for its SDFH twin of the same drive and threshold at the end of the floorplan stage, with ``SE`` on ``scan_en``.
After global placement the flops are cut into as many columns of equal count as there are chains, and each column
is walked north along its west half and back south along its east half, so that both ends of a chain lie near the
south pins. The two flops of the reset synchronizer stay out of the chains. A nodelet chain holds 713 or 714
flops and a top chain 1,660, so one load takes 3.6 us in a nodelet and 8.3 us at the top at 200 MHz.

The flow writes the chain definitions beside each level's views: every chain's ports, shift clock, length and its
flops in shift order from ``scan_in`` to ``scan_out``.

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
     - network 500 ps in and out; memory channels 450 ps; in func and capture, from the mean clock arrival;
       in shift, half the shift period on the partition's shift clock, except the odd nodelets' memory inputs,
       which have a quarter period from the falling edge of ``scan_clk_odd``, since no tile register runs on it
   * - nodelet ports
     - inside the nodelet, between each port and its register: 431 ps on the memory channel (a cycle less the
       tile's 450 ps, 200 ps of top wiring and the uncertainty), 400 ps on link and control inputs, 300 ps on
       link outputs (each leaves a register through its port buffer, and the switch's ingress logic behind
       them needs the rest), half the shift period on scan ports; the rest of the period lies outside
   * - tile scan ports
     - half the shift period, on the chain's own shift clock; the inputs of the chains on ``scan_clk_even`` and
       every scan output count from the mean clock arrival, the inputs of the chains on ``scan_clk_odd`` from
       that clock's falling edge, since no tile register runs on it
   * - skew between partitions
     - 30 ps at each boundary and corner, kept by the tile's tree
   * - hold inside a nodelet
     - 6 ps above the hold uncertainty, because flat timing reads worse than the nodelet alone
   * - IR drop
     - 0.8% in the nodelet and 1.6% in the tile, at the peak workload and in shift at 50% flop toggle
   * - macro power
     - 1.5 mW for each register-file and queue macro, 2 mW for each cache macro
   * - cells
     - as planned in Cell counts, with the bound that sign-off's size check applies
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

The outline follows from synthesis. The flow sizes each nodelet from its own synthesized cell and macro area at 53%
and an aspect ratio of 1.5:1. The center is 90.72 um wide, set from the top's first synthesis so that the top's own
cells fill the center and the south band to about 30%. With the estimates of the Derivations section the nodelets
are about 144 x 96 um and the strip about 699 x 102 um (6.9:1).

.. code-block:: text

   north:               net_in_ | net_out_
   +----------+--+----------+--+----------+--+----------+--+----------+
   |u_nodelet0|  |u_nodelet1|  |  center  |  |u_nodelet2|  |u_nodelet3|
   |   R0     |8 |   R0     |8 | 90.72 um |8 |   MY     |8 |   MY     |
   | 144 x 96 |um| 144 x 96 |um|          |um| 144 x 96 |um| 144 x 96 |
   +----------+--+----------+--+----------+--+----------+--+----------+
   south band, 4 um: clocks, reset, configuration, test
   south:  mem0_ + chains   mem1_ + chains   clocks, reset, test   mem2_ ...   mem3_ ...

The channels between partitions are 8 um (at most 10) and hold no cells, because ASAP7 rows narrower than 14 um
beside a macro get no tap cells. Below the nodelets a band of top rows 4 um high runs along the south edge. Over a
nodelet the top has only M7 for signals, and M7 is north-south only, so east-west top wiring cannot cross a
nodelet. The end nodelets' links therefore pass through the next nodelet's ``link_relay``, and clock, reset,
configuration and test signals run east-west in the south band.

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

A nodelet's grid is M1 and M2 rails, M5 straps every 2.7 um and M6 straps every 5.4 um, which are its supply
pins. Over each memory, M5 straps stand every 1.08 um and meet the memory's M4 supply bars and the M6 straps: a
register-file macro is 8.4 um wide, so at the core's pitch only one or two straps would cross its bars.

Bumps stand on a 50 um pitch over the whole strip, VDD and VSS alternating, which is 14 columns in 2 rows over
about 700 x 102 um. The M9 and M8 mesh spreads their current over the strip, and vertical M7 stripes carry it down
to the nodelets' horizontal M6 straps, since M8 and M6 run in the same direction. The bump locations are the supply
sources in the sign-off IR analysis.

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

Figures marked as estimates rest on the plan's cell estimates, on a cycle count, or on the abstract and
typical-only SRAM models, and are replaced by measured figures as runs report them.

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
queue floor(128 / 5) = 25. The register file is sized for 32 threads, the most that THREADS allows: one copy then
holds 32 x 16 x 32 bits = 16 Kbit, exactly four 64 x 64 macros. With THREADS = 16 words 0 to 31 of each macro are
used.

Outline
~~~~~~~

A nodelet holds about 3,700 um2 of cells (estimate) and 3,573 um2 of macros, 7,273 um2 in all. At 53% that needs
13,723 um2, which at 1.5:1 is 143.5 x 95.7 um. Rounded to 144 x 96 um (13,824 um2) the start is 52.6%. The flow
repeats this calculation on the synthesized netlist.

The top's first synthesis gave about 3,130 um2 of cells, beside 562 um2 of overflow macros. The center width of
90.72 um is chosen so that the top's own utilization, over the center and the south band, starts near 30%, which
leaves room for the switch's converging buses. The flow stops if it leaves the range of 25% to 35%.

.. list-table:: Strip (estimate)
   :header-rows: 1

   * - Direction
     - Sum
     - um
   * - width
     - 4 nodelets x 144 + 4 channels x 8 + center 90.72
     - 699
   * - height
     - nodelet 96 + south band 4 + north margin 2
     - 102

The aspect ratio is 699 / 102 = 6.9:1, against about 7:1 in the requirements.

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

Cell counts
~~~~~~~~~~~

The first estimate, about 24,000 cells for a nodelet, 10,000 for the top and 106,000 for the tile, was low. At the
planned 32 threads the nodelet synthesized to 38,211 cells (run record "Trial synthesis and the thread count"), and
THREADS was set to 16, the floor of the accepted range. At 16 threads the nodelet is still a quarter over the
estimate. Its largest unit is the thread table, whose rows are each read through two THREADS-to-1 multiplexers,
and synthesis builds every 32-bit adder as a parallel-prefix tree, because a ripple carry does not meet the 1.111 ns
clock at the slow corner. The top's estimate left out the cost of the switch's input buffers, whose depths the
credit loops set (Credit loops and buffers). Their 41 places of 129 bits are 5,289 flops, and with their read
multiplexers and clock gates they take about 10,800 cells, more than the whole estimate. Nothing was added or cut
to bring either level nearer the estimate, so the plan below replaces it.

.. list-table:: Cells by level
   :header-rows: 1

   * - Level
     - First estimate
     - Plan
     - r14, synthesized
     - r14, final database
   * - nodelet
     - 24,000
     - 29,900
     - 29,896
     - 35,050
   * - top
     - 10,000
     - 18,600
     - 18,569
     - 27,171
   * - tile (four nodelets and the top)
     - 106,000
     - 138,200
     - 138,153
     - 167,371

The plan counts synthesized standard cells without macros. The final database adds the placement buffers, the clock
tree and the hold buffers (1,489 in the nodelet and 4,124 in the top in r14). Sign-off's size check counts the
synthesized cells without buffers and ties (26,916 in the nodelet and 17,045 in the top in r14) and allows 1.5
times the ``cells`` setting of the limit files, which is 72,000 for the nodelet and 30,000 for the top.

The flat netlist keeps the unit in the names of flops, clock gates and macros only. The table below therefore gives
each unit's flops in r14's netlist and its cells in a synthesis of the same RTL by the same script with the
hierarchy kept, which was run for this table only and is not part of the flow. Flattening lets synthesis share and
buffer logic across units, so the sums with the hierarchy kept differ from the flat counts of r14, which are the
plan.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Flops (r14)
     - Cells, hierarchy kept
     - Size set by
   * - ``thread_table``
     - 1,489
     - 8,946
     - 16 rows of 90 bits (PC, instruction, thread ID, destination, state, stale flag), read through the decode
       and packer multiplexers
   * - ``mem_port``
     - 1,099
     - 5,396
     - request queue of 8 entries with 32-bit address and data, a load-table entry for each slot, output and skid
       registers of 121 bits each
   * - ``regfile``
     - 498
     - 4,077
     - pending-write buffer of 10 entries of 42 bits, arbitration for each macro
   * - ``pipeline`` with ``alu``, ``decoder`` and ``home_hash``
     - 518
     - 3,699
     - stage registers, parallel-prefix adders for the ALU and the address
   * - ``context_packer``
     - 729
     - 3,169
     - staging register of 8 words of 64 bits, 128-bit egress register
   * - ``icache``
     - 397
     - 2,407
     - line buffer of 4 words of 64 bits, 64 valid bits
   * - ``ingress_spill``
     - 271
     - 1,716
     - 128-bit flit register, spill-area pointers
   * - ``context_unpacker``
     - 300
     - 996
     - 128-bit ingress register, row and register-word registers
   * - ``link_relay``
     - 262
     - 529
     - one flit register with its valid, head and credit bits in each direction
   * - ``nodelet_config``, two ``flit_queue``, reset and clock root
     - 147
     - 738
     - configuration registers and queue pointers (the flits are in SRAM)
   * - nodelet, all units
     - 5,710
     - 31,673
     -
   * - two ``input_buffer`` of 8 places (``u_nodelet0``, ``u_nodelet3``)
     - 2 x 1,052
     - 2 x 2,119
     - 8 places of 129 bits for a loop through a relay, one clock gate a place
   * - two ``input_buffer`` of 6 places (``u_nodelet1``, ``u_nodelet2``)
     - 2 x 789
     - 2 x 1,671
     - 6 places of 129 bits for an inner loop
   * - ``input_buffer`` of 13 places (network)
     - 1,707
     - 3,183
     - 8 places for the loop and 5 more for store and forward
   * - ``context_switch`` with six ``round_robin_arbiter``
     - 781
     - 5,256
     - 128-bit output registers toward the four nodelets and ``net_out_``, six 128-bit target selections, credit
       counters
   * - ``overflow_queue``
     - 427
     - 1,882
     - 128-bit staging register, a 5-bit link for each of 25 places
   * - ``config_decoder``, reset synchronizer and registers, clock root
     - 44
     - 199
     - configuration bus registers
   * - top, all units
     - 6,641
     - 18,100
     -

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

Pending-write buffer
~~~~~~~~~~~~~~~~~~~~

The pending-write rule asks for F >= W + R + 2 free entries. W is at most 4 (D, X, E and H) and R at most 3
(``mem_rsp_ready``, the response register and the load-write stage), so the test never asks for more than 9. With
10 entries an empty buffer never holds issue, and one entry can wait for a port without holding it. In the worst
case the test passes with 9 entries free, and the nine writes that it allows for are all refused a port before the
tenth entry drains, so the buffer fills exactly.

Memory latency and the context rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A nodelet accepts one context every five cycles only while its slots turn over at that rate. With 16 slots a visit
may hold its slot for 16 x 5 = 80 cycles on average. The table counts a visit that runs one local load and then
migrates on its next access, in edges. L is the read latency, counted from the edge on which the memory takes the
request to the edge on which the nodelet takes the response. The figures are those of ``make latency``, with 16
threads a nodelet, warm instruction caches and a memory that is always ready.

.. list-table:: Slot time of a load-driven visit
   :header-rows: 1

   * - Step
     - Edges
   * - slot taken, five flits read and written, thread ready
     - 6
   * - load picked and passed from P to F, thread in wait
     - 6
   * - request from the queue through the output register, taken by the memory
     - 2
   * - read latency
     - L
   * - response registered, formatted and written, thread ready
     - 2
   * - next access picked and passed from P to F, thread in move
     - 6 to 9, mean 7.0 to 7.7
   * - packer selects, stages and writes five flits, slot free
     - 7 to 13, mean 7.5 to 8.4
   * - slot free until it is taken again
     - 6 to 8, mean 7.0 to 7.2
   * - total
     - about 38.5 + L

Three steps take longer than their bare pipeline depth. The load's register write loses its macro port to the
unpacker, which writes each macro in two of every five cycles at full rate, so it waits in the pending-write buffer,
and the pending flag holds the next pick for 2 to 3 edges. The packer takes one context at a time, so a move can
wait behind the one being written. With 16 threads a nodelet every thread is in a slot or on its way, so a freed slot
waits for the next context's last flit to cross the switch (5 to 7 edges, Hop path) and one edge for the unpacker's
claim.

From 38.5 + L <= 80 the rate holds up to a read latency of about 41 cycles (46 ns). ``make latency`` measured 5.000
cycles a context at every nodelet up to L = 42, 5.128 at 43, 5.197 at 45 and 5.54 at 50. Beyond the bound a nodelet
accepts about one context every (38.5 + L) / 16 cycles. Every ALU instruction in a visit adds about 6 edges, so
with three of them the bound is about 23 cycles (an estimate, not measured). With THREADS = 32 the same count would
allow about 120 cycles (an estimate). Line fills, and waits for the picker or the channel, only lower these bounds.

Cache ports
~~~~~~~~~~~

The cache data and tag macros have one port each. H reads both for every pass that goes on, at most five accesses
in five cycles. A context carries the instruction at its PC, so an arrival needs no cache access. A line fill
writes four data words, each with the tag, and each word waits in the line buffer for a cycle in which H reads
nothing. Each word costs at most one issue hold, so a line of eight instructions costs at most four issue cycles,
and demand never exceeds one access a cycle on either macro.

Spill rate
~~~~~~~~~~

A spill reads each flit from the ingress queue before its two writes, so it moves a context in about 20 cycles,
a quarter of the rate of a link. A read-back issues its ten reads in ten cycles. The spill is a relief path for a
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
hazards without a bypass, the pending-write buffer and its hold rule, the packer, the unpacker and the spill
read-back cycle by cycle, and checks that every read returns the last value written by its own thread. Each
counterexample becomes a bench run.


Verification plan
-----------------

The self-checking testbench drives the tile's ports with a memory model on each channel and a network model, and
checks every memory access and every context on ``net_out_`` against the reference model. The memory model takes a
request with a probability set for each run, in every cycle and regardless of ``mem_req_valid``, and returns reads
in random order after a random latency. Each run prints ``BENCH PASS`` or ``BENCH FAIL``.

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
     - a nodelet of 16 ready threads and one of 16 threads that jump to themselves, each sent one more context;
       16 polling threads and a flag setter; 8 pollers at a nodelet with half its slots enabled and 15 contexts
       behind them, 3 of which spill; a full nodelet with its ingress queue, 6 spill places, the overflow queue and
       the network input buffer full behind it; the k-th waiting context must be admitted within k x (1024 + 200)
       cycles, and spilled contexts are read back in order with their registers
   * - ``+test=regfile``
     - code that writes a0 and a1 back to back while contexts arrive and leave, so that writes collide and wait in
       the pending-write buffer, checked register by register; a deep buffer at ``u_nodelet2`` with loads into a
       third register; movers whose five flits must leave on consecutive cycles while the instructions read one
       copy of a macro, and back to back while they read both copies of macro 3
   * - ``+test=reset``
     - reset in mid-traffic with a cut packet on each link, stale memory responses during and after reset, the
       network's init alone on each link, and an access and a context at full rate in the first cycle after each
       reset ends
   * - ``+test=workload``
     - 96 threads, 16 in the slots of each nodelet and 8 more on their way to each, a spill area of 70 places, a
       home store and an ALU instruction on a0 and a1 for each visit, a memory that is always ready with read
       latencies of 6 to 14 cycles, and a cold cache; prints ``FIGURE cycles_per_context``, the largest over
       nodelets and both directions of the mean interval between context heads in the measuring window, fails
       when it exceeds 5.00, and gives the activity for power
   * - ``+test=random`` with ``+seed=1``, ``2`` and ``3``
     - generated programs under random hash settings, code bases, thread enables and spill areas, with the memory
       taking a request in 40% to 100% of cycles, read latencies of 1 to 54 cycles, and random network timing
   * - ``+test=illegal_register``
     - a load or store that names a register above 15 (``LW x16``, ``LW`` based on x17, ``SW x16``), its address
       at the thread's own nodelet, at another nodelet of the tile and at another tile; nothing may be sent or
       stored, and a flag setter sent behind it must take the freed slot within 1023 cycles, before any eviction

``make latency`` runs ``+test=latency`` by hand, outside sign-off: 16 threads a nodelet, each visit one local load and
a move on the next access, warm instruction caches, and a memory that is always ready and answers every read exactly
``+latency=L`` edges after it takes it. It prints each nodelet's cycles per context for each latency, and fails when
a run does not pass or prints no figure.

The workload run measures 5.00 cycles a context. The testbench has been seen to fail on each of four faults planted
in the RTL.

The unit bench in ``tests/hop`` drives the switch path between the nodelets' egress and ingress queues and measures
the first flit of an uncontended context: 7 edges end to end, 5 inner to inner and 7 end to end in reverse. It fails
above the limit of 8 edges, or above the 7 and 5 edges of the hop path table.

.. list-table:: The project's own scripts
   :header-rows: 1

   * - Script
     - Shows
   * - scan shift simulation
     - every chain of both levels, through shift, capture and shift under the clock switching rule, shifts its
       pattern out intact (inverted for an odd flop count), and the capture loads the expected state
   * - four-state reset simulation (Icarus)
     - no control output of the tile is unknown after reset
   * - nodelet reset simulation (Icarus)
     - the nodelet alone, with 16 and with 32 threads, through a reset from power-up and five in mid-traffic:
       every valid, credit and ready output is low while the reset acts, ``ingress_credit`` also in the first
       cycle after it, no such output is unknown after it, and the switch side's ingress credits come back to the
       queue's 60 places once the link is quiet and never go beyond them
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
