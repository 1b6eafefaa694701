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

The pipeline model is one nodelet of the RTL, advanced one clock cycle per step. It holds the
thread table with the states free, ready, exec, wait, move and recv of "RISC-based moving threads
multicore architecture", section "Thread management", and the pick of one ready thread per cycle
into the stages P, D, X, E, H and F, with at most one pass of a thread in flight. The register
file is a set of macros with one read port per copy and one write port per macro. Around it the
model holds the pending-write buffer with its drain and its hold rule, the response path of the
memory channel (``mem_rsp_ready``, the response register and the load-write stage), the
unpacker's fixed write schedule and the spill read-back, and the packer with its current and
staged contexts and the state of each staging word. An eviction is a pass through the pipeline
that ends in move. In each cycle the environment may deliver an arriving context or start a
read-back, return one load response or read-back word while ``mem_rsp_ready`` is high, and, in
``pipeline-egress-stalls``, fill the egress queue. The picker may issue any eligible thread's next pass or nothing. Slots are
a scalarset, as threads are in the message model.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - thread slots
     - 16
     - 3 or 4
   * - registers
     - 16 per thread, two words in each of 4 macros per copy
     - one per macro and thread, in 2 macros
   * - register data
     - 32 bits
     - whether the word holds the register's latest value
   * - pending-write buffer
     - 10 entries
     - 2, 3 or 4 entries
   * - context
     - 5 flits, two register words in each of flits 1 to 4
     - 5 flits, one word in each of flits 1 to 4 (word w from macro w mod 2)
   * - unpacker
     - flits 1 to 4 written 3 to 6 cycles after the slot is taken
     - the same, on alternate macros
   * - spill read-back
     - 10 words in any order
     - 10 words in any order, 2 for each macro (``pipeline-readback`` only)
   * - instructions
     - RV32E
     - ALU, load, remote access, eviction pass and ECALL, each reading one macro on both copies
       except the eviction pass

The model follows the timing of the RTL. A write gets its port in a cycle and lands on the clock
edge at the end of that cycle. A read is issued in D and samples the word on the edge at the end
of D, so it returns the old word when a write lands on that edge. A write-back is made in H, the
row is written at the end of F, and a thread picked in cycle t can be picked again in t + 6. A
load response taken in cycle t is in the response register in t + 1 and written from the
load-write stage in t + 2, when its thread goes to ready. The drain is chosen a cycle ahead, so
an entry written in cycle t drains in t + 2 at the earliest. A staging word read in cycle t is
full at the end of t + 1, so its flit can be written in t + 2.

A context that is selected while no context is staged is promoted in the next cycle if in that
cycle the packer holds no other context or writes the last flit of the previous one. Flit 1 of
such a context is due in the cycle in which it is promoted, before a hold can empty D, so it may be
written one cycle late. The model checks that the packer writes a flit in every cycle in which
it holds a context and the egress queue has room, except for that one late flit 1
(``SIX_CYCLE_CASE``).

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - Property
     - Form
   * - every operand read in D holds the register's latest value
     - assertion
   * - every word in a flit that the packer writes holds the register's latest value
     - assertion
   * - the packer writes the flits of a context in five consecutive cycles while the egress
       queue has room, except that flit 1 of a context promoted in the cycle after its selection
       may come one cycle late
     - assertion
   * - the pending-write buffer never overflows, no thread has two entries, and the drain never
       meets an unpacker write
     - assertions
   * - no thread with a pending write is in D to H, in the packer, or in a free or arriving slot
     - invariants (``PENDING_INVARIANTS``)
   * - at most one pass of a thread in flight
     - invariant
   * - from every state the nodelet can drain: empty pipeline, buffer and response path, idle
       packer and unpacker, every thread free or ready
     - liveness, in the runs that keep ``PROGRESS``
   * - a write waits in the buffer, the buffer is full, a load response waits for the buffer,
       the packer holds the picker, contexts leave back to back, flit 1 is written a cycle late,
       a read-back word is written
     - covers

Runs
----

