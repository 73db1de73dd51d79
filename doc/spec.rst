Abacus-RTR specification
========================

Abacus-RTR is the router of one node of an 8x8x4 torus in a scale-up training accelerator. It moves one 128-bit flit per port per cycle at 850 MHz over six torus links and one local port, and routes every packet in two phases through an intermediate node that the source router chooses. It is one flat block, ``abacus_rtr``, built in ASAP7 with seven SRAM macros. The ports, registers and their timing are given in the Abacus-RTR interface document. This document gives the structure behind them and derives the main sizes and margins.

Routing
-------

Routing is oblivious and has two phases, following the reference paper on fault-tolerant routing through intermediate nodes (Section II, The Methodology). Each phase is dimension-ordered (X, then Y, then Z) and minimal around each ring, and a tie at half the ring goes in the positive direction. Phase 0 runs on virtual channel 0 to the intermediate node. There the packet changes to phase 1 and virtual channel 1 inside the router, without ejection, and runs on to the destination. Firmware computes four candidate intermediates per destination off-line so that both phases avoid failed links, and the injection unit picks one of them for each packet.

Within one phase, dimension order leaves no dependency cycle between rings. The cycles that remain lie inside each ring and are broken by bubble flow control. The two phases use separate virtual channels, and phase 1 never feeds phase 0, so the phase change adds no cycle.

Flow control
------------

Slots
~~~~~

Each virtual channel of a link input holds 7 slots of 9 flits, which is 63 of the 64 flits that its half of the queue SRAM stores. A packet takes one slot whatever its length. The sender counts free slots per output and channel, and the receiver returns one slot when a packet's tail leaves its queue.

Counting free space in flits is not safe. Short packets can split the free space of a ring so that no 9-flit packet fits anywhere, and the ring then deadlocks with free flits in it (design-review finding R1). The message-level protocol model shows this deadlock with the bubble counted in flits and its absence with slots.

Bubble rule
~~~~~~~~~~~

A packet that stays in its ring (same dimension and phase) needs one free slot downstream. A packet that enters a ring needs two, one for itself and one that stays free as the ring's bubble. Packets enter a ring at injection, at a turn into a new dimension, and at the phase change. The rule applies to link outputs only. Ejection takes a packet out of the network, so it needs room for the whole packet in the ejection buffer and nothing more (finding R3).

Slot credit loop
~~~~~~~~~~~~~~~~

The loop runs from the allocation that takes a slot to the first allocation that can use the slot again. With an Abacus-RTR as neighbor and no contention, counting the allocation cycle as ``A``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - ``A``
     - Allocation, the count falls at the end of the cycle
   * - ``A+2``, ``A+3``
     - Head and tail of a 2-flit packet at the output pins
   * - ``A+6``, ``A+7``
     - Head and tail on the neighbor's crossbar (its bypass path, 4 cycles from its pins)
   * - ``A+8``
     - Slot pulse at the neighbor's ``out_credit`` pins
   * - ``A+9``
     - Slot in this router's port register, the count rises at the end of the cycle
   * - ``A+10``
     - First allocation that sees the slot

The loop is therefore ``L = 10`` cycles, and the neighbor returns a slot 5 cycles after the packet's tail leaves this router's pins. A stream of 2-flit packets at one flit per cycle is allocated every 2 cycles. At an allocation, the slots of the packets allocated in the previous ``L - 1`` cycles are still out, which is ``floor((L-1)/2) = 4``, so 3 of the 7 slots are free. Turning and injected packets need 2, so the stream runs at full rate, and would still do so with a loop of up to 12 cycles. A loop of 13 leaves one free slot and halves the rate of entering packets. The bypass from the port register to an empty head buffer is what keeps the neighbor's part of the loop at 4 cycles. Without it, the path through the SRAM adds 1 to 2 cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Content
   * - link input unit (``link_input``)
     - 6
     - port register, route compute, packet descriptors, queue with pair registers, head buffers and bypass, request, slot returns
   * - queue SRAM (``fakeram7_64x256``)
     - 6
     - 64 words of two flits, 32 words per virtual channel
   * - injection unit (``injection``)
     - 1
     - local receive, injection FIFO, look-up and stamping, route compute, request
   * - injection SRAM (``fakeram_256x64``)
     - 1
     - one word per destination: four candidates and a sequence number
   * - switch allocator (``switch_alloc``)
     - 1
     - 7x7 wavefront, slot counters, ejection room, held grants
   * - crossbar (``crossbar``)
     - 1
     - 7:1 multiplexer per output into the output registers
   * - ejection unit (``ejection``)
     - 1
     - ejection buffer and the ``noc_out`` register
   * - register block (``reg_block``)
     - 1
     - register port front end on ``clk_reg``, registers on ``clk_core``

Link input unit
~~~~~~~~~~~~~~~

The port register captures the link pins in every cycle. Route compute runs on a head in the port register, and its result (output port, output channel, slot class and length) goes into a descriptor queue of 8 packets per channel, beside the SRAM. The descriptor of the next packet is therefore ready while the current packet's tail is still in the head buffer, which lets back-to-back 2-flit packets leave with no idle cycle. Flits are never read back from the SRAM for routing.

Each channel's flits are kept in order in three places: the head buffer (oldest), SRAM words, and the pair register (newest). A flit at an even position of its channel waits in the pair register, and the flit at the next odd position is written together with it as one SRAM word. The tail bit of every position is kept in flops beside the SRAM. The single SRAM port serves one access per cycle, in this order:

