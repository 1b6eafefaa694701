Protocol models
===============

Two Murphi models check the context protocol and the nodelet's pipeline. The message model
(``model/message.m``) moves whole threads between nodelets and tiles over credit-based links, and
checks ownership, flit order and progress. The pipeline model (``model/pipeline.m``) follows one
nodelet cycle by cycle, from the thread table through the register file to the packer and the
unpacker, and checks that no register write is lost or read stale. Both are checked with Rumur.
``make model`` runs them outside CI. ``model/Makefile`` lists every run, and ``model/run.sh``
builds one verifier, runs it and judges the result.

Each constant named in capitals below is a constant of the model. A run sets some of them, so
one model file serves several sizes and can be run with a decision of the specification removed.

Message model
-------------

Two tiles are joined by a network with one buffer in each direction. Each tile holds two
nodelets, a switch with four inputs (two nodelet egress links, the network input buffer and the
overflow queue) and four outputs (two nodelet ingress links, ``net_out`` and the overflow
queue), and the overflow queue itself. A nodelet holds thread slots, an ingress queue, a spill
area and an egress queue. Threads start in slots and, in the roaming workload, either end or move
to any other nodelet, so every pair of nodelets, local and across the network, is exercised.
Every move, every arbitration and every transfer of one flit is a separate step, and any step
that is enabled may come next. The model therefore covers every arbitration order and every
timing, the eviction timer and the network resets included. Threads are a scalarset, so Rumur
counts states that differ only in the names of threads once.

The sizes are the smallest at which every queue can be full while another context waits for it.
One slot of nodelet 0 is disabled, so that nodelet can have a free slot that no arrival may take.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - tiles, nodelets per tile
     - 16, 4
     - 2, 2
   * - thread slots per nodelet
     - 16
     - 2, of which slot 1 of nodelet 0 is disabled (``DISABLED_SLOT``)
   * - ingress and egress queues
     - 12 contexts each
     - 1 context each
   * - overflow queue
     - 25 contexts
     - 2 contexts (1 in the polling runs)
   * - spill area
     - ``SPILL_PLACES``
     - one place for every thread
   * - switch input buffer of a nodelet link
     - 6 or 8 flits
     - 1 flit
   * - network input buffer
     - 13 flits
     - one context and one flit
   * - network, each direction
     - outside the tile
     - one context
   * - flits per context
     - 5
     - 2, and 5 in the runs named ``flits5``
   * - threads
     - up to 16 per nodelet
     - 2, 3 or 5

A flit carries its thread and its place in the context, so every receiver can check what it is
given. Ownership is counted by head flit: a thread is in a slot, a queue or the spill area, or
wherever the head flit of its context is while it travels. The polling workload replaces the
roaming threads with pollers, which spin on a flag homed at nodelet 0 until it is set, and one
setter, which starts on the other tile, moves to nodelet 0 and sets the flag.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Property
     - Form
   * - every live thread is in exactly one place and an ended or lost thread is nowhere
     - invariant
   * - a receiver sees a head flit only between contexts and every other flit in order from the
       context that is open
     - assertion at every receiver
   * - no queue or buffer is overrun, and every credit count equals the free places of its
       receiver
     - assertions and invariants
   * - a context reaches the nodelet named in its flit 0, and a context from the network is for
       this tile
     - assertion
   * - a thread is lost only by a network reset
     - invariant
   * - no state without a successor
     - deadlock detection (``--deadlock-detection stuck``)
   * - from every state, every thread can still end or be lost
     - liveness, in the runs that keep ``PROGRESS``
   * - a context spills, a thread is evicted, a context passes another nodelet's overflow
       contexts, a context waits at a switch input, a context on ``net_out`` is cut, a context
       entering from the network outlives a reset
     - covers, so that a run that never reaches them fails

Pipeline model
--------------