All figures below were made by ``make -C model`` (the ``make model`` target) on 2 verifier
threads, each verifier generated with ``--pack-state off`` and compiled with ``cc -O2 -mcx16``.
The verifiers compile two at a time before the runs. The whole target took 12 min 33 s, of which
the message runs took 334 s and the pipeline runs 217 s. Compiling takes the rest. A run that
times out after 300 s fails.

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
     - 34
     - pass, liveness included
   * - ``message-reset``
     - 3 threads, 2 flits, network resets
     - 3,758,202
     - 199
     - pass, safety and deadlock only
   * - ``message-reset-progress``
     - 2 threads, 2 flits, network resets
     - 64,962
     - 4
     - pass, liveness included
   * - ``message-flits5``
     - 2 threads, 5 flits, network resets
     - 359,442
     - 32
     - pass, liveness included
   * - ``message-polling``
     - 4 pollers and a setter, 2 flits
     - 155,918
     - 25
     - pass, liveness included
   * - ``pipeline-registers``
     - 4 slots, buffer of 2
     - 49,570
     - 13
     - pass, liveness included
   * - ``pipeline-registers-buffer3``
     - 4 slots, buffer of 3
     - 111,423
     - 11
     - pass, safety only
   * - ``pipeline-packer``
     - 4 slots, buffer of 4
     - 274,022
     - 24
     - pass, safety only
   * - ``pipeline-packer-progress``
     - 3 slots, buffer of 4
     - 27,130
     - 4
     - pass, liveness included
   * - ``pipeline-readback``
     - 3 slots, buffer of 2, spill read-back
     - 157,371
     - 73
     - pass, liveness included
   * - ``pipeline-egress-stalls``
     - 3 slots, buffer of 4, egress queue full in any cycle
     - 44,744
     - 4
     - pass, safety only
   * - ``pipeline-no-pack-guard``
     - 4 slots, buffer of 4, no pack guard
     - 274,022
     - 24
     - pass, safety only
   * - ``pipeline-remote-writes``
     - 3 slots, buffer of 4, planted fault ``REMOTE_WRITES``
     - 27,448
     - 1
     - pass, safety only

The counterexample runs are listed with their tests below. They are searched on one verifier
thread, so that each run gives the same trace. ``build/model/NAME.trace`` keeps the error and
the rules that led to it, and ``build/model/NAME.log`` the whole trace.

The liveness check of Rumur runs after the state space has been explored and takes most of the
time of a run. It is therefore left out of the largest runs, and those are checked for safety
and deadlock only. ``message-reset`` would take more than five minutes with it. The pipeline
runs with four slots and three or four entries are covered for liveness by
``pipeline-registers`` with two entries and ``pipeline-packer-progress`` with three slots.

Flits per context
-----------------

The message runs use two flits a context. No rule of the model looks at a flit other than
through its head bit, its place in the context and whether it is the last, and two flits give a
head and a last flit. The switch waits for a whole context in the same way for any length. The
runs with five flits give the same results: ``message-flits5`` passes every check with two
threads and network resets, and ``make -C model flits`` finds every message counterexample again
with five flits and the same error. That target took 2 min 55 s. Its searches run on two
verifier threads, so their state counts vary from run to run.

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
     - 537,626
     - 34
     - deadlock
   * - ``message-flits5-no-spill``
     - 381,664
     - 21
     - deadlock
   * - ``message-flits5-init-drops-entering``
     - 828,511
     - 41
     - head flit inside a context
   * - ``message-flits5-net-in-cut-through``
     - 79,547
     - 3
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

#. Write ports are given per macro in this order: the unpacker (arriving contexts and read-back
   words), the drain of the pending-write buffer, the H-stage write-back, the load write. A
   write-back or load write that finds its port taken goes to the lowest free entry, the
   write-back first.
#. The drain is chosen a cycle ahead, lowest entry first, among the entries whose macro the
   unpacker does not write in the next cycle. It therefore never meets an unpacker write, and
   one entry drains per cycle.
#. A thread leaves wait in the cycle of its load write, also when the write goes to the buffer.
   The pick rule below then keeps it from issuing until the write lands.
#. With F free entries, W passes in D, X, E and H that can still write a register (every pass
   in D counts) and R responses that can still need an entry (``mem_rsp_ready``, the response
   register and the load-write stage), the picker issues, and ``mem_rsp_ready`` is asserted in
   the next cycle, only while F >= W + R + 2. The buffer then never overflows at any of the
   sizes checked (``pipeline-no-hold-rule`` shows the overflow without the rule). The size of
   the buffer only sets how often the rule holds issue. With 2 entries it holds issue whenever
   one entry is in use.
#. A thread with a pending write is not picked (``pipeline-no-pick-guard``). With this rule no
   read by the pipeline meets a write to the same word on its read edge, so the register file
   needs no bypass.
#. The packer skips a thread with a pending write. The model finds no state in which this rule
   acts. A thread reaches move only by a pass that writes no register, and that pass was picked
   with no pending write, so ``pipeline-no-pack-guard`` passes with the same state count as
   ``pipeline-packer``. The rule is kept, because it would catch a pass before move that writes
   a register (``pipeline-remote-writes``).
#. A slot is freed only when no write is pending for it. This follows from the two rules above
   and is kept as a testbench assertion.
#. The picker holds issue while a staging word that is due within three flit writes has not been
   read. A hold empties D only in the next cycle, and with the hold at two flit writes a word is
   missed (``pipeline-short-pack-hold``).