1. A write, when a flit at an odd position arrives.
2. Otherwise a read of one word for a channel that has a whole word queued and a free head-buffer entry, counting a word still being read. The channel on the crossbar goes first.

A flit alone in the pair register moves to the head buffer when it is the oldest of its channel and no flit of its channel arrives in that cycle. A flit for a channel with nothing queued goes straight from the port register to the head buffer (the bypass).

Head buffer depth
~~~~~~~~~~~~~~~~~

The channel on the crossbar needs one SRAM read every two cycles, and data read in cycle ``t`` can leave in ``t+2``. Writes take at most two cycles in a row, because two completed pairs leave both channels at an even position. The read decision uses the head-buffer occupancy from registers, so that the grant never reaches the SRAM pins. The worst case is a buffer one flit short of room for a word that then waits through two write cycles. It must still cover every flit that leaves before the next read's data lands, which needs ``D - 1 >= 5``, so each channel's head buffer holds ``D = 6`` flits (3 words). An exhaustive search over input patterns, with the sending channel switching at any cycle, gives the same depth.

Switch allocator
~~~~~~~~~~~~~~~~

Every input presents at most one request per cycle from registers: the output, the output channel, the slot class and the length. The allocator takes a request when the input holds no grant or its tail is crossing in this cycle. An output is free when it holds no grant or its owner's tail is crossing. A request is eligible when its output is free and, for a link output, the output channel has one free slot (continuing packet) or two (entering packet), or, for the ejection output, the ejection buffer has room for the whole packet.

Eligibility alone does not bound a wait. A packet that needs two slots can wait as long as continuing packets take every returned slot one at a time, and a long packet can wait at the ejection output as long as shorter ones take the room as it comes back. The rotating priority cannot help, because it only chooses among eligible requests. The allocator therefore keeps reservations, with the state below for each input channel (the two queues of a link input, and the injection FIFO as channel 0) and for each output.

.. list-table::
   :header-rows: 1

   * - State
     - Per
     - Content
   * - wait count
     - input channel
     - cycles in which the allocator took the channel's request (the input held no grant, or its tail was crossing) and did not grant it, up to ``WAIT_LIMIT`` (32); cleared by a grant of the channel
   * - wait target
     - input channel
     - the output, the output channel and the slot class of the channel's request, as last offered
   * - hold level
     - input channel
     - 1 once a reservation of the channel ran out and its output returned a slot or place during the cooling that followed, up to ``HOLD_DOUBLINGS`` (1), and 0 from the channel's grant
   * - reservation held
     - input channel
     - the output channel that the channel holds reserved, shown to the link input
   * - owner
     - output
     - input and channel, the reserved output channel, the owner's slot class and hold level, and the previous owner for the rotation
   * - hold count
     - output
     - cycles since the reservation started or the reserved output channel last returned a slot (the ejection buffer a place)
   * - cooling
     - output
     - the ``COOLING`` (64) cycles after a reservation ran out, and the channel whose reservation it was

A channel whose count has reached the limit, that holds no reservation and is not granted in this cycle, claims the output of its wait target when the output has no owner and is not cooling, or when its owner is granted in this cycle. The input's channels are offered in turn, so the claim reads the wait target rather than the request of this cycle, and a channel at the limit claims in any cycle. Among claimants of one output, inputs are taken in rotating order from the one after the previous owner. Where both channels of one input claim it, the channel that did not own it last is taken. While an output is reserved, the mask bars every other input from the reserved output channel. It bars them from the output's other channel only in the cycles in which the owner has the free slots that its slot class needs. Barring only the reserved channel is not enough: packets of the other channel can hold the output in exactly the cycles in which the owner's input offers the owner, since the input's offers alternate with its other channel's grants. Barring the other channel for the whole reservation is too much, because an owner that waits for slots would then also stop the other channel's ring at this router, and in a loaded ring that couples the two rings' stalls. The ejection output has one channel, and its reservation bars it to every other input. The owner's other channel is barred at the link input, for the reserved output channel only, which keeps that request off the target before it reaches the allocator, because the request's channel bit arrives late from the far inputs and is kept off the eligibility path. A request that the link input had already registered can still take the reserved output channel once, in the first cycle of the reservation.

The reservation ends at the owner channel's grant. The grants of the other channel end neither the reservation nor the wait count, so a channel whose input keeps sending the other channel's packets still reaches the limit and keeps its reservation. The reservation also ends by time: it runs out when the hold count reaches the hold time with no return in that cycle. The hold time is ``HOLD_LIMIT`` (64) shifted left by the owner's hold level, so 64 or 128 cycles, and a reservation runs out only where the output returns nothing for that long. After a run-out the output takes no new reservation for ``COOLING`` cycles, so that continuing packets can take the slots that the owner held. A run-out clears no wait count. The channels at the limit keep their place in the rotation, in which the owner of the reservation that ran out comes last.

The hold level of the channel whose reservation ran out rises when the reserved output channel returns a slot (the ejection buffer a place) during the cooling, unless that channel is granted first, and it falls to 0 at the channel's grant. The return tells a slow output from a ring held up by reservations. A neighbor that returns one slot every G cycles, with G from 65 to 128, lets a reservation run out 64 cycles after a return, and returns the next slot within the cooling, so the next hold of 128 cycles serves it. In a loaded ring where every router holds its continuing packets back for an entering packet, no slot comes back anywhere until a reservation runs out. The freed slot then moves back through the ring, and it returns to the router whose reservation ran out only after it has passed every other router, each of which can hold it for a hold time. The hold time there stays at 64 cycles, and the ring moves at least once per hold time and in every cooling window. The level belongs to the waiting channel rather than to the output, because another owner's grant would otherwise reset it before the slow channel's turn came again. An output that returns slots more than 128 cycles apart is not served. A hold long enough for it would let a ring held up by reservations stand just as long.