The pipeline model follows the five-stage pipeline of the plan, with its X-stage bypass and its hold rule
(issue nothing while F <= W + 1). The RTL differs in three ways that the model does not yet follow: it has six
stages (P, D, X, E, H and F), no bypass, and the stricter rule F >= W + R + 2 with 10 entries, which also counts the
responses already taken. The model's findings that the bypass is never used and that the pick guard is required
carry over to the RTL, because its extra stage only lengthens the time between a write and the next read of the
same thread; the model has not been rerun for six stages, and this stays an open item.

The pipeline model is one nodelet, advanced one clock cycle per step. It holds the thread table
with the states free, ready, exec, wait, move and recv of "RISC-based moving threads multicore
architecture", section "Thread management", the pick of one ready thread per cycle, the stages
P, D, X, H and F with at most one instruction of a thread in flight, the register file as macros
with one read port per copy and one write port per macro, the pending-write buffer with its hold
rule, the X-stage bypass, the unpacker's fixed write schedule and the packer, which stages the
next context while the current one leaves. In each cycle the environment may deliver an arriving
context, return one load response and request an eviction, and the picker may issue any ready
thread's next instruction or nothing. Slots are a scalarset, as threads are in the message model.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - thread slots
     - 16
     - 5 (4 in ``pipeline-packer-progress``)
   * - registers
     - 16 per thread, two to a word, words in 4 macros per copy
     - 2 per thread, one word in each of 2 macros
   * - register data
     - 32 bits
     - whether the word holds the register's latest value
   * - pending-write buffer
     - 10 entries
     - 2 entries (``registers`` runs) or 5 entries (``packer`` runs)
   * - context
     - 5 flits
     - 3 flits, the row and one flit for each word
   * - unpacker
     - 8 words within 5 cycles
     - 2 words within 3 cycles, one macro a cycle or both in the first cycle (``UNPACK_BURST``)
   * - instructions
     - RV32E
     - ALU (reads a register on both copies and writes it), load, remote access, ECALL

The model makes exact the timing that the specification leaves open. A write gets its port in a
cycle and lands on the clock edge at the end of that cycle. A read is issued in D and samples
the word on the edge at the end of D, so it returns the old word when a write lands on that
edge, and the bypass then supplies the new one. The F stage writes the row, so a thread that
issues in cycle t can issue again in cycle t + 5. A load response is taken no earlier than the
cycle after its load has left F. The packer can send a word from the cycle after it was read,
and sends the flits of a context in consecutive cycles.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - Property
     - Form
   * - every operand read in D holds the register's latest value after the bypass
     - assertion
   * - every word in a flit that the packer sends holds the register's latest value
     - assertion
   * - the packer has every word when its flit is due
     - assertion
   * - the pending-write buffer never overflows
     - assertion
   * - no thread with a pending write is in D or X, in the packer, or in a free or arriving slot
     - invariants (``PENDING_INVARIANTS``)
   * - at most one instruction of a thread in flight
     - invariant
   * - from every state the nodelet can drain: empty pipeline and buffer, idle packer and
       unpacker, every thread free or ready
     - liveness, in the runs that keep ``PROGRESS``
   * - a write waits in the buffer, the buffer is full, a load response waits for the buffer,
       the packer holds the picker, contexts leave back to back
     - covers

Runs
----

All figures below were made by ``make -C model`` (the ``make model`` target) on 4 verifier
threads, each verifier compiled with ``cc -O2 -mcx16``. The verifiers compile four at a time
before the runs. The whole target took 9 min 20 s, of which the message runs took 233 s and the
pipeline runs 248 s. Compiling takes the rest. A run that times out after 300 s fails.