#. Flit 1 of a context that is promoted in the cycle after its selection may be written one cycle
   late, so the context leaves in six cycles. This happens when the packer is idle, and also when
   the context is selected while the previous context writes flit 3 or flit 4. After flit 3 the
   new head flit follows the previous context's last flit at once. The model finds no other gap
   while the egress queue has room, also with the queue filling at random
   (``pipeline-egress-stalls``), and it finds the six-cycle case when the exception is removed
   from the check (``pipeline-no-six-cycle-case``).
#. An arriving thread is in recv from the cycle in which its slot is taken to the edge on which
   flit 4's words land, six edges later. A read-back holds its slot in recv until its tenth word
   is written.

Counterexamples and tests
-------------------------

Each run below removes a decision, or plants a fault, and must find the error shown. It fails if
it does not, so the runs also show that the checks can fail. The first five are message runs and
the last five pipeline runs. The model finds no error with the pack guard removed, because the
pack guard never acts while the pick guard holds, and ``pipeline-no-pack-guard`` passes (see
Decisions). ``pipeline-remote-writes-no-pack-guard`` therefore plants a fault that only the pack
guard catches, to show that the check of packed words can fail. ``pipeline-no-six-cycle-case``
removes no rule of the design but the specified exception from the check.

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
     - 2
     - 23
   * - ``message-spill-any-slot``
     - spill ignores a free slot that is disabled
     - deadlock
     - 73,318
     - 7
     - 38
   * - ``message-no-spill``
     - ingress spill
     - deadlock
     - 73,318
     - 7
     - 38
   * - ``message-init-drops-entering``
     - entering context kept at network init
     - head flit inside a context
     - 215,618
     - 15
     - 17
   * - ``message-net-in-cut-through``
     - whole context before the switch
     - head flit inside a context
     - 132,656
     - 9
     - 14
   * - ``pipeline-no-hold-rule``
     - hold rule
     - buffer overflow
     - 148,524
     - 16
     - 22
   * - ``pipeline-no-pick-guard``
     - no pick with a pending write
     - stale register read
     - 3,466
     - 0
     - 15
   * - ``pipeline-remote-writes-no-pack-guard``
     - pack guard, with a planted fault (``REMOTE_WRITES``)
     - stale register packed
     - 8,010
     - 0
     - 17
   * - ``pipeline-short-pack-hold``
     - packer hold at two flit writes instead of three
     - word missing when due
     - 270,602
     - 46
     - 26
   * - ``pipeline-no-six-cycle-case``
     - late flit 1 allowed by the check
     - word missing when due
     - 7,799
     - 1
     - 17

Polling without eviction
~~~~~~~~~~~~~~~~~~~~~~~~

Trace. Nodelet 0 has one enabled slot and a poller in it. The other pollers and the setter head
for nodelet 0. One poller reaches its ingress queue, one the overflow queue, one the network, and
the setter waits behind them in an egress queue on the other tile. From that state no thread can
end, since the resident poller never leaves and nothing else is admitted.

Test. Set-up: 16 threads fill the enabled slots of ``u_nodelet0``, each running a loop that loads
a flag homed at ``u_nodelet0`` and branches back while it is zero. A 17th thread starts on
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

Trace. Three threads run while a context arrives. Two loads, to macros 0 and 1, are issued back
to back, and an ALU instruction on macro 1 four cycles later. The first load write comes in the
cycle in which the unpacker writes macro 0 and goes to the buffer. In the next cycle the
unpacker writes macro 1, and the write-back and the second load write both find that port
taken. The entry of the cycle before cannot drain yet, because a drain is chosen a cycle ahead,
so three writes wait for two entries.

Test. Set-up: ``u_nodelet0`` holds 12 threads. Half of them run ``addi a0, a0, 1`` in a loop,
the other half ``lw a1, 0(s0)`` in a loop with a local address (``a0`` and ``a1`` share a
macro). The network model sends ``u_nodelet0`` a context every five cycles whose instruction is
ECALL, so that the unpacker writes a context every five cycles and the slots never fill. The
memory model returns load responses in the cycles in which the unpacker writes the macro of
``a0`` and ``a1``. Steps: run for 5,000 cycles. Expected: a testbench assertion on the
occupancy of the pending-write buffer never fires, the picker leaves issue cycles empty and
``mem0_rsp_ready`` is low while the rule F >= W + R + 2 fails, and every register read and
every packed context matches the reference model.

Pick with a pending write
~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. A thread's write-back meets the unpacker's write of the same macro and goes to the
buffer. The entry cannot be chosen in the next cycle, since the unpacker writes that macro again
in the cycle after, so it is chosen one cycle later. Meanwhile the thread has reached ready.
Without the pick rule it is picked at once, and its read in D samples the word on the edge on
which the drain lands, so it returns the old value.

