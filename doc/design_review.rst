Design review
=============

The plan of record was reviewed before design work, by readers who had only the requirements and the plan, for three classes of failure: ordinary operation, limits and mode changes, and budgets. Each row gives the failing case, its severity, the fix, and the test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``), and the protocol models by their files under ``model/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A +Z ring of four 64-flit queues, three full and one with 18 flits free. A 2-flit injection and an 8-flit continuing packet leave 16 flits free in the ring, split 8 and 8, and every head is a 9-flit packet that needs 9. Nothing moves.
     - serious
     - The bubble is counted in slots of one maximum packet: 7 slots per channel, one per packet, slots returned by the credit bits, one free slot to continue and two to inject, turn or change phase.
     - ``model/messages.m`` with packets of two lengths (no deadlock with slots; the flit-counting variant finds the deadlock, trace in ``tests/cases/``); bench runs ``slots`` and ``random`` (mixed lengths at the thresholds).
   * - R2
     - The injection SRAM has no write mask. Injection reads ``{C_old, n}``, firmware writes ``{C_new, s}``, and the write-back ``{C_old, n+1}`` lands after it, so a candidate update is lost or a number repeats. At full rate of 2-flit packets the port is busy every cycle and a register access can starve.
     - serious
     - The injection unit is the only writer. Firmware accesses are read-modify-writes in its pipeline, merged by field, every read is merged with every pending write to its address, and firmware has priority for the port.
     - ``model/pipeline.m`` (no number repeated or skipped, no candidate write lost, every access completes); bench run ``registers`` (candidate and sequence writes to the destination being injected at full rate); unit bench ``tb/unit/injection_tb.sv``.
   * - R3
     - An intermediate equal to the destination, or a packet to its own source, is a phase change or an injection whose output is ejection. Under the two-slot rule an ejection buffer under 18 flits never grants it, and at exactly 18 flits 2-flit packets reach only 40% of cycles at ``noc_out``.
     - serious
     - The bubble rule applies to link outputs only. Ejection needs room for its packet whatever its class, and the buffer (13 places) is sized from its room loop.
     - Bench run ``eject`` (intermediate equal to source, to destination and to this node, a self-addressed workload at full rate), and ``workload`` (ejection busy figure).
   * - R4
     - The router resets while it sends a 9-flit packet on +X. The neighbor holds an output for a tail that never comes, holds 44 flits against a count that restarts at full, and its own upstream keeps sending into a router that drops them.
     - serious
     - A core reset is a link reset under the static fault model. The chip's link layer drains or resets both ends and the local port resets with the core. The router drives its outputs idle from the second edge after the reset pin falls, ignores its inputs in reset, restarts empty with full slot counts, and discards and counts headless body flits.
     - Bench run ``core_reset`` (reset in mid-traffic with the neighbors following the contract, a flit offered in the first accepted cycle, headless flits after the reset).
   * - R5
     - Link to ``noc_out`` with a registered ejection FIFO reaches cycle 11, and local to local lands at 10 or 11, while the latency figure covered the link ports only.
     - minor
     - The bound applies to every port pair, ejection passes straight to the ``noc_out`` register when its buffer is empty, and the latency run reports the worst pair.
     - Bench run ``latency`` (all 49 port pairs, ``FIGURE header_latency_cycles``).
   * - R6
     - A 4-bit length of 15 takes a slot that it overflows, and lengths 0 and 1 never produce a tail, so a held grant is never released.
     - minor
     - The length is coded in 3 bits as the length less two, so every code is legal.
     - Bench runs ``random`` and ``eject`` (every length code on links and at injection).
   * - R7
     - The plan's 0.6 ns for pin-to-register paths did not say what it counted from.
     - minor
     - Port budgets count from the mean clock arrival at the registers, so the insertion delay cancels, and no logic stands between an output register and its pin.
     - The sign-off command's sdc and slack checks in ``func``, and its early check in CI on the placed layout.
   * - R8
     - The SRAM's 50 ps hold, derated by 10% and with 8 ps of uncertainty, is 63 ps, against 35 to 43 ps from a scan flop at FF. About 1,700 hold cells are needed on the 1,658 SRAM inputs and were not budgeted.
     - minor
     - The plan states 63 ps and counts the hold cells in the area budget. The SRAM clock pins stay on the register tree.
     - Hold slack in the sixth release run (+13.9 ps at FF, +35.5 ps at SS, runs/2026-12-20-release-runs.rst), with each SRAM clock pin on its own buffer of the register tree (D6). In the first sign-off (runs/2026-12-20-first-signoff.rst) the hold cells were counted: 7,827 buffers on 4,114 endpoints, of which only 121 are SRAM inputs. Most sit behind the input ports, whose minimum delay of 0 counts from the mean clock arrival, so the area budget's 1,700 was too low.

Findings during design
----------------------

