Design review
=============

The plan was reviewed twice before design work, each time against the requirements and the plan alone, by working
concrete cases through it. Rows 1 to 10 come from the first review and rows 11 to 15 from the second, which covered
the plan after the first round of fixes. Every fix is part of the specification as it stands, and none relaxes a
target.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 3 40 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two tiles deadlock through the network. In each tile ``u_nodelet0`` has all its threads moving to the other
       tile's ``u_nodelet0``, with its egress queue, its ingress queue and the overflow queue full, and ``net_in_``
       held by a context for it. Both tiles stop, configuration packets included. One full nodelet a tile is
       enough, so a limit on the thread count does not prevent it.
     - high
     - Ingress spill into the nodelet's own memory, read back in order. The admission count is dropped.
     - ``model/message.m``; ``+test=overflow``; ``+test=random`` (seeds 1 to 3)
   * - 2
     - A reset of the tile alone breaks its links. The network keeps its credits and gets as many again, so twice
       the buffer can arrive. When a context is cut after flit 2, its flits 3 and 4 arrive with no head, and
       flit 3 can be decoded as a configuration flit. A response to a request issued before the reset is matched
       to a new request with the same tag.
     - high
     - Every link marks the first flit of a packet with a head bit, and a receiver discards flits until it sees
       one. Each external link gets an init wire in both directions. The channel gets ``mem_idle``, and after
       reset no request is sent before it is seen high.
     - ``+test=reset``
   * - 3
     - Credits are lost when reset ends, and the end nodelets' loop is too long. Because the top came out of
       reset two edges ahead of the nodelets, a credit it returned at once was lost in a relay still held in reset.
       ``u_nodelet0``'s loop through the relays exceeded its 6-flit switch buffer, giving one context in 5.8
       cycles.
     - high
     - Reset pipelines of equal depth release the top and the nodelets together, and each credit counter in
       the tile starts full. The switch buffers become 8 flits for the relay-fed ports and the network and 6 for
       the inner nodelets.
     - ``+test=workload`` (end nodelets); ``+test=reset`` (full rate from the first cycle)
   * - 4
     - The pending-write buffer hides stale registers. A write that drains on the edge of a read of its word is
       missed by the bypass. The packer reads only the SRAM and can send an old a0. A slot freed with a write
       pending lets it land in the next arrival's registers.
     - high
     - Picking, packing and freeing all wait until the thread's pending write has landed. Every write lands at
       least two edges before the next read of its word, so no bypass is needed. The unpacker owns the write ports
       first and a colliding write is buffered.
     - ``model/pipeline.m``; ``+test=regfile``
   * - 5
     - The packer cannot read a context in five cycles. With ports arbitrated for each copy and the pipeline
       first, the packer gets about 0.6 words a cycle, about 12 cycles a context. Even with a port per
       macro, reading x10 and x11 together occupies macro 1 in both copies.
     - high
     - Ports arbitrated for each macro. The packer stages a whole context ahead, and a word missing one cycle
       before it is due holds issue once.
     - ``+test=workload`` (register-heavy code)
   * - 6
     - The single-port cache macros are over-asked. H reads them in every issue cycle, every arrival needs a fetch
       and every fill four data writes, at least 6 accesses in 5 cycles. Fills and arrivals starve while any
       thread is ready.
     - high
     - Flit 0 carries the instruction at the PC. Fill words wait in a four-word line buffer, and each is written
       in a cycle in which H reads nothing, made by an issue hold if need be.
     - ``+test=workload`` (cold cache, every slot ready)
   * - 7
     - A ``CODE_BASE`` write during a line fill leaves old code valid. The fill's later responses set the valid
       bit after the clear, the tag does not include the base, and the rows' prefetched instructions are old.
     - medium
     - The fill in flight is cancelled (it sets no valid bit) and every row's prefetched instruction is marked
       stale, so each thread fetches again.
     - ``+test=config``
   * - 8
     - A north row of twelve macros (100 um of a 131 um edge) leaves channels of about 5 um facing 416 pins, with
       no tapped rows for the hold buffers that every SRAM input needs (50 ps hold in Liberty, 55 ps derated).
     - high
     - Register file as four face-to-face pairs around 14 um channels (123 um). Queue macros as two pairs at the
       inner edge.
     - ``check_floorplan``; sign-off of the nodelet, func, fast corner (hold at the SRAM inputs)
   * - 9
     - The nodelet starts at 64%, not 53%, with 3,573 um2 of macros and 3,700 um2 of cells in 131 x 87 um. Only the
       tile as a whole averaged 53%, and no level measures that average.
     - high
     - Each nodelet sized from its own content at 53% (144 x 96 um). The strip becomes 700 x 102 um.
     - ``check_floorplan`` (utilization of the placed nodelet)
   * - 10
     - Shift hold behind clock gates is never repaired in the flow. With ``scan_en`` set by case analysis no edge
       passes an ICG, so gated flops go untimed in shift, and at FF chain hops between gated and free groups miss
       hold by up to about 15 ps.
     - medium
     - The flow's constraints leave ``test_mode`` and ``scan_en`` free. Only the sign-off mode files set them.
     - sign-off of each level, shift, fast corner
   * - 11
     - Polling livelock. Threads polling a flag homed at one nodelet hold all its slots, and the thread that
       would store the flag waits for admission for ever. Nothing deadlocks, so a deadlock check does not see it.
     - high
     - Eviction. On the 1024th cycle in which a context waits and no slot is free and enabled, the next thread
       picked becomes an eviction pass to its own nodelet, and its slot takes the oldest waiting context.
     - ``model/message.m`` (polling threads); ``+test=overflow``
   * - 12
     - A network init cuts a context on ``net_in_``. With flits entering the switch as they arrive, a cut context
       leaves part of itself in a nodelet's ingress queue, or holds a switch output waiting for flits that never
       come.
     - high
     - A network context enters the switch only when all five flits are in a 13-flit buffer. The init discards
       the buffer and any partial context. A context cut on ``net_out_`` is lost with its thread.
     - ``model/message.m`` (network init); ``+test=reset``
   * - 13
     - The pending-write buffer overflows. Holding issue only once the buffer is full is too late, because up to
       four instructions in P to H and one load response can each still need an entry.
     - high
     - Issue, and ``mem_rsp_ready`` in the next cycle, need F >= W + R + 2 free entries, with W the writers in D
       to H and R the responses not yet written. The buffer has 10 entries.
     - ``model/pipeline.m``; ``+test=regfile``
   * - 14
     - The spill never starts at a nodelet with a disabled slot. A free slot whose ``THREAD_ENABLE`` bit is clear
       counts as free, the unpacker cannot use it, and the deadlock of row 1 returns.
     - high
     - Spill when the ingress queue holds 12 contexts and no slot is both free and enabled, the unpacker's own
       free-slot signal.
     - ``model/message.m`` (disabled slot); ``+test=overflow``; ``+test=random`` (seeds 1 to 3)
   * - 15
     - The plain-gate clock multiplexers switch while clocks run. A change of ``test_mode`` or ``scan_en`` can cut
       or add a pulse, so partitions shift or capture a different number of times.
     - medium
     - ``test_mode`` and ``scan_en`` change only while all three clocks are held low, at least 20 ns before and
       after. Capture gives a counted number of ``clk`` pulses. The multiplexers stay plain gates.
     - scan shift simulation (shift, capture, shift)