.. list-table:: Results of ``make -C model``
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Time (s)
     - Result
   * - ``message-roam``
     - 3 threads, 2 flits, no network reset
     - 431,410
     - 28
     - pass, liveness included
   * - ``message-reset``
     - 3 threads, 2 flits, network resets
     - 3,758,202
     - 107
     - pass, safety and deadlock only
   * - ``message-reset-progress``
     - 2 threads, 2 flits, network resets
     - 64,962
     - 4
     - pass, liveness included
   * - ``message-flits5``
     - 2 threads, 5 flits, network resets
     - 359,442
     - 26
     - pass, liveness included
   * - ``message-polling``
     - 4 pollers and a setter, 2 flits
     - 155,918
     - 21
     - pass, liveness included
   * - ``pipeline-registers``
     - 5 slots, buffer of 2
     - 74,233
     - 42
     - pass, liveness included
   * - ``pipeline-registers-burst``
     - 5 slots, buffer of 2, unpacker writes both macros at once
     - 74,298
     - 8
     - pass, safety only
   * - ``pipeline-packer``
     - 5 slots, buffer of 5
     - 132,278
     - 17
     - pass, safety only
   * - ``pipeline-packer-progress``
     - 4 slots, buffer of 5
     - 30,010
     - 13
     - pass, liveness included
   * - ``pipeline-no-bypass``
     - 5 slots, buffer of 5, no X-stage bypass
     - 132,278
     - 19
     - pass

The counterexample runs are listed with their tests below. They are searched on one verifier
thread, so that each run gives the same trace. ``build/model/NAME.trace`` keeps the error and
the rules that led to it, and ``build/model/NAME.log`` the whole trace.

The liveness check of Rumur runs after the state space has been explored and takes most of the
time of a run. It is therefore left out of the two largest runs, and those are checked for
safety and deadlock only: ``message-reset`` would take more than five minutes with it, and
``pipeline-packer`` is covered for liveness by ``pipeline-packer-progress`` with one slot less.

Flits per context
-----------------

The message runs use two flits a context. No rule of the model looks at a flit other than
through its head bit, its place in the context and whether it is the last, and two flits give a
head and a last flit. The switch waits for a whole context in the same way for any length. The
runs with five flits give the same results: ``message-flits5`` passes every check with two
threads and network resets, and ``make -C model flits`` finds every message counterexample again
with five flits and the same error. That target took 2 min 19 s. Its
searches run on four verifier threads, so their state counts vary from run to run.

.. list-table:: Results of ``make -C model flits``
   :header-rows: 1

   * - Run
     - States
     - Time (s)
     - Result
   * - ``message-flits5-no-eviction``
     - 181,114
     - 19
     - liveness violated
   * - ``message-flits5-spill-any-slot``
     - 622,559
     - 24
     - deadlock
   * - ``message-flits5-no-spill``
     - 926,032
     - 38
     - deadlock
   * - ``message-flits5-init-drops-entering``
     - 73,967
     - 2
     - head flit inside a context
   * - ``message-flits5-net-in-cut-through``
     - 40,796
     - 1
     - head flit inside a context

Decisions
---------

The models had to fix the points below. Each is a rule of the specification.

Message level:

#. The ingress queue spills its oldest context when it holds twelve complete contexts and no
   slot is both free and enabled. A slot that is free but disabled does not stop the spill.
#. An arriving context is admitted in age order: the spill area is read back before the ingress
   queue, since its contexts are older.
#. A nodelet evicts a ready thread after a context has waited for admission (ingress queue or
   spill area not empty) with no free enabled slot for ``EVICT_WAIT`` cycles. It has at most one
   eviction outstanding, and the timer starts again only after the evicted thread has left its
   slot. The evicted thread goes through the nodelet's own egress queue with the nodelet itself as
   destination, and its slot takes the oldest waiting context.
#. A context from the network enters the switch only when all five of its flits are in the
   network input buffer.
#. When the network raises its init, the network input buffer discards everything behind a
   context that has already started into the switch, and that context is completed. When both
   inits are low again, the network sender gets a credit for each free place, which is fewer than
   13 while the completed context drains, and a credit for each place that it frees afterwards.
#. When the network's receiver raises its init during a context on ``net_out``, the switch
   releases ``net_out`` at once and the switch input that fed it drops the rest of that context up
   to the next head flit. The nodelet that sent it is not told, and its thread is lost.
#. A context for a nodelet of this tile goes to the ingress queue only when the queue has credit
   for a whole context and the overflow queue holds no context for that nodelet. While the ingress
   link is busy with another context it waits and does not turn to the overflow queue.
