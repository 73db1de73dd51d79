Abacus-RTR interface
====================

Abacus-RTR is the router of one node of an 8x8x4 torus. It has six link ports, one local port to the chip's network-on-chip, a register port, and scan. This document gives everything that is seen at those ports, and is the reference for the testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 850 MHz (1.176 ns), or 1.0 GHz (1.000 ns) in the 1 GHz grade (Speed grades, below). Every port except the register port is sampled and driven on its rising edge.
   * - ``clk_reg``
     - in
     - Register port clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous assertion. Every assertion must last at least three ``clk_reg`` cycles (30 ns). At power-up the pin must be released only after edge ``F2`` of ``clk_reg`` (Resets).
   * - ``rst_reg_n``
     - in
     - Register-domain reset, active low, asynchronous assertion. Must be asserted at power-up, and may be released before or after ``rst_core_n``.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs. Chain 15 holds the ``clk_reg`` flops.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. Low in the RTL, connected when the chains are stitched.

Each reset is asserted asynchronously at the pin and released through a two-stage synchronizer in its own domain, followed by one distribution register. The logic uses the distributed reset synchronously.

Packets and flits
-----------------

A packet is 2 to 9 flits of 128 bits. The first flit is the head and carries the header. The last is the tail. The others are body flits.

.. list-table:: Head flit fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[7:0]``
     - ``dest``
     - Final destination node
   * - ``[15:8]``
     - ``inter``
     - Intermediate node, written by the source router
   * - ``[23:16]``
     - ``src``
     - Source node, written by the source router
   * - ``[39:24]``
     - ``seq``
     - Sequence number for the destination, written by the source router
   * - ``[42:40]``
     - ``len``
     - Packet length in flits, less two (0 is 2 flits, 7 is 9 flits)
   * - ``[127:43]``
     - payload
     - Carried unchanged

A node address is 8 bits: ``x`` in ``[2:0]`` (0 to 7), ``y`` in ``[5:3]`` (0 to 7) and ``z`` in ``[7:6]`` (0 to 3). Body and tail flits are carried unchanged.

.. list-table:: Flit type on the links
   :header-rows: 1

   * - ``type[1:0]``
     - Flit
   * - ``01``
     - head
   * - ``00``
     - body
   * - ``10``
     - tail
   * - ``11``
     - in release 1.0, never sent by the router and received as a body flit; in release 1.1, a marker (Link restart)

Routing
-------

Every packet routes in two phases. Phase 0 goes from the source to the intermediate node on virtual channel 0, and phase 1 from the intermediate node to the destination on virtual channel 1. The ``vc`` bit of every flit equals the packet's phase. The method follows the reference paper on fault-tolerant routing through intermediate nodes (Section II, The Methodology).

For a head flit in phase ``p`` at node ``n`` (the ``NODE`` register), the router computes:

1. The target ``t`` is ``inter`` in phase 0 and ``dest`` in phase 1.
2. If ``p`` is 0 and ``t`` equals ``n``, the packet changes to phase 1 in this router, without ejection, and ``t`` becomes ``dest``.
3. If ``t`` equals ``n`` in phase 1, the packet is ejected to ``noc_out``.
4. Otherwise the packet leaves in the first dimension, in the order X, Y, Z, in which ``t`` and ``n`` differ. With ``k`` the ring size (8 for X and Y, 4 for Z) and ``d = (t - n) mod k`` in that dimension, it goes in the positive direction when ``d`` is at most ``k/2`` and in the negative direction otherwise. A tie at ``k/2`` goes positive.

An intermediate equal to the source, to the destination or to the node itself is legal. A packet injected at node ``n`` with ``inter`` equal to ``n`` starts in phase 1. A packet whose destination and intermediate are both ``n`` is ejected at ``n``.

The positive X output is ``link_xp_out``, which connects to the neighbor at ``x+1``. Flits from that neighbor arrive on ``link_xp_in``. The same holds for the other five links.

Link ports
----------