Test. Set-up: a thread on ``u_nodelet0`` runs ``addi a0, a0, 1`` twice in a row, and contexts
arrive every five cycles. Steps: start the thread at each of five offsets against the arrivals,
so that the first write-back meets the unpacker's write of the macro of ``a0`` in each cycle of
its schedule. Expected: the second ``addi`` issues only after the buffered write has landed, and
``a0`` matches the reference model when the thread later moves.

Pass before move that writes a register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. With the planted fault, a load homed at another nodelet writes its register from H. The
write meets the unpacker and waits in the buffer while the thread goes to move. Without the pack
guard the packer selects the thread in the next cycle, and the drain lands on the edge on which
the packer reads the word, so the packer gets the old word and flit 1 carries it. The same run
with the pack guard passes (``pipeline-remote-writes``). The design as built has no such pass,
and removing the pack guard alone finds nothing (``pipeline-no-pack-guard``).

Test. Set-up: a thread on ``u_nodelet0`` runs ``addi a0, a0, 1`` followed by a load from an
address homed at ``u_nodelet1``, and contexts arrive every five cycles. Steps: start the thread
at each of five offsets against the arrivals. Expected: the context that leaves carries the
incremented ``a0``, no register changes at ``u_nodelet0`` after the ``addi``, and a testbench
assertion that the packer never selects a slot whose pending-write flag is set never fires.

Packer hold one cycle late
~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace. A thread moves and its context starts to leave. A second thread moves and is selected
while the first context writes flit 2, with no context staged, so its flit 1 is due four cycles
later. The instructions picked in the cycle of the selection and in the next cycle both read
register 0 on both copies. With the hold at two flit writes, the picker holds only in the cycle
in which the second of them is in D, the bubble reaches D one cycle later, and word 0 is read one
cycle too late for flit 1. Holding at three flit writes keeps the second instruction out of D.

Test. Set-up: the network model sends ``u_nodelet0`` a context every five cycles whose
instruction loads from an address homed at ``u_nodelet1``, while the other slots run
``add a0, a0, a1`` in a loop, which reads the macro of ``a0`` and ``a1`` on both copies. Steps:
run until 50 contexts have left ``u_nodelet0``. Expected: the five flits of each context are
written to the egress queue in consecutive cycles, except that flit 1 of a context promoted in
the cycle after its selection may be written one cycle late. No flit is later than that, the
picker leaves a cycle empty before a word would be missed, and every context matches the
reference model.

Six-cycle departure
~~~~~~~~~~~~~~~~~~~

Trace. A thread goes to move while the packer is idle, and the packer selects it in the next
cycle. The instruction picked in the same cycle reads register 0 on both copies. It is in D in
the cycle in which the context is promoted, which is the last cycle in which the words of flit 1
can be read for flit 1 to follow flit 0 at once. The hold raised in that cycle empties D one
cycle later, and flit 1 is written one cycle late. The run removes the exception from the check,
and the model finds the case that the specification describes.

Test. Set-up: one thread on ``u_nodelet0`` loads from an address homed at ``u_nodelet1``, and a
second thread runs ``add sp, sp, gp`` in a loop (``x2`` and ``x3`` share macro 1 and flit 1).
Steps: start the second thread at each of six offsets against the first. Expected: with at
least one offset the context leaves in six cycles with flit 1 one cycle late, with no offset
does it take longer, and the context matches the reference model.

What the models leave out
-------------------------

The message model has no configuration packets, no reset of the tile itself (only the network's
init), no memory timing for the spill (a spill write and its read-back are single steps), no
relay stages (they add latency only) and no register contents. It takes eviction at any time
and of any ready thread, which includes the rotating choice, and it does not model pending
register writes, which the pipeline model covers. Liveness with three roaming threads is checked
without network resets, and with network resets only with two.

The pipeline model has no instruction cache and no request queue. The picker may issue nothing
in any cycle, which covers the cycles held for line fills and for the request queue, and fetch
passes are left out. There are no stores and no branches, which read registers as the ALU
operation does and write none, no ``x0`` and no half-word writes. The model has two of the four
macros and one register per macro and thread. Every pass reads one macro on both copies, which
is the worst case for the packer's words in that macro. A pass that reads two macros leaves one
port of each to the packer, and the order in which the packer then reads two words of one macro
is not modelled. A load response may come in any cycle after the load has reached F, earlier
than the memory channel allows. The picker issues any eligible thread and an arrival takes any
free slot, which covers the rotating and lowest-slot choices of the RTL, and an eviction pass
may be picked in any cycle. The spill writes are not modelled, and the egress queue always has
room except in ``pipeline-egress-stalls``.