#. The overflow queue forwards a context only after all of its flits have been written.
#. The spill area of a nodelet must have room for every context that can wait for that nodelet.
   The model gives it one place for every thread, and the integration notes state the condition
   on the number of threads.
#. A network reset can leave a program unable to finish, because the lost thread can be the one
   that others wait for. In the polling workload a reset that loses the setter leaves the pollers
   spinning, so the polling runs have no network reset.

Pipeline:

#. Write ports are given per macro in this order: the unpacker, the oldest pending write to that
   macro, the H-stage write, the load response. A write that finds its port taken goes to the
   pending-write buffer.
#. A thread leaves wait in the cycle in which its load response is taken, also when the write
   goes to the buffer. The pick rule below then keeps it from issuing until the write lands.
#. With F free buffer entries and W register writes still to come from the instructions in D, X
   and H, the picker issues nothing while F ≤ W + 1. A load response is taken only while F > W,
   or F > W + 1 when the instruction picked in the same cycle writes a register.
#. The pending-write buffer has at least five entries. With fewer, the hold rule stops issue even
   with the buffer empty whenever three writing instructions are in flight, and with two entries
   only one writing instruction is ever in flight.
#. A thread with a pending write is not picked. The X-stage bypass does not make up for this rule
   (see ``pipeline-no-pick-guard``).
#. The packer takes a moving thread only when it has no pending write, and eviction skips a
   thread with a pending write. Either rule alone keeps packed contexts current, and the model
   finds a stale context only with both removed. Both are kept.
#. A slot is freed only when no write is pending for it. This follows from the two rules above
   and is kept as a testbench assertion.
#. Under this timing the X-stage bypass never supplies an operand while a thread with a pending
   write is not picked (``pipeline-no-bypass`` passes). The RTL may leave it out, or keep it
   with a testbench cover that shows it never fires.
#. A staged word can be read up to the cycle before its flit is written to the egress queue. When
   a word is still missing two cycles before its flit is written, and the instruction in D reads
   its macro on both copies, the picker issues nothing in that cycle. Holding one cycle before the
   flit is too late, because a hold empties D only in the following cycle.
#. An arriving thread is in recv from the unpacker's first write to the row write in the last
   cycle of the schedule. A slot that still waits for the pending write of the thread that left
   it is not given to an arrival.
#. The hold rule holds in the model for an unpacker that writes one macro a cycle and for one that
   writes all of them in its first cycle, so the specification can leave the schedule to the RTL.

Counterexamples and tests
-------------------------

Each run below removes a decision and must find the error shown. It fails if it does not, so
the runs also show that the checks can fail. ``pipeline-no-pack-guard`` removes two rules, since
either of them alone is enough. The first five are message runs and the last four
pipeline runs.

.. list-table:: Counterexample runs of ``make -C model``
   :header-rows: 1

   * - Run
     - Decision removed
     - Error found
     - States
     - Time (s)
     - Steps in trace
   * - ``message-no-eviction``
     - eviction
     - liveness violated
     - 14,454
     - 3
     - 23
   * - ``message-spill-any-slot``
     - spill ignores a free slot that is disabled
     - deadlock
     - 73,318
     - 8
     - 38
   * - ``message-no-spill``
     - ingress spill
     - deadlock
     - 73,318
     - 8
     - 38
   * - ``message-init-drops-entering``
     - entering context kept at network init
     - head flit inside a context
     - 215,618
     - 18
     - 17
   * - ``message-net-in-cut-through``
     - whole context before the switch
     - head flit inside a context
     - 132,656
     - 10
     - 14
   * - ``pipeline-no-hold-rule``
     - hold rule
     - buffer overflow
     - 114,935
     - 38
     - 16
   * - ``pipeline-no-pick-guard``
     - no pick with a pending write
     - stale register read
     - 95,740
     - 31
     - 15
   * - ``pipeline-no-pack-guard``
     - no pack or eviction with a pending write
     - stale register packed
     - 137,272
     - 76
     - 18
   * - ``pipeline-short-pack-hold``
     - packer hold two cycles ahead
     - word missing when due
     - 14,290
     - 4
     - 12