The time limit is what keeps reservations from deadlocking a ring. If every router of a ring held its continuing packets back for an entering packet with no time limit, no slot would come back anywhere. A reservation never lets a packet take a slot that the bubble rule forbids. The testbench's ring of eight routers, each injecting back to back, fails when 1,000 cycles pass with no delivery in the ring. The message model checks these rules (Protocol models), and the interface document gives the bound on a wait, and on how long a reservation holds a continuing packet back, that follows from them (Bubble rule).

The reservation logic starts from registers only, the registered grant included, so that nothing is added behind the wavefront. The mask is a register per output and input. The bar of each output channel combines it with the owner's channel and slot class and the registered slot flags, all from registers, and enters on the data side of the slot multiplexer as before. A reservation stands from the second cycle after its channel reached the limit at the earliest, and ends in the cycle after its owner's grant.

The 7x7 wavefront has a leading diagonal that moves on in every cycle with a grant (finding R4). Because every input requests one output, the row tokens never block, and the column tokens are computed in parallel rather than rippled. The grant and the one-hot crossbar selects are registered, and both stay held until the tail crosses. The slot counts and the ejection room are taken one cycle after the grant. The output is still held in that cycle, so no allocation sees the old count. The eligibility flags (one slot, two slots, room for each length) are registered beside the counts, so the allocation cycle starts from flops.

Crossbar
~~~~~~~~

Each output has a 7:1 multiplexer of 132 bits (flit, valid, type and channel) into its output register, selected by the registered grant. The link output registers drive the pins with no logic after them. Output 6 feeds the ejection unit. The length is not carried, because no output uses it, so the plan's 136-bit inputs become 132.

Ejection unit
~~~~~~~~~~~~~

The ejection buffer has 13 places: 12 entries and the ``noc_out`` register. A flit goes straight to the ``noc_out`` register when the buffer is empty. The room loop runs from the allocation in cycle ``A`` through the grant (``A+1``), the crossbar register (``A+2``), the ``noc_out`` register (``A+3``) and the registered return pulse (``A+4``), so the first flit's place can be used by an allocation in ``A+5``. A second packet is allocated in the cycle its predecessor's tail crosses. For back-to-back 9-flit packets that is ``A+9``, when the predecessor's first 5 places have come back, so ``D - 9 + 5 >= 9`` and ``D >= 13``. In general 4 places are always in flight and the longest packet needs 9, so ``D = 9 + 4 = 13`` carries one flit per cycle at ``noc_out`` for back-to-back packets of every length. With 12 places, 9-flit packets lose cycles. Under the bubble rule the buffer would have to hold two maximum packets and would still cap 2-flit packets at 40% (finding R3), which is why ejection is exempt.

Injection unit
~~~~~~~~~~~~~~

Packets from ``noc_in`` enter a FIFO of ``INJ_FIFO_DEPTH`` flits. For each head the unit reads the destination's word in the injection SRAM, picks a candidate, stamps the head, and writes the word back with the sequence number incremented. The SRAM has no write mask, so every write replaces the candidates and the sequence number together. The injection unit is the only writer, and a firmware access is one more read-modify-write in the same pipeline.

.. list-table:: Injection pipeline (cycle 0 is the ``noc_in`` transfer)
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - IN
     - Flit written into the FIFO
   * - 1
     - RD
     - SRAM port arbitration, look-up read of the oldest head without a look-up
   * - 2
     - MG
     - Read data merged with pending writes, candidate picked, stamp registers loaded, write-back queued
   * - 3
     - RC
     - Route compute on the stamped head, request queued, write-back usually issued
   * - 4
     - SA
     - Request presented, stamped head in the crossbar register
   * - 5
     - ST
     - Grant, head on the crossbar
   * - 6
     - OUT
     - Head at the link output pins

The SRAM port serves, in order of priority, a pending firmware read, the oldest pending write, and a look-up read. A look-up read starts only when no write is pending and there is room for its request downstream. The pending-write queue has two entries, each a whole word. Every read is merged in its MG cycle with the youngest pending write to the same address, else the older one, else the SRAM data. Writes go to the SRAM in the order of their reads, so every read-modify-write ordered before a read is either in the SRAM or in the queue when that read merges. No sequence number is repeated or skipped, and no candidate write is lost (finding R2).

A firmware access takes the port with priority, merges like a look-up, and completes 3 core cycles after its request. A ``CAND`` write stores the new candidates with the merged sequence number, and a ``SEQ`` write stores the new number with the merged candidates. The candidate is chosen by bits ``[1:0]`` of a 16-bit Fibonacci LFSR (taps 16, 14, 13 and 11, reset value ``0xace1``) that advances every core cycle.

At one look-up and one write-back per packet, the port is busy in every cycle with back-to-back 2-flit packets, and 2 cycles in every ``L`` for ``L``-flit packets. Injection reaches one flit per cycle for every length from 2 to 9 with a FIFO of at least 6 flits. A FIFO of 5 gave 85.5% with 2-flit packets, and one of 4 gave 66.5% to 90%.

Register block
~~~~~~~~~~~~~~