The protocol models and the unit benches found the following while the RTL was written. The plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With the bubble counted in flits, a 3-node ring whose queues each hold 5 of 6 flits, every head a 2-flit packet needing 2, has 3 flits free and no move.
     - serious
     - None needed beyond R1: slots are counted, and the same model passes with slots.
     - ``model/messages.m`` (flit-counting variant must fail, trace in ``tests/cases/messages_flit_deadlock.trace``); bench run ``slots`` replays the case at the router's size.
   * - D2
     - The allocator's leading diagonal moved every cycle. Two inputs sending back-to-back 7-flit packets to one output met it at the same place at every tail, and one input won 29 times in a row, 214 in the full bench.
     - serious
     - The diagonal moves only in a cycle with a grant.
     - Unit bench ``tb/unit/alloc_tb.sv`` (no lock-out with 7-flit packets); bench run ``slots`` (longest run of packets from one input).
   * - D3
     - A register-domain reset while the core waits for the injection SRAM lets a new request start at ``R4``, and the old access's answer then completes the new one with the wrong data.
     - serious
     - A third level, ``busy``, runs from the core to the front end, which accepts a request only when ``busy`` and the answer are both low. Its synchronizers are not reset by the register-domain reset.
     - Unit bench ``tb/unit/reg_block_tb.sv`` (register reset at ten offsets with a slow SRAM); bench run ``reg_reset``.
   * - D4
     - A firmware access completes before its write-back reaches the injection SRAM. A core reset in that gap of one or two cycles drops an acknowledged write.
     - minor
     - The core reset is a link reset, and firmware writes ``CAND`` and ``SEQ`` again after it, as the interface document states.
     - ``model/pipeline.m`` shows the gap; no bench run, since the outcome after such a reset is left to firmware.
   * - D5
     - A 4-flit injection FIFO reaches 83.7% at the busiest output of the workload and 66.7% on a self-addressed 2-flit stream.
     - serious
     - ``INJ_FIFO_DEPTH`` stays at 8. Six is the smallest depth that carries every length at full rate, and 8 keeps two flits of margin and a quick equivalence proof.
     - Bench run ``workload`` (fails under 95%) and ``eject``.
   * - D6
     - The SRAM clock pins hung on the net that feeds a leaf buffer, one stage ahead of the registers. Over every register and SRAM clock pin, clk_core then spread 167 ps at SS, 118 ps at TT and 94 ps at FF, against 80 ps, while the skew between launching and capturing registers alone stayed near 70 ps.
     - serious
     - Each SRAM clock pin has a buffer of its own on the ungated register tree. The clock tree stage tries the nearby tree nets and buffer sizes and keeps the one whose arrival lands nearest the median register.
     - ``make check-skew`` (every register and SRAM clock pin, SS, TT and FF, on extracted wires).
   * - D7
     - The router passes extracted parasitics to the timer only through a SPEF. The repair after routing and the final report therefore timed the routed design on estimates, and a fresh session read setup and hold 20 to 100 ps away from them.
     - serious
     - Every extraction in the flow writes a SPEF and reads it back for both corners, and a scripted ECO stage repairs what the fresh extracted timing still misses.
     - The ECO stage's report (``eco_before.rpt``) and the whole sign-off run.


Second review
-------------