Polling without eviction
~~~~~~~~~~~~~~~~~~~~~~~~

Trace. Nodelet 0 has one enabled slot and a poller in it. The other pollers and the setter head
for nodelet 0. One poller reaches its ingress queue, one the overflow queue, one the network, and
the setter waits behind them in an egress queue on the other tile. From that state no thread can
end, since the resident poller never leaves and nothing else is admitted.

Test. Set-up: 32 threads fill the enabled slots of ``u_nodelet0``, each running a loop that loads
a flag homed at ``u_nodelet0`` and branches back while it is zero. A 33rd thread starts on
another tile and stores 1 to the flag. Steps: start all threads and run until every thread has
ended or for 20,000 cycles. Expected: less than 2 × ``EVICT_WAIT`` cycles after the setter's
context is complete in the ingress queue or the spill area, ``u_nodelet0`` sends one polling
thread on its own egress link with itself as destination, and the setter takes that slot and
stores the flag. Every thread, the evicted one included, ends exactly once, and no thread is
evicted while it has a pending register write.

Spill blocked by a disabled free slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. Slot 1 of nodelet 0 is free but disabled. The poller in slot 0 has been evicted and waits
to be packed, the egress queue holds the previously evicted poller addressed to nodelet 0, the
ingress queue is full, the overflow queue holds the setter for nodelet 0, and the other nodelet
of the tile also has a context for nodelet 0 waiting at the switch. With the spill condition
counting any free slot, the ingress queue never spills and every step is blocked. The same state
is reached with the spill removed altogether (``message-no-spill``), which is the deadlock that
the ingress spill was added for.

Test. Set-up: ``u_nodelet0`` has ``THREAD_ENABLE`` bit 31 cleared and slot 31 free, its 31
other slots hold polling threads as in the test above, and ``SPILL_PLACES`` is 64. Steps: send
at least 40 further polling contexts to ``u_nodelet0`` from the other three nodelets and the
network, then the setter. Expected: spill writes to the spill area appear on ``mem0_`` once the
ingress queue holds 12 contexts, although slot 31 is free. Eviction and read-back then admit the
setter, every thread ends, and slot 31 is never used.

Network init while a context enters the switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. A context for nodelet 2 is whole in the network input buffer of tile 1 and its head has
gone to the ingress link of nodelet 2. The network resets, and the buffer is discarded with the
rest of that context. A new context from the network then arrives, the switch input is still
granted to nodelet 2, and the new head flit reaches nodelet 2 in the middle of the old context.

Test. Set-up: the network model sends a context for ``u_nodelet2`` followed at once by a second
context for ``u_nodelet2``. Steps: raise ``net_in_init`` for 4 cycles in the cycle after the
first flit of the first context appears on the ingress link of ``u_nodelet2``, then send a third
context for ``u_nodelet2``. Expected: all five flits of the first context reach ``u_nodelet2``
and its thread resumes there, the second context is discarded and its thread is lost, the third
context arrives whole, ``net_in_credit`` returns no credit while either init is high and returns
exactly the free places of the 13-flit buffer afterwards, and no ingress link carries a head flit
inside a context.

Network init during a partly received context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. With contexts forwarded from the network input buffer as soon as their head arrives, the
head of a context for nodelet 2 goes through the switch, the network resets before the next
flit, and the next context from the network is forwarded to nodelet 2 as if it continued the
first.

Test. Set-up: the network model sends flits 0 and 1 of a context for ``u_nodelet2`` and stops.
Steps: wait 20 cycles, raise ``net_in_init`` for 4 cycles, then send a whole context for
``u_nodelet2``. Expected: no flit of the partial context appears on any ingress link, and the
whole context arrives and runs.