The front end on ``clk_reg`` captures a request and raises a request level. The core synchronizes it through two flops, copies the request fields (stable while the level is high), performs the access, and raises an answer level with the read data held in a core register. The front end synchronizes the answer, captures the data, and raises ``reg_ack``. A third level, ``busy``, runs from the core to the front end while an access is in the core, and the front end accepts a new request only when both ``busy`` and the answer are low on its side. Without it, a register-domain reset during a slow SRAM access would let a new request start while the old answer was still on its way, and the old answer would complete the new access with the wrong data. The two synchronizers of ``busy`` are not reset by the register-domain reset for the same reason.

Pipeline and latency
--------------------

Latency counts from the cycle in which a head is valid at the input pins (for ``noc_in``, its transfer cycle) to the cycle in which it is valid at the output pins (for ``noc_out``, with ``noc_out_valid`` high). A head that finds its channel empty and its output free takes the bypass:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Link input to link output
     - ``noc_in`` to link output
   * - 0
     - head at the input pins
     - transfer into the injection FIFO
   * - 1
     - port register, route compute
     - look-up read of the injection SRAM
   * - 2
     - descriptor and head buffer
     - merge and stamp
   * - 3
     - request register
     - route compute, request queued
   * - 4
     - grant, head on the crossbar
     - request register, head in the crossbar register
   * - 5
     - output register, head at the output pins
     - grant, head on the crossbar
   * - 6
     -
     - head at the output pins

The ejection unit adds its ``noc_out`` register after the crossbar's output register. A head that finds its channel busy goes through the pair register and the SRAM, and leaves 1 to 2 cycles later than on the bypass, behind the flits ahead of it.

.. list-table:: Uncontended header latency, from the bench's ``latency`` run
   :header-rows: 1

   * - From
     - To a link output
     - To ``noc_out``
   * - a link input
     - 5
     - 6
   * - ``noc_in``
     - 6
     - 7

Every port pair is within the 10-cycle bound, with 3 to 5 cycles to spare. The allocation loop has no stage to spare by design, and a wire stage between the queues and the crossbar could still be bought from the spare cycles if the layout needs one.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 1.176 ns (850 MHz)
     - everything but the register port front end
   * - ``clk_reg``
     - 10 ns (100 MHz)
     - register port front end, asynchronous to ``clk_core``

Each reset pin asserts two flops with an asynchronous clear in its own domain, which release synchronously, and one plain distribution register follows them. The logic uses the distributed reset synchronously, because the kit's scan flops have no asynchronous reset. The synchronizer flops stay out of the scan chains. The edge counts of the interface document follow from this chain: the distribution register falls one edge after the pin and the logic resets at the next edge (``F2``), and after the pin rises the synchronizer needs two edges and the distribution register one, so the logic runs from ``R4``.

The crossings between the domains are the register block's three levels, each through a two-flop synchronizer, and the request fields and read data, which are held stable while the level that qualifies them is high.

In ``shift`` mode both clocks run at 10 ns from the tester and ``scan_en`` is high. There are 16 scan chains. Chains 0 to 14 hold the ``clk_core`` flops, and chain 15 holds the ``clk_reg`` flops. Flops are swapped for scan flops after the floorplan and stitched by location after the first global placement. No chain ends on a synchronizer's first stage. Clock gates are the kit's ICG cell behind one wrapper, with the enable from the register bank's load condition and the test enable from ``scan_en``.

Protocol models
---------------

Three Murphi models check the protocols before and beside the RTL. ``make model`` runs them with rumur, outside CI, in about six minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Checks
     - States
   * - ``messages.m``, slots counted
     - 3-node ring, 2 channels, 3 slots on channel 0 and 2 on channel 1, packets of 1 and 2 flits, reservations of the ring output for either channel that end by time
     - slots conserved, no arrival at a full queue, no state where nothing moves, the network always drains
     - 1,618,780
   * - ``messages.m``, flits counted
     - the same, entries on channel 0 only
     - must fail: finds the deadlock of finding R1 in 13 steps
     - about 150,000 to 3,800,000, varying by run
   * - ``messages.m``, reservations without a time limit
     - the same, a reservation ends only with its owner's grant
     - must fail: every node's source reserves its ring output and holds back the packet that could free a slot, in 6 steps
     - 9,152
   * - ``pipeline.m``, allocator
     - one output, 2 channels, 3 slots, 2-stage credit wire
     - count plus slots in flight plus slots held equals the total, no class-2 grant on the last slot, no grant from a stale count
     - 912
   * - ``pipeline.m``, injection
     - 2 destinations, 2-bit sequence numbers, 1-bit candidates
     - stamps and firmware reads match the order of port wins, no number repeated or skipped, no candidate write lost, no pending-write overflow, firmware completes
     - 22,592

The message model takes a ring of three nodes because four did not finish in five minutes, and three slots on channel 0 because three is the smallest count that shows the deadlock when flits are counted. With two slots an entry needs an empty queue, and counting in flits then gives no deadlock. Channel 1 has two slots per queue, so an injection or a phase change onto channel 1 needs the queue downstream empty, and a channel-1 queue never holds three packets. With three slots on both channels the model reached over 9.5 million states, and its liveness check then ran well past five minutes. Every packet carries a hop count. A channel-0 head continues or changes phase, and a channel-1 head continues on channel 1 or is ejected. The phase change gives a packet either count. Injection and a turn into the ring share one rule on each channel. With slots counted, the model keeps no packet length, because no rule reads it. The model keeps no ejection buffer, because a full buffer only delays an ejection and the search already takes every order of moves.