Review of the change to the plan
--------------------------------

The RTL changed the plan in four ways: six pipeline stages instead of five, no X-stage bypass, THREADS set to 16,
and the memory handshake. The change was reviewed in the same way, against the requirements, the plan and the
change alone. It found no fault in the write-back, the load write or the buffer drain without a bypass, in a load
response against F, in the unpacker, in a slot freed and used again, in the rate with 16 threads and register-heavy
code, in the pending-write hold rule, or in the demand on the cache ports. Its findings are below.

.. list-table:: Review of the change
   :header-rows: 1
   :widths: 3 40 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Spill read-back writes fall outside the argument for having no bypass. If the read-back words took the
       load-response path, several words of one slot could wait in the pending-write buffer at once. The first to
       drain would clear the slot's pending-write flag while others still wait, and the thread could read an old
       register.
     - high
     - Read-back words go to the unpacker's write stage, with its top priority on the write ports, and never to
       the buffer. The slot stays in recv until the tenth word is written, and the responses may come in any
       order.
     - ``model/pipeline.m`` (read-back as a writer); ``+test=overflow`` and ``+test=random`` (seeds 1 to 3),
       spill and read-back with registers checked against the model
   * - 2
     - The hold test would put the ``mem_rsp_valid`` pin into the pick loop. Counting an arriving response in the
       test makes the pick depend on that pin, on the one-cycle path from the status flops back to themselves.
     - medium
     - The test counts the registered ``mem_rsp_ready`` instead, and ``mem_rsp_ready`` follows the same test, so
       the test reads only registers.
     - STA at placement: no path from ``mem_rsp_valid`` to the thread-table status flops
   * - 3
     - A fill word can wait up to four cycles for a cycle in which H reads nothing, because the issue hold that
       makes one enters at P. Words that arrive back to back need a place meanwhile.
     - medium
     - None needed. The four-word line buffer holds the whole line until each word is written.
     - ``+test=workload`` (cold cache, every slot ready); ``+test=config`` (fills under changing code bases)
   * - 4
     - A request channel at half rate caps local accesses. A visit with a home access and two stack stores needs
       three requests every five cycles, more than the 2.5 such a channel gives.
     - medium
     - A two-entry output skid buffer, so one request leaves each cycle while ``mem_req_ready`` is high.
     - ``+test=workload`` (one home store a visit, 5.00 cycles a context). A workload variant with two stack
       stores a visit is not yet in the testbench.
   * - 5
     - A registered copy of ``mem_req_ready`` was safe only under a memory-side rule that the plan did not state,
       and ``mem_req_valid`` could fall before the request was taken. A memory that lowers ``mem_req_ready`` in
       the cycle in which ``mem_req_valid`` rises then loses the request or sees it change.
     - medium
     - ``mem_req_ready`` steers only the output and skid registers, and ``mem_req_valid`` and the request fields
       hold until the transfer, so the memory may lower ``mem_req_ready`` in any cycle.
     - every bench run but ``+test=workload``, in which the memory model lowers ready at random regardless of
       valid; ``+test=random`` (seeds 1 to 3) at 40% to 100% ready
   * - 6
     - With 16 threads the five-cycle rate holds for load-driven migration only up to a read latency of about 55
       cycles (61 ns), about 37 with three ALU instructions a visit, where 32 threads would cover about 135.
     - medium
     - Stated as a condition in the specification (Memory latency and the context rate) and in the integration
       notes. The measured slot time is about 38.5 + L, so the bound is about 41 cycles with 16 threads (missed
       against the plan's 50); about 23 with three ALU instructions and 120 with 32 threads are estimates.
     - ``make latency``: 5.000 cycles a context up to L = 42, 5.197 at 45, 5.54 at 50


Findings of implementation closure
----------------------------------

These cases were found while closing the tile and reading its hand-off package. Runs are named as in the table
of runs, and r15 is the closing ``make signoff`` from an empty build folder.

.. list-table:: Findings of closure and hand-off
   :header-rows: 1
   :widths: 3 40 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The top's chains were stitched at global placement, before the tree. Flops next to each other hang behind
       different entry gates of the same input buffer, up to 100 ps apart, so in shift 3,097 of the clock
       stage's 3,597 hold cells sat on scan inputs, and the top's hold-buffer share was 8.70%.
     - medium
     - After the tree is built, each top chain keeps its flops and its ends and is put in order of leaf buffer,
       the leaves in the order of the placement walk (``flow/lib/restitch.tcl``). The chain definitions are
       written again.
     - r15 clock stage; ``make measure-hold-buffers``; ``make check-chains``, ``make scan-sim``
   * - 2
     - Each nodelet was balanced against the mean of all the top's registers, but its skew is judged against
       the registers that exchange data with it. For an inner nodelet those are 2,896 registers spread over
       116 ps at SS, because the switch's gated input buffers run about 80 ps early.
     - medium
     - Each nodelet is aimed at the middle of its own partners. The spread stays, because the switch's read
       paths from the gated buffers to its output registers need the early clock for setup (runs/r11).
     - r15, ``make measure-clock-skew``
   * - 3
     - Flat timing counted the port budgets from the mean over every register, the nodelets' included, while
       the tile's run counts from the top's registers alone. In shift at FF the reference moved 19 ps and
       ``net_in_init`` missed hold by 10.2 ps.
     - medium
     - The flat run takes the mean over the top's registers, and the integration notes state the reference.
     - ``make measure-flat-timing``
   * - 4
     - The kit's clock gate has a condition on its falling clock arc that drops the clock behind every gate held
       open by ``scan_en``. Read as installed, 5,417 gated registers go untimed in shift, and a plain STA of the
       delivered views times only 4,597 endpoints in shift.
     - high
     - Sign-off reads a copy without the condition, and now so do the flat run and the mode sessions of the
       views. An integrator must read the same copy, as the integration notes say.
     - ``make measure-flat-timing`` (fails if no gate was mended); the STA reading of the views
   * - 5
     - The nodelet's Liberty hold check carries no OCV derate of its internal clock and data paths. Flat timing
       finds 14 port paths into the nodelets that miss hold by up to 6.5 ps at FF in func and capture, where
       the tile's run finds them met.
     - medium
     - Open. The tile's change order must repair hold on nodelet input pins with a margin of about 13 ps over
       the view.
     - ``make measure-flat-timing`` (listed miss)
   * - 6
     - The shift drop analysis set the input activity on tie cell outputs too. A low tie that holds 130 unused
       relay inputs was given 55 uW, and its row end read 11.5 mV against 1.4 mV around it (VSS 1.640%).
     - medium
     - Tie outputs are held at zero activity, and the run fails if one still toggles.
     - ``make measure-shift-ir``; ``make measure-shift-ir-fails``
   * - 7
     - The planned size (106,000 cells) was low. The switch's input buffers alone hold 5,289 flops at the depths
       that the credit loops need.
     - low
     - The specification plans the size from a census by unit (Cell counts). Nothing was padded or cut.
     - the specification's census of r14
   * - 8
     - The tile's clock stage placed 3,187 hold buffers in r14 and 2,847 in r13, and whether a stage repeats was
       not known.
     - low
     - None needed. Run again at 12 threads on r14's grid, global placement and placement gave databases equal
       to r14's byte for byte, and the clock stage gave r14's figures (3,187 hold buffers, -0.65 and +1.86 ps,
       64,731 um2), though its database file is not equal byte for byte (not looked into). The two runs differ
       because r14 changed the grid.
     - the repeat run recorded in runs/r15
   * - 9
     - The chain definitions gave no phase, so an integrator could not tell which chains shift on the falling
       half of the period.
     - medium
     - Each definition gives its shift clock's period and rising edge from the shift-mode constraints, and the
       chain check fails on a moved or missing phase.
     - ``make check-chains``, ``make check-chains-fails``
   * - 10
     - The mode SDC views were resolved with one corner loaded and the kit's clock gate as installed. The shift
       budgets came out 7.4 ps late at SS and the func budgets 3.7 ps early at FF.
     - medium
     - The mode views are resolved with both corners and the mended clock gate. They now lie within 2.1 ps of
       sign-off at every corner.
     - the STA reading of the views
   * - 11
     - The Liberty views carry no OCV derate. Their arcs are 0.951 of the flat path, so a level above that does
       not derate the tile's arcs reads them optimistically.
     - high
     - None in the views, because the model writer ignores the derate. The integration notes require the
       chip's timing to derate the tile's arcs, or flat timing.
     - the comparison of the views with the sign-off paths
   * - 12
     - ``tile_fast.lib`` gives a max clock-tree path for ``clk`` of 235.4 ps, below its min of 324.7 ps.
     - medium
     - None. It comes from the model writer and is listed in the integration notes.
     - the reading of the views
   * - 13
     - The Liberty sessions of the views left SDC files in the hand-off folders that source a file of the sign-off
       installation.
     - low
     - Those sessions write their constraints to a temporary file.
     - the reading of the views
   * - 14
     - The abstract's strap cutter also cuts the nodelet's M6 and the tile's M9 obstructions into pieces. The
       covered area is unchanged.
     - low
     - Not fixed. The fix would change the nodelet's abstract, which the tile's stages hash, and rebuild the tile.
     - the reading of the LEF
   * - 15
     - The floorplan check has no targets for the tile, so the tile's LEF was read against the plan by hand only.
     - medium
     - Open.
     - listed miss
   * - 16
     - Flat timing at FF missed hold by 6.5 ps in func and capture on 14 paths from the tile's inputs into the
       nodelets, which the tile's own run met. The nodelet's Liberty view times hold at its input pins without
       the 5% derates that its internal clock and data paths carry when the tile is timed flat; with every
       derate at 1.0 the two agreed within 1.5 ps.
     - high
     - The tile's flow repairs hold on its memory and chain inputs into the nodelets against a minimum input
       delay 13 ps before the budget's (``constraints/tile/hold_margins.sdc``, read by ``repair_hold`` just
       before each hold repair and never by sign-off or the views).
     - ``make measure-flat-timing`` in the closing run
   * - 17
     - The tile's change order stopped in detailed routing with ``DRT-1231`` (no access point) on the D pin of
       ``u_context_switch.g_nodelet_buffer[1].u_buffer.entry[683]`` after its hold buffers were legalised
       (r15b). Routing the nets of every cell within a micron of a new or moved cell again did not avoid it.
     - high
     - Open. The change order reroutes those neighbours' nets, and if the router still stops, it takes every
       signal wire off (the clock tree's kept, from commit 258b8ba) and routes the whole tile again along the
       updated global route. On r15b's routed tile that second route passed the pin and reached 1,880 markers
       after its second pass, and was then stopped to free its cores. In r16 the stop came on another pin
       (``u_network_buffer.entry[931]``, SE) in both forms of the change order, and the first form's whole-tile
       route ended at 661 markers, 437 of them on clock-tree nets against the rails (runs/r16). From commit
       c76564c the clock tree's non-default rule is taken off before the change order's route, and a stop on
       ``DRT-1231`` takes off the wires of the named cell's nets and routes again (up to three times) before
       the whole-tile route. In r17 and r18 the route met no ``DRT-1231`` and ended at 0 markers in about 11
       minutes; the retry itself has not been exercised on the tile.
     - r16's change order (fails); r17's and r18's (0 markers)
   * - 18
     - The flow's margin constraints, first read with the budgets by every stage, stopped the change order at
       its second reading of the budgets: the sign-off helper refuses to set ``scan_in[8]``'s input delay again
       once a delay on another clock with a reference pin is on it.
     - low
     - The margins are read only just before each hold repair, after which no stage reads its constraints.
     - the change order on r15b's routed tile
   * - 19
     - r16's signed-off tile carried 643 markers that the router of its change order had left, 51 of them shorts
       (21 between signal nets, 25 between a signal net and a rail), the rest mostly the clock tree's
       non-default spacing against the M1 and M2 rails. Sign-off's design-rule deck runs on a sample of the
       die's windows and passed, and no check of the project read the router's count.
     - high
     - The change order takes the clock tree's non-default rule off before its route (sign-off holds those nets
       to the LEF's spacing), answers ``DRT-1231`` by taking off the wires of the named cell's nets and routing
       again, and routes the nets of any leftover marker once more. ``make measure-route-markers`` fails when
       the last route of either level leaves a marker (r16's tile: 643).
     - r17's change order (0 markers), ``make measure-route-markers`` and ``make measure-route-markers-fails``
   * - 20
     - Flat timing missed hold at FF by 0.60 ps from ``mem3_req_ready`` into nodelet 3 (r16). Hold repair had left
       the pin ``u_nodelet3/mem_req_ready`` below its margin with no buffer on it (``RSZ-0064``), in r16 and again
       at a margin 7 ps larger; the tile's sign-off passed the same path at +8.5 ps.
     - high
     - An endpoint that hold repair leaves below its margin at the fast corner takes a BUFx2 in front of its pin
       where setup to the pin has the stage's aim and 40 ps to spare (r17: ``u_nodelet3/mem_req_ready`` and
       ``u_nodelet0/mem_req_ready``).
     - r17's ``make measure-flat-timing``
   * - 21
     - Two faults of r17's first change orders: the router's command, given to ``tee`` in braces, kept
       ``$out`` unsubstituted, so the route that had converged to 0 markers failed to write its report
       (``ODB-0269``) and the stage fell back to a whole-tile route; and the leftover-hold step read path objects
       that its own buffer insertion had deleted (signal 11).
     - medium
     - ``tee`` gets the command as a list; the leftover endpoints are read by name before any insertion.
     - r17's change order
   * - 22
     - A load or store that names a register above 15 was performed. A thread at ``CODE_BASE`` + P runs
       ``LW x16, 0(x3)`` (0x0001a803) with x3 homed at its own nodelet: the decoder raised ``load`` (or
       ``store``) beside ``finish``, so the nodelet sent a store of zero to x3's address and freed the slot. The
       same held for ``LW x5, 0(x17)`` and ``SW x16, 0(x1)``, while every other illegal encoding sent nothing.
     - high
     - The decoder gates every class that acts (``load``, ``store``, ``branch``, ``jump``, ``jump_register``)
       with ``legal``, so an instruction that ends the thread does nothing else. The RTL of commit d8a371a,
       laid out again in r19 (nodelet) and r20 (tile), both signed off.
     - ``+test=illegal_register`` (fails on the decoder before d8a371a with stores of zero at the local home)
   * - 23
     - The tile's global route stage ended at -397 ps on the current RTL (r19). At the placement density of
       0.45, the center could not hold the top's logic, so global placement put 854 cells of the switch's input
       buffers for the outer nodelets in the 4.6 um band under the inner nodelets. After the clock stage, the
       router took their nets to the center round the nodelets: -722 ps at the first global route.
     - high
     - The tile is placed at a density of 0.60 (commit 8b691e5). The center then holds every switch cell, and
       the bands hold only the memory-port buffers.
     - r20's first global route after the clock stage (-31 ps, no overflow) and ``SIGNOFF PASS tile``