A second reading of the plan against the requirements raised the cases below after the RTL freeze. Each was tried on the frozen design with the test named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The injection SRAM holds random bits at power-up, so the first packet to a destination would carry a random sequence number, and a ``CAND`` write keeps the number that it reads.
     - none
     - Already handled. ``SEQ[D]`` is a register that firmware writes, and the interface document requires firmware to write ``CAND[D]`` and ``SEQ[D]`` for every destination before it injects a packet for it. The design is unchanged.
     - Bench run ``seq_start`` (SRAM filled with random words, ``0xB37A`` at destination 5, then the firmware writes, the first packet carries the written number and the next ones follow it).
   * - S2
     - Continuing packets take each slot that the neighbor returns one at a time, so a packet that turns or is injected into that output, which needs two, is never eligible while the upstream sends. The same holds at the ejection output for a long packet behind short ones. Rotating priority only chooses among eligible requests.
     - serious
     - A request that waits 32 cycles without a grant reserves its output and channel (the ejection output as a whole) for up to 64 cycles, and no other input is granted them meanwhile. A reservation that runs out is followed by at least 32 cycles without one, so reservations cannot deadlock a ring.
     - Bench run ``starve`` (turns into yp and yn on channel 0, a phase change into xp on channel 1, injections, and the ejection output, each with a reservation that runs out; it fails without the reservation) and ``slots`` (two inputs sharing the ejection output keep it busy); ``model/messages.m`` with reservations, and its variant without the time limit, which must deadlock (trace in ``tests/cases/messages_untimed_deadlock.trace``).
   * - S3
     - The injection FIFO is shorter than the longest packet and a granted output stays held until the tail, so a local sender that pauses inside a packet to wait for an arriving packet can hold the output that the arriving packet needs, and deadlock the network.
     - serious
     - The interface document requires the network-on-chip to offer a head only with the whole packet in hand and to keep ``noc_in_valid`` high until the tail. The design is unchanged.
     - A protocol assertion on the ``noc_in`` pins in every bench run, seen to fire once on a sender that pauses inside a packet.
   * - S4
     - A core reset of one router cuts packets on its links. The neighbor that receives a cut packet holds its granted output for ever, the sender keeps counting the lost slots, and the reset router restarts with full counts towards a queue that may be full. The only reset of a neighbor's link end is its own core reset, so the reset spreads through the torus.
     - serious
     - Open in release 1.0, whose interface document states that a core reset with traffic on the links needs a core reset of every router in the torus, released together, unless the traffic was drained first. Closed in release 1.1 by the link restart (Release 1.1 review, below).
     - Release 1.0: bench run ``cut_upstream`` (an upstream that stops inside a packet holds the output until the router's own core reset, after which the router restarts with full slot counts and discards and counts the rest of the cut packet). Release 1.1: the release 1.1 run (``make signoff`` of commit ``3a30205``), whose sign-off of ``abacus_rtr_restart`` passed with the seven restart runs in its coverage and mutant checks; restart run ``neighbor_reset`` (one neighbor reset at a time while packets flow both ways, the router's other links running) and ring run ``router_reset`` (one router of the ring reset in mid-traffic, its neighbors not reset), with the rows below.
   * - S5
     - Only the release of a reset is synchronized, so the synchronizer's output falls at any time in the cycle, and logic that samples it at its D inputs could enter reset over two cycles and act on a half-reset request.
     - none
     - Already handled. One plain distribution register follows each reset synchronizer, and all logic takes its reset from it, so the assertion reaches the logic only at a clock edge and is timed as a normal synchronous path. The distribution register alone samples the asynchronous edge, so it is a single stage for the assertion. The design is unchanged.
     - Bench run ``reset_edges`` (each reset pin asserted at 40 offsets inside a cycle with an access or traffic in progress, and a probe that the distributed reset changes only at a rising edge of its clock, seen to fail once when pointed at the synchronizer's own output).

Findings after sign-off
-----------------------

The recorded release run of ``7837686`` passed sign-off with the two cases below left, and both were fixed in the flow. The record of the closure (runs/2026-12-20-closure.rst) gives the trials and figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Detailed routing ended with 455 violations between the 260 pins on the notch's inner edges and an obstruction, and the ECO stage passed over them. The chip abuts the collective engine on those edges, so a clean layout must have none.
     - minor
     - The die is the L's bounding box, and the notch is held by the placement blockage and routing keep-outs on every layer. On the layers of each inner edge's pins the keep-out starts 0.1 um inside the notch, clear of them, and elsewhere at the notch's edge. The router took both the old keep-out and the die's notch for obstructions. The ECO stage now counts every marker.
     - The sixth release run (``de2c7bb``): 0 violations after detailed routing, post-route routing and the ECO stage. The floorplan check and its planted case ``notch_blockage_on_pins``, and the view check of every ``noc_*`` pin on the notch's edge in the abstract.
   * - P2
     - The flow read hold at FF +12.5 ps where sign-off read +5.9 ps, so post-route repair aimed at a margin that sign-off did not see.
     - minor
     - The stages after detailed routing read a SPEF extracted from the DEF by the extractor that sign-off runs (``flow/extract.tcl``). Its file equals sign-off's SPEF. Uncertainty and OCV are unchanged.
     - The sixth release run: the flow read +13.9 ps of hold at FF and sign-off +13.9 ps (+9.3 and +9.3 ps in the fifth).

Release 1.1 review
------------------

The plan of the link restart (Link restart, in the interface document) was reviewed in the same way before its RTL was written. The model of two link ends then found one more case, M1, which the review had not.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A leaves a first reset and sends a request. B drains its output packet towards A. A is reset again, and B's answer to the first request arrives in A's first accepted cycle. A counts B's announcement of 4 slots and then B's second announcement too, reaching 8 or more against 4 free slots, so B's queue overflows. B misses A's first pulses and stops at 5.
     - serious
     - Markers are levels, sent in every cycle of ``restart`` and ``ready``. Every ready marker sets the receiver's counts to 0, and an end announces only on entering ``run``, after its last ready marker.
     - ``model/link_restart.m`` (resets of either end at any moment, a link of 2 and of 3 cycles), and its variant with the first plan's single request and answer, which must fail (trace in ``tests/cases/link_restart_one_shot.trace``). Restart run ``drain_reset`` (the neighbor reset a second time while the router drains towards it, released 6 cycles before to 8 cycles after the drain ends) and ring run ``drain_reset``. Restart run ``model_traces`` replays the model's traces with the router as either end.
   * - L2
     - A core reset clears ``NODE`` to 0. The links restart at once, and a neighbor sends a phase-1 packet for (5,0,0) into node (3,0,0), which routes with node 0 and sends it back the way it came. Reversals break the ring's deadlock argument, and packets for node 0 are ejected at the wrong node.
     - serious
     - A per-link enable bit, cleared by the core reset and set by firmware after ``NODE``, ``CAND`` and ``SEQ``, gates the way out of ``restart``. Neighbors still close their packets and release their held outputs at once.
     - Restart run ``enable_held`` (links held in ``restart`` for about 900 cycles with packets for the router waiting at the neighbors and at ``noc_in``, nothing sent either way and no packet misrouted, and a neighbor left disabled) and ring run ``enable_held``. Every run checks that no link leaves ``restart`` with its bit clear.
   * - L3
     - A 9-flit packet with sequence number 41 is cut after three flits. The next router closes it with six filler flits of stale SRAM data. The destination receives 41 with the right length and then 42, so the sequence numbers show no gap.
     - serious
     - The interface states that a closed packet keeps its head and has an undefined payload, the integration notes require an end-to-end check in the network-on-chip, and ``CLOSED`` counts the packets closed on each link.
     - Restart run ``cut_packet`` (a 9-flit packet cut after 3 flits reaches ``noc_out`` at full length with its tail, packets cut on both channels of one link, the outputs held for them released, ``CLOSED`` read and compared) and ring run ``cut_packet`` (closed at one router, ejected at another).
   * - L4
     - With the resets released one cycle apart, the first plan had A count from the cycle after its own answer, so it missed the start of B's announcement and stopped at 6 or 5 slots, which halves the rate of entering packets on that link.
     - minor
     - As L1. The counts are set to 0 by every ready marker and the announcement follows the sender's last ready marker.
     - Restart run ``both_reset`` (the router and its neighbor reset together, the neighbor enabled 0 to 13 cycles after the router's first ready marker and released 0 to 2 cycles apart, then both counts of both ends at 7, seen as 7 packets sent each way without a slot returned and the 8th held) and ring run ``both_reset`` (released 0, 1, 5, -1, -5 and 12 cycles apart).
   * - L5
     - B's count towards A is 5 when A's reset comes, and B sends up to 5 more packets before A's marker arrives. A discards them all, and nothing at B records the loss.
     - minor
     - ``GIVEN_UP`` counts the slots given up at each restart, 7 less each count when a restart marker arrives in ``run``, with the packets granted before the output stops taking grants.
     - Restart run ``neighbor_reset`` (four neighbors reset while sending and receiving, ``GIVEN_UP`` and ``CLOSED`` read through the register port and compared exactly with the counts that the testbench keeps at the pins), and the same comparison after every restart in every run.
   * - L6
     - The cell share was given without its base, and "counts reach 7 within 7 cycles of the answer" ignores the link delay and the answering end.
     - minor
     - The estimate is stated against the 75,966 cells after repair and the 51,555 synthesized, and recovery as the announcement plus the link delay.
     - The ECO's ``cells_added`` goal in ``signoff/abacus_rtr_restart.toml``, and restart run ``both_reset`` as for L4.
   * - M1
     - A ready marker is still on the link when its sender is reset. The other end takes it, enters ``run``, announces and returns to ``ready`` on the new restart markers. The reset end, enabled again, reaches ``run`` on the other end's earlier ready marker, counts the abandoned announcement and grants a packet before the new ready markers clear its count. The packet lands in the other end's new session, which has announced the whole queue, so the counts end one slot high and a later packet overflows the queue.
     - serious
     - Every link stays in ``restart`` for 1,024 cycles after the core reset, whatever its enable bit (the restart hold), which covers a round trip of links of up to 500 cycles each way. Firmware waits for the round trip of a longer link before it writes ``LINK[k]``.
     - ``model/link_restart.m`` with the hold (passes), and its variant without it, which must fail (traces in ``tests/cases/link_restart_stale_ready.trace`` and ``tests/cases/link_restart_stale_slots.trace``). Every bench run checks that no link leaves ``restart`` inside the hold, seen to fail once on a hold of 512 cycles. Restart run ``model_traces`` replays the traces.

Release 1.2 review
------------------

The plan of the 1 GHz grade (1 GHz speed grade, in the specification) was reviewed in the same way before its implementation, against the requirements, the whole plan and the release records. The run that the last column names for each row is recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Output xp, channel 0, has 1 free slot. Continuing packet P is granted in cycle A and takes the slot, and the count falls at the end of A+1. With the eligibility flags registered a cycle earlier to shorten the grant path, continuing packet Q's flag is loaded in A+1 from the old count, and Q is granted with no slot. The neighbor's queue receives an eighth packet, or an entering packet takes the ring's bubble.
     - serious
     - Eligibility follows the slot count within the cycle, as in release 1.0, and the allocator's pipeline is not changed: the baseline met the grade's placement target on the request-to-grant class (+129.8 ps placed, +82.5 ps after the tree), so no flag is registered earlier. A later change to the allocator's pipeline goes into ``model/pipeline.m`` first.
     - Bench run ``one_slot`` on the grade's copy (four continuing packets back to back into zp and xn on channel 0 and xp on both channels, each with exactly one free slot; one is sent, then one per returned slot). Seen to fail with the one-slot flag registered a cycle late (4 of 4 sent with one free slot on zp), where ``slots`` and ``workload`` still passed.
   * - G2
     - The hold of 1,024 cycles covers a one-way link of about 509 cycles. A 550 ns link is 468 cycles at 850 MHz, which is covered, and 550 cycles at 1 GHz, which needs 1,106. The stale ready marker of case M1 is accepted, the counts go wrong and a queue overflows or the link loses slots.
     - serious
     - The grade holds every link for 2,048 cycles, which covers 1,020 cycles (1,020 ns) one way. The interface document gives the covered delay of each grade in cycles and nanoseconds.
     - ``model/link_restart.m`` at a link of 3 cycles: a hold of 4, the grade's scaled, passes, and a hold of 2, the 850 MHz grade's scaled, must fail (``make model``). Bench run ``long_link``: a 600-cycle link on yp, the router reset first inside a packet on the link and then with markers in flight, both counts at 7 from both ends after each bring-up. The bubble rule on yp is checked at the router's pins against the slot returns that have reached them, and every packet on the line at the first reset must reach the neighbor whole or be closed there. Seen to fail with the hold at 1,024 cycles (the router counts 4 slots on each channel), with the two-slot flag of yp set from a count of 1, and with a delay line that loses what it holds at the reset. A reset of the neighbor at the far end of the long link is not run. Every restart run and ring run at 1.0 ns.
   * - G3
     - The L-shaped core is 44,718 um2. Release 1.0 started at 46.8% after scan, and release 1.1's restart logic and sizing for 1 GHz raise it, so the release's floorplan check, which holds the stitched design to 45% to 47%, cannot pass.
     - serious
     - The outline stays for the drop-in. The grade reports its start against the 46% of the frozen outline, holds a budget of 50%, and its floorplan check has its own window of 46% to 50%. No register is added, so no next-flit register and no skid take area.
     - ``make grade-check-floorplan`` (47.4% stitched) and its planted case ``stitched_over_window`` in ``make grade-check-floorplan-cases``, both in CI, and the final utilization in the grade's own checks.
   * - G4
     - The plan's first text set 7.3 mW for every SRAM and said the supply points would be planned again. The supply points are the chip's bumps, so moving or adding them passes the IR check on bumps that the chip does not have, and the injection SRAM's 1.5 mW was replaced rather than scaled.
     - serious
     - The locked limits scale the requirement's figures to the clock, 4.71 mW and 1.77 mW. The grade keeps release 1.0's 22 VDD and 13 VSS supply points and adds none: the array's only unused bumps over the block, four VSS bumps at y = 87.5 um east of the notch's corner, lie above the core's edge there (86.1 um) and off every strap. The drop is met with the grid, by VSS straps on M8 (``flow/grid_1g.tcl``), clear of the reserved M7 tracks.
     - Sign-off's ir check of the grade, and its ``[power]`` sources, equal to release 1.0's configuration. The grade's record gives the drop with release 1.0's grid and with the grade's.
   * - G5
     - The plan's slack table comes from the first placement, on pre-freeze RTL and the first outline, with ideal clocks and no hold repair. Release 1.1 as routed reads -108.3 ps at 1.0 ns. The choice of RTL changes cannot follow from it.
     - serious
     - The baseline is release 1.1's RTL unchanged at 1.000 ns, through placement, the tree and hold repair on release 1.0's floorplan. Its worst path per class chooses the changes, and the plan's table stays only as the order of the work.
     - ``make grade-baseline`` and its record (1 GHz grade: baseline): every class within the placement target, so no RTL change for timing.

Findings after release 1.1
--------------------------

The review of release 1.1's records found one gap, closed with the report of the release 1.2 run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The link restart's record gave the ECO layout's setup at SS (+67.7 ps) and hold at FF (+5.7 ps) without their paths, and did not say why setup fell by about 90 ps against release 1.0.
     - minor
     - The record names both paths. Setup runs from the patch's ``u_in_zn.fill_mask[1]`` through its cells and two slew buffers into release 1.0's enqueue decode, which reads +228.2 ps on that endpoint in release 1.0. The ECO keeps release cells in place and at their size, so the patch's cone could not be merged into the decode or sized with it, and the block's worst path moved from the local port's input (+157.3 ps in both layouts) to this one. Hold is a scan path into a new flop of the patch on a clock leaf that the ECO added, repaired only to 5 ps.
     - Release 1.1's sign-off report in the release 1.2 run, and an OpenROAD session with sign-off's SS parasitics on both layouts (record: link restart, Worst paths of the ECO layout).

Findings during the grade's work
--------------------------------

The grade's bench runs release 1.1's testbench at 1.0 ns with a restart hold of 2,048 cycles. Three of its bounds and one of its models did not hold there. The grade's patches correct the bounds in its copy, and the model is corrected in release 1.1's own testbench since the lock no longer holds it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The bench's restart hold is a constant of 1,024 cycles, and its wait for the links after ``LINK[k]`` is written ends 400 cycles after the hold. The ring's first drain waits 500 cycles for the links, and ``reg_reset``'s watchdog covers eleven bring-ups of the shorter hold. With the grade's hold every ring run and ``reg_reset`` stopped on these bounds.
     - minor
     - The grade's copy sets the constant to 2,048 cycles, which also makes the check that no link leaves ``restart`` inside the hold stricter, and lengthens the ring's first drain and ``reg_reset``'s watchdog by the 1,024 cycles of each hold, so their margins stay release 1.1's (``grade_1g/tb.patch``).
     - Every design, restart and ring run on the grade's copy at 1.0 ns.
   * - K2
     - While a neighbor model is in its own reset, the bench stops ageing its window of recent slot returns, so a return sent in the three cycles before the reset counts as recent for the whole reset. The router still counts it, as the interface states, so a legal grant at a count of 2 reads as a bubble-rule miss. ``restart_workload`` failed so at 1.0 ns (cycle 1490, xn channel 0), and, over seeds 1 to 1,000 on release 1.1's copy, on 19 seeds at 1.176 ns and on 12 at 1.0 ns.
     - minor
     - The window keeps ageing during the neighbor's reset, in release 1.1's bench (``eco/link_restart/tb.patch``), which the grade's copy takes with release 1.1's series. The grade's copy is unchanged byte for byte.
     - ``restart_workload`` on release 1.1's copy over seeds 1 to 1,000 at 1.176 and 1.0 ns, all passing, and failing in 200 of 200 runs (seeds 1 to 100) with the two-slot flag set from a count of 1. The design, restart and ring runs and sign-off's ``lock``, ``design`` and ``bench`` groups pass at 1.176 ns with release 1.1's figures. On the grade's copy, the bench's free-slot count equalled the allocator's at every head over 150 seeds.

Release 1.3 review
------------------

The plan of the spare-cell base and the metal-only correction of ``GIVEN_UP`` was reviewed in the same way before the array was fixed, against the requirements, the whole plan, the release records, the sign-off command's notes on frozen checks and ECOs, and the kit's Liberty views. It found the counting rule of ``GIVEN_UP`` sound and four serious faults elsewhere. The records named in the last column are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A patch that rebuilt each changed register's fan-in cone from the registers behind it would need about 500 gates, some 50 of them adders, from an array of 2% of the cells in about 13 kinds. It would reach 70 um to 90 um across about 9 levels, at about 130 ps a hop for an x1 spare at SS, so 0.9 ns to 1.2 ns against 1.0 ns with no buffer that a metal-only change can add.
     - serious
     - The array is sized for a generic correction and fixed before the correction's RTL (Floorplan, Spare-cell array). The patch is cut at nets that the base already has: the data inputs of the ``given_up`` registers and the link ends' registers for the pulses, markers and link state.
     - The array check (``make spares-check-spares`` in CI, 13 planted cases caught) and the ECO record (runs/2026-12-21-release13.rst, Metal-only ECO): 377 spares bound, 36 of them flops, farthest pin 152 um. The correction did not close timing after four attempts (worst setup through the patch -289.8 ps at SS), which the record gives with its cause.
   * - H2
     - An incremental detailed route moves neighbouring nets and clock trunks whatever their wire type, and ``clock_tree`` and ``base_layers`` compare cells and places only, so a rerouted trunk passes both while its delay shifts against the hold margin. The changed masks would be every signal mask.
     - serious
     - Only the changed nets are routed, in a scratch layout in which every other net, clock nets first, is a special net with its wiring as it stands, and their wiring is spliced into the patched DEF. ``[frozen]`` holds M8, M9, V7 and V8 as layers. An own check compares the wiring of every untouched net between the base's and the ECO's final DEFs and gives the masks that changed.
     - ``make meco-check-wiring`` on the ECO's layout: 82,664 held nets unchanged (1,304 clock nets among them), masks V1 to V6 and M2 to M7 changed, and ten planted faults caught, a moved wire and an extra via on a clock net among them (record: Metal-only ECO routing). The ECO's ``frozen`` check in sign-off.
   * - H3
     - Spares created after the stages that CI runs leave CI's floorplan, scan, equivalence and early checks on the base identical to the grade's, so an unstitched spare flop or utilization over 50% would pass CI and fail hours later.
     - serious
     - The spares are created and stitched in the stitch stage, after global placement and before detailed placement. The base takes the grade's synthesized netlist. CI runs the base's placement with the floorplan check, the array check and its planted cases, equivalence and the early sign-off, and the corrected copy's unit benches, function checks and ring in a side chain of their own.
     - ``make test`` steps ``spares-place`` to ``spares-early`` and the side chain ``meco-unit``, ``meco-function``, ``meco-ring``, with CI's time in the README.
   * - H4
     - The ECO's sign-off can start only after the base's, and the grade's alone took about 95 minutes, so five levels in series would take about 6.5 hours.
     - serious
     - The base and the ECO form a third chain of ``make signoff`` beside release 1.0's and the grade's, with three times the time-outs. A record from two clean runs of one commit is allowed.
     - Not yet covered: the release 1.3 run of all five levels was not made (README, Release 1.3). The base's own sign-off took 141 minutes at four jobs.
   * - H5
     - A restart reaches ``GIVEN_UP`` in two cycles, the figure and then the grant made in the marker's cycle, so a clearing write in the second keeps only the late grant (6 slots cleared, 1 kept). The bench's oracle computed 7 less each count, as the RTL does, so it could not see slots counted that were never announced, and a packet delivered but still owed at the neighbor's reset must count as given up. The flow bars the kit's hold buffers, and chain 15 is the ``clk_reg`` chain.
     - minor
     - The interface document gives the definition and what a clearing write keeps in each cycle of a restart. The bench counts ``GIVEN_UP`` per packet, as the slots of the router's own packets sent since the link entered ``run`` and not returned. The array's buffers serve for hold, and the spare flops join chains 0 to 14 only.
     - Bench run ``announce_reset`` on release 1.3's copy: the neighbor resets in each cycle of its announcement, from before the first pulse to after the last, with no packet of the router outstanding, with packets whose slots are held or returned, and with neighbors that announce 4 and 6 or 5 and 2 slots after a core reset of the router, and 20 restarts of 14 slots take ``GIVEN_UP`` to 255, where it stays. It fails on release 1.2's copy (14 read for 0 at the first case) and passes on the corrected one. The register block's unit bench puts a clearing write one cycle before a restart of 6 and 1 slots, in its first and second cycles and one cycle after it (7, 7, 1 and 0 kept). The array check's planted cases include a flop on ``clk_reg`` and a flop in chain 15.

Findings after release 1.3
--------------------------

Six cases of legal input were found after release 1.3 in which one packet waits for ever at the switch allocator while other packets take its output. Each failed in the same way on release 1.0, on release 1.1's copy and on release 1.3's corrected copy. The reservations were mended in ``rtl/`` and in the link restart's patch, and every level that stays in the hand-off was laid out again (README, Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Input xp streams continuing packets on channel 1 into xn channel 1, whose neighbor returns one slot every 4 to 12 cycles, and a phase change arrives on xp channel 0 for the same output channel. The input's one wait count was cleared at every grant of channel 1, and a reservation ended at any grant of its input, so the phase change never reserved.
     - serious
     - Each input channel keeps its own wait count, hold level and reservation. Only the channel's own grant clears its count or ends its reservation, and the link input keeps the owner's other channel off the reserved output channel.
     - ``+test=starve_same_input`` (one slot every 5, 7 and 12 cycles), failing on release 1.0's RTL (not sent within 656 cycles) and passing with the mend (94 cycles at most). Unit bench ``alloc``, tests of the other channel granted while a channel waits.
   * - A2
     - As A1, with the phase change on yp channel 0 while yp channel 1 streams to zp.
     - serious
     - As A1.
     - ``+test=starve_same_input_free`` (4 and 12 cycles), failing before the mend and passing after it (89 cycles).
   * - A3
     - Input yn's channel 1 waits on yp, whose neighbor returns nothing, while a phase change on yn channel 0 waits for xp channel 1 behind continuing packets from xn and phase changes from zn. The one count of yn served both channels, and the claim read whichever request yn offered in that cycle, so yn reserved the silent output in some phases and lost the other to zn.
     - serious
     - Per-channel counts and reservations as in A1. A claim reads the channel's wait target as last offered, so a channel at the limit claims in any cycle, and claimants take an output in turn.
     - ``+test=starve_blocked_channel`` (arrival offsets 0, 3, 7 and 12), failing before the mend and passing after it (81 cycles).
   * - A4
     - Every input sends two-slot packets into yn channel 1, whose neighbor returns one slot every 16 to 23 cycles. A free reservation went to the lowest-numbered input at the limit, and a two-slot reservation stood longer than ``WAIT_LIMIT``, so xp, xn and yp took every reservation and zp, zn and the injection port sent nothing.
     - serious
     - Claimants take an output in rotating order from the input after the previous owner.
     - ``+test=reserve_rotation`` (16, 20 and 23 cycles, injection included), failing before the mend (zp, zn and injection with no packet in 1,249 cycles) and passing after it (longest gap 161 cycles). Unit bench ``alloc``, rotation tests.
   * - A5
     - A 9-flit packet waits for ``noc_out`` behind 2-flit packets from zp while ``noc_out_ready`` is high one cycle in 10 or more. The reservation ended 64 cycles after it was taken whatever came back, and its cooling handed the freed places to the short packets.
     - serious
     - The hold count restarts at every returned slot or freed place, so a reservation runs out only where nothing comes back.
     - ``+test=eject_slow`` (one cycle in 10, 12 and 21), failing before the mend and passing after it (293 cycles). Unit bench ``alloc``, hold restart tests.
   * - A6
     - A phase change waits for a link output whose neighbor returns one slot every 70 cycles or more, behind continuing packets. A restart of the hold at each return alone does not serve it, because the returns are further apart than the hold.
     - serious
     - The hold limit of a channel doubles at each of its run-outs, from 64 up to 4,096 cycles, and returns to 64 at its grant, so the reservation stands long enough for two returns once the hold reaches the return interval.
     - ``+test=starve_slow_return`` (70 and 100 cycles), failing before the mend and passing after it (304 cycles). Unit bench ``alloc``, hold doubling test. The message model with the mended reservations (Protocol models).

Release 1.4 review
------------------

The mended reservations were reviewed as a plan, from the requirements, the plan of record and the specification's and interface document's sections on flow control and the allocator, before the levels were laid out again. The review worked its cases cycle by cycle and recomputed the bound on a wait. The unit bench's reference model then found one more fault in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A reservation that barred only its own output channel let packets of the output's other channel hold the output in exactly the cycles in which the owner's input offered the owner, since the input's offers alternate with its other channel's grants. The owner then never met a free output, though its slots were there.
     - serious
     - A reservation bars the whole output, both channels, to every other input. Each output holds at most one reservation.
     - Unit bench ``alloc``, whose reference model checks every grant against the output's reservation, and the message model, in which a reservation holds back both channels' packets (Protocol models).
   * - B2
     - A run-out restarted the counts of every channel requesting that output, and another owner's grant reset the output's hold level. A channel offered once in ten cycles, behind channels offered every cycle at a neighbor returning one slot in 200 cycles, never reached the limit between two run-outs, and the hold never grew past the return interval for it.
     - serious
     - A run-out clears no wait count, and the channels at the limit keep their turn. The hold level belongs to the waiting channel and falls to 0 only at that channel's grant.
     - Unit bench ``alloc``, hold doubling test and its planted faults (a level not cleared by a grant, a level capped at 5).
   * - B3
     - The count took only cycles in which the input held no grant, so a channel offered only in the cycles in which the other channel's tail crossed was never counted.
     - serious
     - A request counts in every cycle in which the allocator takes it and does not grant it, the tail-crossing cycle included.
     - Unit bench ``alloc``, whose reference model counts so. The old rule planted in the RTL fails 9 of its tests.
   * - B4
     - The bound counted G + 352 cycles for each reservation that runs out, but the hold restarts at every return, so one that runs out can stand up to N hold times.
     - minor
     - Each reservation, ending in a grant or running out, counts N × G + 32 cycles in the bound, which the interface document derives (Bubble rule).
     - The bench runs of A1 to A6 check their waits against the bound for their return intervals.
   * - B5
     - In a ring in which every router holds a reservation, the doubling lets the ring move only in the cooling windows, once a hold time, until packets leave it.
     - serious
     - Rated minor at the review. A loaded ring of eight routers then stopped for thousands of cycles, and the finding was mended as C1 (Findings after release 1.4).
     - As C1.
   * - B6
     - The boundary of G, when the hold count starts, the ejection buffer's depth and whether a barred channel spends its turn were not given.
     - minor
     - The interface document gives a hold time that reaches G as enough, the hold counted from the start of the reservation or the last return, a return in the last cycle as keeping the reservation, and the 13-flit buffer. A barred channel is not offered.
     - Unit bench ``alloc``, hold restart tests, and ``link_input``, tests of a held target.
   * - B7
     - Where both channels of one input claimed one output in the same cycle, the tie went by the channel of the output's last owner, usually another input. With inputs 0 and 2 sending two-slot packets on both channels to one output that returns a slot every 20 cycles, one channel of each was taken every time, and input 0's channel 0 was not granted in 5,999 cycles, against a bound of 896.
     - serious
     - The tie goes by the channel with which that input last took that output.
     - Unit bench ``alloc``, rotation test with both channels of two inputs, which fails on the allocator with the old tie-break and passes with the new one (256 ties, longest wait 280 cycles).

Findings after release 1.4
--------------------------

One case of legal input was found after release 1.4 in which a loaded ring stopped delivering for thousands of cycles. The reservations were mended in ``rtl/``, which the link restart's patch carries unchanged, and both levels of the hand-off were laid out again (README, Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An X ring of eight routers, each injecting 2-flit packets back to back to random nodes of the ring with intermediates in the ring. Every router's ring output was reserved in turn by its injection and by its continuing packet. A reservation barred both channels of the output, and each run-out doubled its owner's hold, up to 4,096 cycles, so the ring's one free slot moved once per hold time and the other channel's ring stood with it. 10 of 16 seeds had more than 1,000 cycles without a delivery, the longest 17,626 cycles.
     - serious
     - A channel's hold level rises only when its output returns a slot (a place) during the cooling after the channel's run-out, which a slow output does and a ring held up by reservations does not. The hold is 64 or 128 cycles and the cooling 64. A reservation bars the output's other channel only while its owner has the slots that it needs. Returns more than 128 cycles apart are no longer served, since a hold that long would let a held ring stand as long (interface, Bubble rule).
     - Bench ``ring_load`` (seeds 1, 5, 28 and 30, and mixed lengths) at both levels, failing before the mend (longest stretches 8,756, 17,626, 1,304 and 4,094 cycles at 850 MHz) and passing after it. ``+test=reserve_other_channel`` (147 cycles without a packet of the other channel before, 2 after), with a second case whose owner's input offers both slot classes. ``+test=starve_slow_return`` with returns 128 cycles apart, and ``+test=inject_slow_return``, an injected packet behind continuing packets at each link output returning a slot every 100 cycles. Unit bench ``alloc``, hold level and bar tests. The message model with reservations of continuing packets (Protocol models).