Each node's ring output holds at most one reservation, for one of its two channels, and the model keeps its owner: the node's entering source, the phase change at the head of the ring input's channel-0 queue (for channel 1), or the continuing packet at the head of the ring input's queue of that channel. A packet reserves only while it wants the output channel and lacks its slots. A reservation bars its own channel to every packet but its owner, and the output's other channel to the other input only while the owner has the slots that it needs. The ring input's two queues are one input, as in the RTL, so the owner's other queue is not barred on the other channel. The reservation ends at its owner's move, or at any moment, which covers both hold times. Cooling is not kept, because it only blocks new reservations and the model is never forced to reserve. A reservation that can still end does not count as a state where nothing moves, because the state after its release is checked in turn. With the time limit, the reservations add states but no failure, and they cannot add one, since every stuck state then holds no reservation and is reached without them. The untimed variant is what checks the bars. It deadlocks in 6 steps: each node injects one channel-1 packet for one hop, which leaves one free channel-1 slot at every node, and each node's source then reserves channel 1 of its output and holds back the continuing channel-1 packet of its ring input, while no node has the two slots that its source needs. The counterexample is kept in ``tests/cases/messages_untimed_deadlock.trace``.

An entering source or a phase change reserves only while a continuing packet of its channel could move, which keeps the run within five minutes (about 9.9 million states otherwise). Taken earlier, its reservation holds nothing back until then, so the restricted rule reaches every stuck state. The model leaves out reservations of the ejection output, which hold back only packets that leave the ring, and the one cycle in which a request that the link input had already registered can take a reserved channel. The entering inputs of a node are modeled as one source and are not held back from each other, which hides nothing because they need the same two slots as the owner. The model has no time, so it does not show how fast a loaded ring moves under the reservations or that continuing packets move during cooling, because the liveness check has no fairness. The ring bench covers these (Switch allocator).

The message model leaves out order within a channel, which its whole-packet FIFO queues cannot break, the credit delay, which only lowers the sender's count and so cannot cause a deadlock or an overflow (the pipeline model covers the credit wire), and a phase-0 packet ejected at an intermediate equal to its destination. The bench covers these. The pipeline model leaves out reset, the LFSR, the stamp register, the ejection room and the wavefront, whose collisions it takes as a free choice between the two channels.

The injection model follows the RTL's stages rather than the plan's fixed write stage. Write-backs wait in a two-entry buffer behind firmware reads, and look-ups wait until the buffer is empty, so look-ups run at most once every two cycles, which is exactly the rate of back-to-back 2-flit packets. Forwarding takes the youngest pending word whole rather than merging fields, which is equivalent because every pending word was merged from a read that had already seen all earlier writes. The allocator model showed that the count, reduced one cycle after the grant, is safe only because a head is never a tail: with 1-flit packets a grant reads a stale count.

A firmware access completes before its write-back reaches the SRAM, and forwarding covers the gap. A core reset in that gap of one or two cycles can drop an acknowledged write, which is why firmware rewrites the injection SRAM after a core reset.

The counterexample of the flit-counting variant is kept in ``tests/cases/messages_flit_deadlock.trace``. Nine entries and four continuing moves leave each channel-0 queue with 5 of its 6 flits full, every head a 2-flit packet, and 3 flits free in the ring where an entry needs 4. The bench's ``slots`` run replays the full-size form of this case with slots counted.

Link restart model
~~~~~~~~~~~~~~~~~~

A third model, ``link_restart.m``, checks the link restart of release 1.1 (Link restart, below) on two link ends. Both ends step together, one cycle at a time, with registered outputs. Each direction of the link is a shift register of ``DELAY`` stages that carries the flit kind (idle, head, tail, restart marker, ready marker) and the credit bit, so flits and slot pulses have the same delay. In every cycle the model chooses freely, for each end, whether a core reset starts or ends, whether firmware sets the enable bit, whether a packet leaves, and whether a tail leaves the queue. Each end may be reset twice.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Checks
     - States
   * - ``link_restart.m``
     - two link ends, one channel, 3 slots, a link of 2 cycles each way, packets of 2 flits, two core resets per end, each end held in ``restart`` for 4 cycles after its reset
     - no arrival at a full queue, slots conserved, each count equal to the neighbor's free slots on a quiet link, no marker, flit or credit where the state does not expect it, open packets closed within 3 cycles, both ends in ``run`` within 12 cycles of both enable bits
     - 244,305
   * - the same, a ready marker counted as sent only from the next cycle
     - as above
     - as above
     - 243,723
   * - the same, a link of 3 cycles and 2 slots
     - as above
     - as above
     - 267,418
   * - the plan without the hold
     - as the first row, no hold
     - must fail: a stale ready marker reaches an end that has left ``ready``, in 11 cycles, and with that check off the slots are no longer conserved
     - 3,079 and 6,393
   * - the first plan, one request and one answer
     - as the first row, no hold
     - must fail: an end counts two announcements of its neighbor (finding L1)
     - 2,685
   * - the 1 GHz grade's hold
     - as the first row, a link of 3 cycles, each end held in ``restart`` for 4 cycles
     - as the first row
     - 1,290,779
   * - the 850 MHz grade's hold on the same link
     - as the first row, a link of 3 cycles, a hold of 2 cycles
     - must fail: the stale ready marker of the plan without the hold, in 14 cycles, and with that check off the slots are no longer conserved
     - 7,578 and 31,493