There are six links, named by ``d`` in ``xp``, ``xn``, ``yp``, ``yn``, ``zp`` and ``zn``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``link_<d>_in_flit[127:0]``
     - in
     - Flit from the neighbor
   * - ``link_<d>_in_valid``
     - in
     - A flit is present in this cycle
   * - ``link_<d>_in_type[1:0]``
     - in
     - Flit type
   * - ``link_<d>_in_vc``
     - in
     - Virtual channel of the flit
   * - ``link_<d>_in_credit[1:0]``
     - in
     - Slot returns for flits that this router sent on link ``d``, one bit per virtual channel
   * - ``link_<d>_out_flit[127:0]``
     - out
     - Flit to the neighbor
   * - ``link_<d>_out_valid``
     - out
     - A flit is present in this cycle
   * - ``link_<d>_out_type[1:0]``
     - out
     - Flit type
   * - ``link_<d>_out_vc``
     - out
     - Virtual channel of the flit
   * - ``link_<d>_out_credit[1:0]``
     - out
     - Slot returns for flits that this router received on link ``d``, one bit per virtual channel

A flit is transferred in every cycle in which ``valid`` is high. There is no ready signal. ``flit``, ``type`` and ``vc`` are don't-care while ``valid`` is low. All outputs come straight from registers.

Slots and credits
~~~~~~~~~~~~~~~~~

Flow control is virtual cut-through, counted in packet slots. Each virtual channel of a link input holds 7 slots of 9 flits, and a packet takes one slot whatever its length.

The sender keeps a count of free slots for each link output and virtual channel. The count is 7 after reset. It falls by one when a packet is granted the output, and rises by one for each cycle in which the matching ``link_<d>_in_credit`` bit is high. A slot returned in the same cycle as a grant is counted in that cycle, and can be used by a grant in the next cycle. A head leaves on the output pins two cycles after its grant, and a credit bit that is high at the pins in cycle ``c`` reaches the count in time for a head that leaves in cycle ``c+4``.

The receiver sends one pulse, one cycle long, on ``link_<d>_out_credit[v]`` for each packet of virtual channel ``v``, in the cycle after the packet's tail crosses to its output. For a packet that leaves on a link, that is the cycle in which its tail is on the output pins. Pulses for two packets of one channel are sent in separate cycles.

A neighbor must never send a packet without a free slot, and must never return more slots than it was sent packets.

Bubble rule
~~~~~~~~~~~

A packet is granted a link output only with enough free slots on the virtual channel that it will use there:

.. list-table::
   :header-rows: 1

   * - Packet class
     - Free slots needed
   * - continues in the dimension and phase in which it arrived
     - 1
   * - injection from ``noc_in``
     - 2
   * - turn into a new dimension
     - 2
   * - phase change at this node
     - 2

The rule applies to link outputs only. A packet is granted the ejection output when the ejection buffer has room for the whole packet, whatever its class.

At an output that returns a slot (the ejection output a place) at least every 128 cycles, a packet that needs two slots is not starved by packets that need one, and a long packet is not starved at the ejection output by short ones. Each channel of an input (each queue of a link input, and the injection FIFO) counts the cycles in which the allocator takes its request and does not grant it. After 32 such cycles the channel reserves the output of its request, for the output channel that the request uses. While the reservation stands, no other input is granted that output channel, and the owner's other channel is not offered for it, so returned slots or room build up for the owner. Other inputs are kept off the output's other channel only in the cycles in which the owner has the slots that it needs, so that channel's packets keep moving while the owner waits for slots. The ejection output has one channel and is kept from every other input. Each channel holds at most one reservation, and each output has at most one. Channels that wait for one output take its reservation in turn, starting with the input after the previous owner, and where both channels of one input wait, the one that did not hold it last goes first.