Clustered register-file write collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. Contexts arrive back to back. Two threads issue loads into the same register
while two others issue back-to-back writes to a register in the same macro. In the cycle in
which a new arrival's unpacker write takes that macro, one write is already waiting in the
buffer, the H-stage write collides, and a load response for the same macro arrives: three writes
wait for two entries.

Test. Set-up: ``u_nodelet0`` holds 28 threads. Half of them run ``addi a0, a0, 1`` in a loop,
the other half ``lw a1, 0(s0)`` in a loop with a local address (``a0`` and ``a1`` share a
macro). The network model sends ``u_nodelet0`` a context every five cycles whose instruction is
ECALL, so that the unpacker writes a context every five cycles and the slots never fill. The
memory model returns load responses in the cycles in which the unpacker writes the macro of
``a0`` and ``a1``. Steps: run for 5,000 cycles. Expected: a testbench assertion on the
occupancy of the pending-write buffer never fires, the picker leaves issue cycles empty and
``mem0_rsp_ready`` is low while the buffer has no entry to spare, and every register read and
every packed context matches the reference model.

Pick with a pending load write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. An unpacker write displaces an H-stage write into the buffer. In the next cycle that
entry drains and takes the port, so a second H-stage write and a thread's load response to the
same macro go to the buffer too, and the thread becomes ready. Without the pick rule it issues in
the following cycle, and its read in D comes while the next arrival's unpacker write holds the
port, so the buffered write has not landed and the read returns the old value. The bypass does
not help, since nothing lands on that edge.

Test. Set-up: a thread on ``u_nodelet0`` runs ``lw a0, 0(s0)`` followed by ``addi a0, a0, 1``,
and contexts arrive every five cycles. Steps: return the load response in a cycle in which the
unpacker writes the macro of ``a0``, and repeat for each of the five cycles of the unpacker's
schedule. Expected: the thread issues ``addi`` only after the loaded value is in the register
file, and ``a0`` matches the reference model when the thread later moves.

Eviction of a thread with a pending write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. As in the previous trace the thread has a buffered load write, but it is evicted instead
of picked. The packer stages it while the next arrival's unpacker write holds the port, and reads
the register on the edge on which the buffered write lands. The packer has no bypass, so it gets
the old word and the context leaves with it.

Test. Set-up: as in the previous test, with all 32 slots of ``u_nodelet0`` enabled and full, and
a context waiting in its ingress queue so that eviction is due. Steps: return the thread's load
response in an unpacker cycle when the eviction timer expires. Expected: the thread is not
evicted, or not packed, until its write has landed, and the context that leaves carries the
loaded value.

Packer hold one cycle late
~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. A thread is evicted and staged, and its context starts to leave in the next cycle. The
two instructions issued in these cycles both read register 0 on both copies, so the packer cannot
read word 0 in either cycle. A hold in the cycle before the flit only empties D after the flit is
due, and the word is missing.

Test. Set-up: the network model sends ``u_nodelet0`` a context every five cycles whose
instruction loads from an address homed at ``u_nodelet1``, while the other slots run
``add a0, a0, a1`` in a loop, which reads the macro of ``a0`` and ``a1`` on both copies. Steps:
run until 50 contexts have left ``u_nodelet0``. Expected: each context's five flits leave on five
consecutive cycles, the picker leaves a cycle empty before a word would be missed, and every
context matches the reference model.

What the models leave out
-------------------------

The message model has no configuration packets, no reset of the tile itself (only the network's
init), no memory timing for the spill (a spill write and its read-back are single steps), no
relay stages (they add latency only) and no register contents. It takes eviction at any time
and of any ready thread, which includes the rotating choice, and it does not model pending
register writes, which the pipeline model covers. Liveness with three roaming threads is checked
without network resets, and with network resets only with two.

The pipeline model has no instruction cache, since the picker may issue nothing in any cycle,
which covers the cycles given to line fills. It has no stores and no branches, which read
registers as the ALU operation does and write none. It has two of the four macros, one word per
macro and thread, and no half-word writes. The egress queue always has room, so the packer
starts a context as soon as the previous one has left, and eviction is requested only in cycles
in which nothing issues.