The plan as written fails. A ready marker can still be on the link when its sender is reset. The other end takes that stale marker, enters ``run``, announces its free slots, and returns to ``ready`` when the new restart markers arrive. The reset end, its enable bit set again, reaches ``run`` on the other end's earlier ready marker, counts the abandoned announcement, and grants a packet before the other end's new ready markers clear its count. That packet arrives in the other end's new session, which has already announced the whole queue, so the counts end one slot above the free slots and a later packet overflows the queue. The counterexamples are kept in ``tests/cases/link_restart_stale_ready.trace`` and ``tests/cases/link_restart_stale_slots.trace``. An end must therefore stay in ``restart`` for the link's round trip after its core reset. The smallest hold that passes is twice the one-way delay less 3 cycles, at delays of 2, 3 and 4 cycles, and the router holds every link for 1,024 cycles. Closing a session on a ready marker that follows traffic in ``run`` was tried instead and still overflowed the count.

The 1 GHz grade holds every link for 2,048 cycles instead of 1,024, because a link's delay is fixed in nanoseconds and so takes more cycles at 1 GHz. A 550 ns link is 550 cycles, which 1,024 cycles do not cover. The model cannot run links of hundreds of cycles, so it checks the doubled hold at a small scale. In the model a hold of ``H`` covers a delay of up to ``(H + 3) / 2`` cycles. A hold of 2 then stands for the 850 MHz grade's and covers a link of 2 cycles, and the grade's hold of 4 covers 3. On a link of 3 cycles the hold of 4 passes every check, and the hold of 2 fails in the same way as the plan without the hold. The pair nearer the grade's proportions, a link of 4 cycles with holds of 4 and 8, was run once outside ``make model``. The hold of 4 failed on the stale ready marker, and the hold of 8 passed in 5,744,847 states but took 385 s, which is over the five-minute limit. That pair is therefore left out of ``make model``, and the rule at delays above 4 cycles is taken from the smaller runs.

The model leaves out the second channel, whose queue, count and pulses are independent of the first, slots beyond 3, packets longer than 2 flits, the time that closing takes (which only delays ``ready``), the latency from grant to pins, the ``CLOSED``, ``GIVEN_UP`` and ``DROP`` counts, the register port's timing of the enable bit, and more than two resets per end. The bench covers these. The model relies on three properties of the RTL, which the bench checks: flits and slot pulses have the same latency up to the count, a core reset holds the link outputs low for at least one cycle, and at least one restart marker leaves before an end can leave ``restart``. A grant in the cycle after a restart marker is allowed, as the registered eligibility allows it in the RTL.

Link restart (release 1.1)
--------------------------

Release 1.1 adds an in-band restart of each link, so that a core reset of one router no longer needs a reset of the whole torus. The protocol, the link registers and the bring-up are given in the interface document (Link restart). The change is a functional ECO on release 1.0's routed database. The RTL and testbench changes are patches in ``eco/link_restart/`` that make applies to a copy of the sources under ``build/abacus_rtr_restart/src``.

Each link input unit holds a link end (``link_state``) with the three states of the protocol and a fourth, internal state for closing and draining, which reads as ``run``. Markers are decoded from the pins into registers beside the port register, so the state machine starts from flops. In ``restart`` and ``ready`` the unit takes no flit into its queue. A restart marker in ``run`` hands the open packets to a fill mask, and the unit then writes one filler flit per cycle into the lower open channel through the queue's normal enqueue path, with a tail when the count of flits left in the packet reaches zero. The SRAM data path and the queue are unchanged, and the filler flits carry whatever the port register holds. Each channel counts the packets that it holds from head to departing tail. On entering ``run`` the unit owes the neighbor 7 less that count, and it sends one pulse per cycle while it owes any. A departing tail adds to the debt, so a tail that meets the announcement is paid in a later cycle, and with no debt the pulse has release 1.0's timing.

The allocator holds a link's slot counts at 0 while the link is not in ``run`` and in every cycle with a marker, in the registered next-state logic of the counts and their eligibility flags. Nothing is added between the requests and the grant. A grant made in the cycle of a restart marker takes its slot one cycle after the counts went to 0, so the allocator adds that take to ``GIVEN_UP`` instead of subtracting it, and the counts never wrap. A copy of the link outputs' busy flags tells each link end when its output is free. The link output registers send the marker of a state one cycle after the state, and only while the output holds no grant, so a marker only sets the type and channel bits. The output's clock gate is enabled for a marker as for a flit.

A single counter holds every link in ``restart`` for 1,024 cycles after the core reset (the restart hold). The link model shows that an end must stay in ``restart`` for the link's round trip. Counting the output register, the pins and the marker register at each end, a hold of ``H`` cycles covers a one-way delay between the pins of up to about ``H/2 - 3`` cycles, so 1,024 cycles cover 500 cycles with margin.

After both ends enter ``run``, each count reaches the neighbor's free slots within the announcement, at most 7 cycles, and the link's one-way delay. A restart adds nothing to the steady-state slot loop of 10 cycles.

In releases 1.1 and 1.2 ``GIVEN_UP`` adds 7 less each count, so a restart that comes before the neighbor's first seven pulses have been counted also reports the slots still missing from them as given up. Release 1.3 corrects this in the allocator. Each channel of each link output keeps the slots still missing from its first seven pulses after entering ``run``. The figure is 7 while the counts are held at 0, falls by one with each pulse, and stays at 0 from the seventh pulse on. A restart marker in ``run`` then adds, for each channel, 7 less the channel's count less its missing slots. With ``p`` pulses and ``s`` packets sent on a channel, the count is ``p - s``. Below 7 pulses the missing slots are ``7 - p`` and the figure is ``s``, every packet sent. From 7 pulses on, the ``p - 7`` later pulses returned packets of this end, and the figure is ``s - (p - 7)``. The grant made in the marker's cycle is added one cycle later, as before. The figure stays within 0 to 14, so ``given_up`` keeps its 4 bits, and the saturation of ``GIVEN_UP`` at 255 and the clearing write are unchanged.