A reservation ends when its owner is granted. It also ends, and is said to run out, when the reserved output channel returns no slot (the ejection output frees no place) for the hold time, counted from the start of the reservation or the last return. A return in the last cycle of the hold time keeps the reservation. After a run-out, no reservation is taken on that output for 64 cycles (cooling), so that packets that continue in their ring can take the slots that the owner held. The hold time is 64 cycles. It is 128 cycles for a channel whose reservation ran out and whose output then returned a slot (freed a place) during the cooling, and is 64 cycles again once that channel is granted. A return during the cooling shows an output that is slow. In a ring held up by reservations the next return comes only after the freed slot has passed the other routers of the ring, each of which can hold it, so there the hold time stays at 64 cycles. A reservation never lets a packet take a slot that the bubble rule forbids.

A packet that continues in its ring is therefore held back from a free slot by one reservation for at most its hold time, 128 cycles at most, from the start of the reservation or the last return. The reservation then ends in its owner's grant, which also moves the ring, or runs out, and 64 cycles of cooling follow.

The wait of a request is bounded from its first refusal. Let G be the longest interval, in cycles, between two slots returned on its output channel (for the ejection output, between two places freed in the 13-flit ejection buffer), and K = 0 for G of at most 64 cycles and 1 otherwise. With G at most 128 cycles, the request is granted within

   320 + (7 × K + 8) × (N × G + 64) cycles,

with N = 2 at a link output and N = 9 at the ejection output. The first term covers the 32 counted cycles, with the other channel's offer and at most 9 cycles of its packet between two of them. Each other term is one reservation of the output, which ends in a grant or runs out within N × G + 64 cycles: the owner needs at most N returns, then at most 9 cycles of the packet on the output, 9 of a packet of the owner's other channel and 2 of offers, or else runs out within N hold times no longer than G and is followed by 64 cycles of cooling. There are at most 8 reservations before the channel's own ends in a grant (the one that stands when the channel reaches its limit, one for each of the six other inputs, and its own), and 7 more if its own runs out once, after which it is last in turn and its hold time of 128 cycles covers G. An output whose returns are more than 128 cycles apart has no bound, and a packet that needs two of its slots can wait for ever behind packets that need one, as it would without reservations. Holding a slot longer would serve it, but would let reservations hold a loaded ring for as long.

Ordering on links
~~~~~~~~~~~~~~~~~

Packets are never interleaved on a link output. Once a head flit has been sent, the flits that follow on that output until its tail belong to the same packet, though ``valid`` may be low for some cycles in between. Flits of one input and channel cross to their outputs in the order in which they arrived, and leave in that order on the link outputs. A packet for ``noc_out`` can leave after later packets of its queue that leave on links. The order between flits of different inputs, or of the two channels of one input, is free.

Malformed input
~~~~~~~~~~~~~~~

A body or tail flit that arrives on a virtual channel with no open packet (no head since the last tail, or since reset) is discarded, and the ``DROP`` counter of that link is incremented. Other malformed input (a head inside an open packet, a packet over 9 flits, a packet sent without a free slot) breaks the link contract and its outcome is not specified.

Local port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``noc_in_data[127:0]``
     - in
     - Flit from the network-on-chip
   * - ``noc_in_valid``
     - in
     - ``noc_in_data`` holds a flit
   * - ``noc_in_ready``
     - out
     - The router accepts a flit in this cycle
   * - ``noc_out_data[127:0]``
     - out
     - Flit to the network-on-chip
   * - ``noc_out_valid``
     - out
     - ``noc_out_data`` holds a flit
   * - ``noc_out_ready``
     - in
     - The network-on-chip accepts a flit in this cycle

A flit moves in each cycle in which ``valid`` and ``ready`` are both high. A sender must hold its data while ``valid`` is high and ``ready`` is low. ``noc_out_valid`` never falls without a transfer. ``noc_in_ready`` may fall and rise at any time.

The network-on-chip offers a head on ``noc_in`` only when it holds the whole packet, and from the head's transfer to the tail's it keeps ``noc_in_valid`` high, whatever happens on ``noc_out`` or elsewhere. The router cannot hold a packet back from the links until its tail has arrived, because the injection FIFO is shorter than the longest packet, and a granted output stays held until the tail passes. A sender that paused inside a packet to wait for an arriving packet could therefore hold a link output that the arriving packet needs, in this router and in those along its path, and deadlock the network.

Injection
~~~~~~~~~

The first flit transferred on ``noc_in`` after reset is a head, and the flit after each packet's last flit is the next head. The router finds the end of each packet from ``len`` in its head. The network-on-chip sets ``dest``, ``len`` and the payload. The router writes ``src`` (the ``NODE`` register), ``inter`` and ``seq`` into the head before the packet leaves:

- ``inter`` is candidate ``c`` of ``CAND[dest]``, where ``c`` is bits ``[1:0]`` of a 16-bit linear feedback shift register. The register holds ``0xace1`` while the core is in reset, and from edge ``R4`` on it shifts left at every ``clk_core`` edge, taking bit 15 XOR bit 13 XOR bit 12 XOR bit 10 into bit 0. A head transferred at edge ``T`` into an empty injection FIFO, with no register access and no other packet in the look-up, uses the register's value after edge ``T+1``. Under load the look-up may come later, and every candidate is used.
- ``seq`` is the value of ``SEQ[dest]``, which is then incremented by one, modulo 2^16. The packets for one destination carry consecutive numbers in the order in which they were accepted at ``noc_in``.

The injection FIFO holds 8 flits (``INJ_FIFO_DEPTH``).

Ejection
~~~~~~~~

Packets for this node leave on ``noc_out`` whole and in order of grant, with no interleaving. The header arrives as the source router wrote it. ``noc_out`` carries one flit per cycle while ``noc_out_ready`` is high and flits are waiting in the ejection buffer. A later flit of the packet can still be on its way from its input queue, so ``noc_out_valid`` can be low between two flits of one packet while ``noc_out_ready`` is high.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - Register address (one address per 32-bit register)
   * - ``reg_wdata[31:0]``
     - in
     - Write data
   * - ``reg_ack``
     - out
     - Acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high after a read