The missing slots take 36 flops, 3 per channel (``missing`` in the allocator). They are fed only from registers that release 1.2 already has: the registered slot pulses and markers of each link input (``slot_return``, ``restart_in``, ``ready_in``) and the link state (``u_state.state``, which gives ``link_down``). The subtraction sits between release 1.2's figure (``given_next``) and the ``given_up`` registers, so the logic behind those registers is unchanged and the correction can be wired on the release 1.3 base from its spare cells, in metal alone. The flops have no reset, since the counts are held at 0 throughout a core reset and that sets them to 7.

The plan estimated 1,500 added cells, 2.0% of the 75,966 cells after repair and 2.9% of the 51,555 synthesized. Synthesis of the copy gives 53,107 cells against 51,562 for release 1.0 with the same settings (+1,545, +3.0%), and 300 new register bits. No register of release 1.0 is removed or renamed.

1 GHz speed grade (release 1.2)
-------------------------------

The 1 GHz grade, ``abacus_rtr_1g``, is release 1.1's router with ``clk_core`` at 1.000 ns, built anew from synthesis on release 1.0's outline, pins and pin order. Its sources are release 1.1's copy with a further patch series in ``grade_1g/``, which make applies after the link restart's under ``build/abacus_rtr_1g/src``. Synthesis, scan, placement, the clock tree, routing and the ECO stage are release 1.0's stages with the grade's constraints (``constraints/func_1g.sdc``) and the grade's added straps (``flow/grid_1g.tcl``).

Timing budget
~~~~~~~~~~~~~

Every class of one-cycle path loses 176 ps against the 850 MHz grade. The uncertainty, the OCV and the port budgets in picoseconds are unchanged, so the link inputs keep 435 ps inside the block (1,000 ps less the 530 ps input delay and 35 ps of uncertainty), the link outputs 495 ps and the local port 545 ps each way. The baseline run synthesized release 1.1's RTL unchanged at 1.000 ns and took it through placement, the clock tree and hold repair on release 1.0's floorplan. Its worst slack per class at SS, with scan flops, clock gates, OCV and uncertainty in:

.. list-table::
   :header-rows: 1

   * - Path
     - Placed, ideal clocks
     - After the tree and hold repair
   * - request to registered grant
     - +129.8 ps
     - +82.5 ps
   * - grant to crossbar output register
     - +82.4 ps
     - +79.3 ps
   * - to SRAM inputs
     - +237.0 ps
     - +92.3 ps
   * - SRAM read data onward
     - +255.0 ps
     - +228.3 ps
   * - link and local inputs
     - +105.1 ps
     - +33.4 ps (``noc_out_ready`` to the ejection count)
   * - link and local outputs
     - +101.9 ps
     - +85.6 ps
   * - register port
     - +677.3 ps
     - +711.5 ps
   * - every ``clk_core`` path
     - +16.3 ps (a scan output in the functional mode)
     - +33.4 ps

The placement target of the grade is a worst slack no worse than -50 ps, 5% of the period. The baseline meets it on every class, so the grade makes no RTL change for timing, and every class keeps release 1.0's cycles. Synthesis at 1.000 ns gives 53,315 cells against 52,420 for release 1.1 at 1.176 ns (+1.7%).

Changes in cycles
~~~~~~~~~~~~~~~~~

The only RTL change is the restart hold, 2,048 cycles instead of 1,024, which adds one bit to its counter. A link's delay is fixed in nanoseconds, so at 1.0 GHz the same link takes 17.6% more cycles. A hold of ``H`` cycles covers a one-way delay of up to about ``H/2 - 3`` cycles (Link restart, above), so 2,048 cycles cover 1,020 cycles, 1,020 ns at 1.0 GHz, against 500 cycles (588 ns) for the 850 MHz grade. The link model checks the doubled hold at a small scale (Link restart model, above). Header latency stays at 7 cycles at most, 7.0 ns at 1.0 GHz against 8.2 ns at 850 MHz, and the slot loop of 10 cycles, the allocation loop and every other figure in cycles are release 1.1's.

Utilization budget
~~~~~~~~~~~~~~~~~~

The outline is release 1.0's, derived from 46% utilization of the L-shaped core at RTL freeze, and must not change for the drop-in. The grade carries release 1.1's restart logic and cells sized for 1.0 GHz, so its stitched design fills 47.4% of the core (11,143 um2 of cells and taps, 10,039 um2 of macros), against 46.8% for release 1.0. Its budget is 50%, and the grade's floorplan check holds the stitched design to 46% to 50% (``make grade-check-floorplan``), with a planted case that crosses the upper bound. No register is added, so the head buffers' places and the queues are release 1.1's.

Power grid
~~~~~~~~~~