Every signal of the register port is sampled and driven on ``clk_reg``. The handshake has four phases. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` is high. The router performs the access in the core domain and raises ``reg_ack``. The requester then lowers ``reg_req``, and the router lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is low.

Counted from the ``clk_reg`` edge after which ``reg_req`` is high, ``reg_ack`` is high after the fourth edge. An access to ``CAND[D]`` or ``SEQ[D]`` spends four more ``clk_core`` cycles on the injection SRAM, which can move ``reg_ack`` to the fifth edge. A requester that answers each change of ``reg_ack`` at the next edge therefore completes one access every 7 ``clk_reg`` cycles, or 8 when ``reg_ack`` comes after the fifth edge.

Registers
~~~~~~~~~

Every register lives in the core domain. An access to an address that is not listed reads 0, writes nothing, and is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``NODE``
     - read/write
     - 0
     - ``[7:0]`` node address of this router. Bits ``[31:8]`` read 0.
   * - ``0x0010`` to ``0x0015``
     - ``DROP[k]``
     - read, write clears
     - 0
     - Discarded headless flits on link ``k`` (0 ``xp``, 1 ``xn``, 2 ``yp``, 3 ``yn``, 4 ``zp``, 5 ``zn``), both channels. 16 bits, saturating at ``0xffff``. Any write sets it to 0. A flit discarded in the cycle of the clearing write is counted after the clear, so the counter then reads 1.
   * - ``0x0100 + D``
     - ``CAND[D]``
     - read/write
     - none
     - Four candidate intermediates for destination ``D`` (0 to 255), candidate ``c`` in bits ``[8c+7:8c]``.
   * - ``0x0200 + D``
     - ``SEQ[D]``
     - read/write
     - none
     - ``[15:0]`` next sequence number for destination ``D``. Bits ``[31:16]`` read 0 and are ignored on write.

``NODE`` must hold the router's address before any traffic reaches the router. Its reset value serves node 0. A router at any other node must be offered no traffic after a core reset until ``NODE`` has been written. ``CAND[D]`` and ``SEQ[D]`` live in the injection SRAM, whose contents are undefined after power-up and are not changed by reset. Firmware writes both for every destination before it injects a packet for it. Firmware computes candidates off-line so that they avoid failed links.

A core reset loses the packets waiting in the injection FIFO, whose sequence numbers were already taken, and can lose the last increment of ``SEQ[D]``. A write whose acknowledge was already on its way when the core reset came can also be lost. Firmware therefore writes ``CAND[D]`` and ``SEQ[D]`` again after a core reset for every destination in use, as part of the link reset that the core reset belongs to.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ``CAND[D]`` or ``SEQ[D]`` access while packets for ``D`` are injected
     - Each access is performed whole, in one order with the packets' look-ups. Firmware wins the SRAM port in a tie. No sequence number is repeated or skipped, and no write is lost. Every packet accepted at ``noc_in`` after ``reg_ack`` rises for a ``CAND[D]`` write uses the new candidates. A ``SEQ[D]`` write sets the number of the next packet whose look-up follows it. Which packets accepted before the acknowledge see the write is free.
   * - Register accesses during full-rate injection
     - Every access completes. Firmware has priority on the SRAM port, so injection pauses for the access.
   * - Flits of both virtual channels of one link input
     - Both are accepted in every cycle, in any mix. The order in which the queue's single SRAM port serves them is internal. Each channel's flits leave in order.
   * - Several inputs request one output in one cycle
     - One is granted. The priority rotates in every cycle with a grant, and the order is otherwise free.
   * - A slot returned in the cycle of a grant
     - Both count. The returned slot is available to grants from the next cycle on.
   * - An input that holds two packets, one on each channel
     - The input offers one channel at a time, in turn while both wait. Each channel counts its own wait and holds its own reservation (Bubble rule), so a blocked channel does not hold the other back, and the grants of one channel do not delay the other's reservation. A channel is not offered for the output channel that the input's other channel holds reserved.
   * - Several channels wait for one output
     - They take its reservation in turn, starting with the input after the previous owner. Where both channels of one input wait, the one that did not hold it last goes first. Every waiting request is granted within the bound of the Bubble rule.
   * - A register access during a core reset
     - The access waits. It is performed, and ``reg_ack`` rises, after the core reset ends.

Resets
------

The edges below count rising edges of the domain's clock. After a reset pin rises, edge ``R1`` is the first at which the pin is high. After it falls, edge ``F1`` is the first after the fall.

.. list-table::
   :header-rows: 1

   * - Event
     - Behavior
   * - Power-up
     - Until edge ``F2`` of ``clk_reg`` after ``rst_reg_n`` falls, the register side can hold a request left from power-up, with an undefined write flag, address and data. A core that leaves reset before that edge can perform it and write any register (for example ``LINK[k]`` with ``ENABLE`` set). ``rst_core_n`` must therefore be released only after that edge.
   * - ``rst_core_n`` low
     - From edge ``F2`` on, and for as long as the pin is low, every ``link_<d>_out_valid``, ``link_<d>_out_credit``, ``noc_out_valid`` and ``noc_in_ready`` is low, and the link inputs and ``noc_out_ready`` are ignored.
   * - ``rst_core_n`` released
     - The core leaves reset with empty queues, full slot counts (7), free outputs, and registers at their reset values. In release 1.1 every link is in ``restart`` with its slot counts at 0 (Link restart). Link flits and credits in the cycle that ends at edge ``R4`` are the first accepted. ``noc_in_ready`` is first high in the cycle that ends at edge ``R5``, so the first flit is accepted at that edge.
   * - ``rst_reg_n`` low
     - ``reg_ack`` falls at edge ``F2`` and the access in progress is abandoned. If the core had already started it, it completes there, otherwise it is not performed. A write may therefore be performed or not, but never in part. The core's registers and traffic are not affected.
   * - ``rst_reg_n`` released
     - ``reg_req`` is first sampled at edge ``R4``. If an abandoned access is still finishing in the core, the new request waits for it, and is then served.
   * - A register access while ``rst_core_n`` is low
     - Waits, as above.
   * - ``rst_core_n`` falls while an access is in the core
     - If the core's answer had already reached the register side, ``reg_ack`` rises with it and the access is not performed again. A read then returns the value from before the reset. Otherwise the access is abandoned in the core and performed again from the start after the core reset ends, since ``reg_req`` is still high, and ``reg_ack`` rises after that. A write can therefore be performed twice with the same data. These outcomes hold with the pin low for at least three ``clk_reg`` cycles. After a shorter pulse the core can reload the read data while the register side loads it, and the read can return unsettled bits.

A core reset is a link reset. The links have no reset wire of their own, so the chip's link layer drains or resets both ends of every link together with the router, and resets the network-on-chip port with the core. After a core reset the router may receive body flits of packets whose heads it never saw. It discards and counts them.

Release 1.0 has no restart of a single link, and the rest of this paragraph describes it. Release 1.1 restarts each link in-band (Link restart). A neighbor that was receiving a packet when this router's core reset cut it keeps the output that it granted to that packet, because the tail never comes. A neighbor that was sending keeps counting the slots that the lost packets held, and the reset router starts again with all 7 slots free towards a neighbor whose queue may still be full. The only reset of a neighbor's link end is the neighbor's own core reset, which cuts the packets on its other links in the same way. A core reset of one router with traffic on its links therefore needs a core reset of every router in the torus, released together, unless the traffic was drained first. A router whose upstream stops inside a packet holds that packet's output until its own core reset.

Link restart (release 1.1)
--------------------------

Release 1.1 lets each link resynchronize in-band after a core reset of either end, while the neighbors keep their other links running. Everything in the sections above holds for release 1.1 except where this section says otherwise. Every router of a torus must carry the same release, because a release 1.0 end does not speak this protocol.

Markers
~~~~~~~

A flit with ``type = 11`` and ``valid`` high is a marker, and its ``flit`` bits are don't-care. ``vc`` gives the kind. An end sends its marker in every cycle of the state that the marker names, so a marker always reports the sender's present state, and one lost while the receiver is in reset does no harm.

.. list-table::
   :header-rows: 1

   * - Marker
     - ``vc``
     - Sent in state
     - Meaning
   * - restart
     - 0
     - ``restart``
     - The sender's queue for this link is empty, its slot counts towards this link are 0, and it discards every flit from this link.
   * - ready
     - 1
     - ``ready``
     - The sender's slot counts towards this link are 0, and it has closed every packet that it was receiving on this link.

In ``run`` an end sends flits and never a marker. ``link_<d>_out_credit`` is 0 in every cycle of ``restart`` and ``ready``.

Link states
~~~~~~~~~~~

Each of the six link ends has three states. Every link is in ``restart`` when the core reset ends.

.. list-table::
   :header-rows: 1

   * - State
     - Sends
     - Leaves
   * - ``restart`` (0)
     - restart markers
     - to ``ready`` in a cycle in which the link's ``ENABLE`` bit is 1, the restart hold has ended, and a marker of either kind arrives
   * - ``ready`` (1)
     - ready markers
     - to ``run`` in a cycle in which a ready marker arrives, once at least one ready marker has been sent
   * - ``run`` (2)
     - flits and slot pulses
     - to ``ready`` after a restart marker, once its open packets are closed and the output holds no packet

The restart hold keeps every link in ``restart`` for the first 1,024 cycles after the core reset ends (from edge ``R4``), whatever its ``ENABLE`` bit. A ready marker that the neighbor sent just before this router's reset can still be on the link after the reset. Taken in ``ready``, it would let both ends count an announcement that the neighbor then abandons, and the counts would end one slot above the free slots. The hold lasts until every marker and slot pulse sent before the reset has arrived, which needs a round trip of the link. The hold is counted in ``clk_core`` cycles, and a link's delay is fixed in nanoseconds, so each grade has its own:

.. list-table::
   :header-rows: 1

   * - Grade
     - Restart hold
     - Longest one-way link delay covered
   * - 850 MHz (``abacus_rtr``, ``abacus_rtr_restart``)
     - 1,024 cycles
     - 500 cycles, 588 ns
   * - 1 GHz (``abacus_rtr_1g``)
     - 2,048 cycles
     - 1,020 cycles, 1,020 ns

The delay is counted from this router's output pins to the neighbor's input pins. The 1 GHz grade covers every link that the 850 MHz grade covers. For a longer link, firmware must wait for the round trip after the core reset before it writes ``LINK[k]``.

In ``restart`` and ``ready`` the link input discards every flit and ignores its credit bits, and the slot counts of the link output are 0, so the output is never granted. Discarded flits and markers are not counted in ``DROP``. In ``run`` a marker is never written into a queue, and a body or tail flit with no open packet is discarded and counted as in release 1.0.

A restart marker that arrives in ``run`` means that the neighbor was reset. The end then does the following, and goes to ``ready`` when the first two are done:

1. Each channel's open packet on the link input is closed. It is completed to the length in its head with filler flits, the last of them a tail, which enter the queue as if they had arrived, one per cycle, channel 0's first. ``CLOSED`` counts each closed packet in the cycle after its filler tail enters the queue.
2. The packet in progress on the link output is sent to its tail. No new packet is granted the output.
3. Both slot counts of the output are set to 0, and ``GIVEN_UP`` adds the slots given up (Slots given up).

``STATE`` reads ``run`` until the end enters ``ready``. A ready marker that arrives in ``run`` sets both counts of the output to 0.

Slot counts after a restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On entering ``run``, an end announces the free slots of each channel of its link input. For channel ``v`` it sends as many pulses on ``link_<d>_out_credit[v]`` as 7 less the packets of that channel from this link still in its queue (head accepted, tail not yet left), one per cycle. Slot pulses for tails that leave the queue follow as in release 1.0, and never share a cycle with another pulse of the same channel. The neighbor's counts rise with these pulses. Every ready marker sets them to 0, and the announcement follows the sender's last ready marker, so the counts end at exactly the receiver's free slots, whatever the order in which the two ends were reset and released. After both ends enter ``run``, each count reaches the neighbor's free slots within the announcement (at most 7 pulses) and the link delay, and both counts of an idle link reach 7. With no announcement pending the slot pulses have release 1.0's timing, so the slot loop, throughput and latency do not change.

Slots given up
~~~~~~~~~~~~~~

At a restart marker that arrives in ``run``, ``GIVEN_UP`` adds the slots of the packets that this end sent on the link since it last entered ``run`` and whose slots the neighbor had not returned. Every packet granted the output until it stops taking grants counts, the one granted in the marker's cycle included. The marker's cycle is the cycle after the marker is at the input pins. A packet granted in it has its head on the output pins 3 cycles after the marker. A packet that was delivered but whose slot was still owed when the neighbor was reset also counts. Slots that the neighbor had not yet announced are not counted, and neither are the pulses that return packets queued at the neighbor before its announcement. The neighbor's queue is first in, first out and the announcement comes before any return, so the first seven pulses of a channel after entering ``run`` are the announcement and those returns, and every later pulse returns a packet of this end.

Releases 1.1 and 1.2 (``abacus_rtr_restart``, ``abacus_rtr_1g``) add 7 less each count instead. A restart marker that arrives before the first seven pulses of a channel have been counted then also adds the slots still missing from them. A neighbor reset after 3 pulses on each channel, with no packet sent, adds 8 there and 0 in release 1.3.

A restart reaches ``GIVEN_UP`` in two consecutive cycles. The first adds every slot given up except that of a packet granted in the marker's cycle, and the second adds that packet's slot (0 or 1). An event in the cycle of a clearing write of ``LINK[k]`` is counted after the clear, so the write keeps the following of a restart:

.. list-table::
   :header-rows: 1

   * - Clearing write performed
     - ``GIVEN_UP`` after the restart
   * - before the first cycle
     - every slot given up
   * - in the first cycle
     - every slot given up
   * - in the second cycle
     - the slot of the packet granted in the marker's cycle, 0 or 1
   * - after the second cycle
     - 0

For a restart that gives up 7 slots, one of them granted in the marker's cycle, a write in the second cycle therefore clears 6 and keeps 1.

Closed packets
~~~~~~~~~~~~~~

A closed packet keeps its head, so it has the length and the ``dest``, ``inter``, ``src`` and ``seq`` fields of the packet that was cut, and its tail releases every output held for it downstream. The payload of the filler flits is undefined. The destination therefore receives a packet of the right length and sequence number whose payload after the cut is corrupt, and the sequence numbers show no gap. The network-on-chip's end-to-end check must detect such a packet, since the router cannot mark it. Packets that the reset router had taken into its queues are lost, and the sending router cannot tell which. ``GIVEN_UP`` counts the slots that they and the packets in flight held.

Link registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0020`` to ``0x0025``
     - ``LINK[k]``
     - read/write
     - 0
     - Link ``k`` (0 ``xp``, 1 ``xn``, 2 ``yp``, 3 ``yn``, 4 ``zp``, 5 ``zn``). Fields below. Any write sets ``ENABLE`` from bit 0 and clears ``CLOSED`` and ``GIVEN_UP``. An event in the cycle of the clearing write is counted after the clear.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Description
   * - ``[0]``
     - ``ENABLE``
     - read/write
     - Lets the link leave ``restart``. Cleared by the core reset.
   * - ``[2:1]``
     - ``STATE``
     - read
     - 0 ``restart``, 1 ``ready``, 2 ``run``
   * - ``[15:8]``
     - ``CLOSED``
     - read
     - Packets closed on the link input, saturating at 255
   * - ``[23:16]``
     - ``GIVEN_UP``
     - read
     - Slots given up on the link output, saturating at 255

Bits ``[7:3]`` and ``[31:24]`` read 0. Addresses ``0x0016`` to ``0x001f`` and ``0x0026`` to ``0x00ff`` are not listed.

Bring-up
~~~~~~~~

After a core reset, firmware writes ``NODE``, then ``CAND[D]`` and ``SEQ[D]`` for every destination in use, and then ``LINK[k] = 1`` for each link that has a neighbor. The link leaves ``restart`` once the bit is set and the restart hold has ended. The bit only gates the way out of ``restart``, so no neighbor sends to a router that does not yet know its own address. A neighbor that receives the restart markers still closes its open packets and releases its held outputs at once. A link whose neighbor is absent or not enabled stays in ``restart``, and packets routed to it wait, as they would without a neighbor in release 1.0. A register access during the core reset waits, as in release 1.0, and is performed after the reset ends.

A core reset of one router therefore needs no reset of its neighbors. The links of that router restart, each neighbor keeps its other links running, and the packets that were cut arrive closed.

Speed grades
------------

The router is built in two speed grades. They have the same ports, pins, pin order, outline, register map and link protocol, so either drops into the same place in the chip. Every router of one pod runs at one core clock. The 1 GHz grade also meets timing at 850 MHz, since its hold timing does not depend on the period, so it can serve an 850 MHz pod.

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz grade (``abacus_rtr``, ``abacus_rtr_restart``)
     - 1 GHz grade (``abacus_rtr_1g``)
   * - ``clk_core``
     - 1.176 ns
     - 1.000 ns
   * - link and local port budgets, register port, scan
     - as given above, in picoseconds
     - the same, in picoseconds
   * - restart hold
     - 1,024 cycles
     - 2,048 cycles
   * - header latency, no contention
     - 7 cycles at most (8.2 ns)
     - 7 cycles at most (7.0 ns)
   * - throughput of each output
     - one flit per cycle, 108.8 Gb/s
     - one flit per cycle, 128 Gb/s

Every other figure in cycles is the same in both grades, the slot loop and the first accepted cycle after each reset among them. ``abacus_rtr`` is release 1.0, without the link restart. Its links have no markers and no ``LINK[k]`` registers.