For IR analysis the queue SRAMs take 4.71 mW each and the injection SRAM 1.77 mW, the requirement's figures scaled to the clock. The supply points are release 1.0's 22 VDD and 13 VSS bumps. Release 1.0's grid read 2.78% of drop on VSS at 1.0 GHz, highest along the south edge, whose rows lie 25 um to 37 um from the first row of VSS bumps and drew their current through the M5 and M7 straps. The grade adds a VSS strap on M8 in each gap between two bundles, each joined to the VSS bundles of M9 that cross it and to the M7 straps below, which takes the drop on VSS to 2.07% and on VDD to 1.58% (record: 1 GHz grade closure). A strap along the south edge was tried as well and left out, since pdngen dropped it from the grid. M7 and the reserved tracks are unchanged.

Size
----

The first synthesis (SS corner, mixed threshold voltages, 1.176 ns) gave the following, with ``INJ_FIFO_DEPTH`` swept over the accepted range before it was set:

.. list-table::
   :header-rows: 1

   * - ``INJ_FIFO_DEPTH``
     - Synthesized cells
     - Busiest output, workload run
     - Self-addressed 2-flit stream
   * - 4
     - 48,449
     - 83.7%
     - 66.7%
   * - 5
     -
     - 95.1%
     - 85.8%
   * - 6
     - 48,748
     - 100%
     - 100%
   * - 8
     - 49,001
     - 100%
     - 100%

``INJ_FIFO_DEPTH`` stays at 8. Depths of 4 and 5 would come nearer the 50,000-cell estimate, but miss the throughput requirement. Depth 6 is the smallest that carries every length at full rate and saves 253 cells (0.5%), but it leaves two pointer values unreachable, and the equivalence proof of the placed netlist had not finished after 17 minutes of its 30-minute budget, against 20 seconds at depth 8. Eight keeps two flits of margin over the throughput limit and a proof that CI can run at every landing. After scan insertion, taps and placement buffering the block holds about 55,000 standard cells, 10% over the estimate. The six link input units account for about 38,000 of them, mostly the 6-flit head buffers (1,588 flops per unit), which the SRAM's single port needs to sustain one flit in and one out per cycle. The design is neither padded nor cut to meet the estimate.

Floorplan
---------

The outline, pin edges, macro placement and power grid are derived in the Abacus-RTR floorplan document. The outline is frozen with the RTL at 354 um by 177 um less its northeast quadrant of 177 um by 88.5 um, a die area of 46,994 um2 and an L-shaped core of 44,718 um2. On it the standard cells after scan insertion (10,577 um2 with the taps) and the macros (10,039 um2) fill 46.1% of the core, against the 46% starting utilization of the requirements. The allocator's reservations, added after the freeze, raise the standard cells to 10,874 um2 and the utilization to 46.8%, and the outline stays as frozen. This outline is a goal of the block beside the locked limits. The first outline of 320 um by 160 um gave 56.7%.

Timing budgets
--------------

The period is 1.176 ns with 35 ps of setup uncertainty and 5% OCV on cells and nets, and 10% on the SRAMs, whose Liberty views are typical only. The one-cycle paths of the plan, at SS after placement with ideal clocks (``make paths`` on commit ``2fbe7d3``):

.. list-table::
   :header-rows: 1

   * - Path
     - Planned use of 1,176 ps
     - Worst slack after placement
     - Worst path
   * - request to registered grant
     - 910 ps
     - +192 ps
     - ``u_in_yn`` request length to ``u_alloc`` input state
   * - grant to crossbar output register
     - 550 ps
     - +128 ps
     - ``u_in_xn`` head-buffer pointer to ``u_xbar`` output 2
   * - to SRAM read enable and address
     - 600 ps
     - +211 ps
     - ``u_in_xp`` queue count to its SRAM address
   * - SRAM read data onward
     - 750 ps
     - +356 ps
     - injection SRAM data to the pending-write word
   * - every ``clk_core`` path
     -
     - +128 ps
     - the grant-to-crossbar path above

Port paths count from the mean clock arrival at the registers, so the insertion delay cancels once the tree is built. The link inputs arrive 530 ps and the link outputs leave 470 ps before the edge, and the local port has 420 ps each way. After placement the worst input path has +211 ps and the worst output path +215 ps. The SRAM inputs need 63 ps of hold at the fast corner (50 ps derated by 10%, and 8 ps of uncertainty), which is repaired after the clock tree, and the SRAM clock pins hang on the register tree.

Layers and manufacturability rules
----------------------------------

Signals route on M1 to M7, and M8 and M9 carry only power. ``scripts/manufacturing_rules.py`` reads the installed kit and writes three rules, each of which only tightens it:

- Every fourth M7 track, counted from the die origin on the kit's M7 grid (offset 0.016 um, pitch 0.064 um), is reserved for the chip's long-haul wiring. The tracks become routing obstructions on M7, and the M7 power straps stand between them.
- Clock wiring from the root to the last buffer ahead of each leaf cluster runs on M6 and M7, apart from vias and pin access.
- Cells of the AOI, OAI and adder families whose LEF has six or more pins, supply pins included, get one site of padding on each side, which only physical cells may fill.

Static IR drop is at most 3% per rail, with 4 mW for each queue SRAM and 1.5 mW for the injection SRAM. Power enters from bumps at a 50 um pitch for each rail, with the rails offset by 25 um.

Verification
------------

The testbench (``tb/``) is written from the interface document and runs under the sign-off command's simulator. Its ``workload`` run is the full-rate permutation that gives the throughput figure and the activity for power, and its ``latency`` run gives the worst header latency over all 49 port pairs. The reference model (``model/abacus_model.py``) covers routing, stamping, slots and bubble classes, with tests worked from this document. Each unit has its own bench under ``tb/unit``. The protocol models are described above.
