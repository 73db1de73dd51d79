Abacus-RTR integration
======================

Abacus-RTR is placed in the chip as one hard block, ``abacus_rtr``, built in ASAP7 for 850 MHz. Its die is an L, a 354 um by 177 um rectangle less its northeast quadrant of 177 um by 88.5 um, where the collective engine sits. It has six 128-bit torus links, a local port to the chip's network-on-chip, a register port on its own 100 MHz clock, and 16 scan chains. The behavior at these ports is specified in the Abacus-RTR interface document, and the structure behind them in the Abacus-RTR specification. Coordinates below are in um from the die's southwest corner, with the block in R0.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box
     - 354 um by 177 um (62,658 um2)
   * - the L
     - the bounding box less the notch (46,994 um2)
   * - notch
     - x 177 to 354, y 88.5 to 177 (177 um by 88.5 um)
   * - core
     - 2.16 um inside each edge of the die, the notch's inner edges included (44,718 um2)

The notch holds no shape of the block on any layer. The floorplan (``flow/floorplan.tcl``) puts a placement blockage over it and a routing obstruction on each routing layer, starting 0.1 um inside the notch, and gives it no rows. The outline is frozen with the RTL, and its derivation is in the Floorplan document (Areas).

The L in the views
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - How the L is given
   * - routed database and DEF
     - The die area is the bounding box. The core and its rows are the L, (0, 0), (354, 0), (354, 88.5), (177, 88.5), (177, 177), (0, 177) less 2.16 um on every side, and the notch carries the placement blockage and the routing obstructions. The router takes a notch in the die area for an obstruction and marks every pin on its edges against it, so the L is held by these keep-outs instead.
   * - layout (GDS)
     - Shapes lie only inside the L. The notch is empty.
   * - abstract (LEF)
     - ``SIZE 354 BY 177``, the bounding box. The obstructions cover only the two rectangles of the L, (0, 0) to (354, 88.5) and (0, 88.5) to (177, 177), and the notch has neither obstructions nor pins. The abstract has no ``OVERLAP`` geometry.
   * - netlist, parasitics, constraints, timing models
     - No geometry.

The abstract is written in two steps. The router's abstract writer blocks all layers in use over the whole bounding box, and ``scripts/abstract_outline.py`` then cuts each obstruction to the L of the flow's settings (``flow/setup.tcl``), and opens the reserved M7 tracks (see Layers and keep-outs). The script stops if the final DEF's die is neither that L nor its bounding box, or if the abstract's ``SIZE`` differs from the outline's extent.

Placing the collective engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's technology LEF has no ``OVERLAP`` layer, so the abstract cannot describe the L to a placer, and a chip-level placer or overlap check sees the block as a 354 um by 177 um rectangle. The chip must therefore allow the collective engine to overlap the block's bounding box, in one of two ways:

- Add an ``OVERLAP`` layer to the chip's technology LEF, and give the block's abstract ``OVERLAP`` rectangles for the two parts of the L.
- Place both blocks as fixed instances and waive the instance-overlap check between them.

In either case any placement blockage or halo that the chip draws around the block must follow the L, not the bounding box, to keep the notch open. Routing needs no change, because the obstructions already stop at the L. The collective engine must stay inside the notch, x 177 to 354 and y 88.5 to 177.

Pins
----

Every signal port has an edge, a segment and a place in the order of the pin-order file ``flow/pins.order``. A line of the file names an edge, the start and end of the segment along it, and the port patterns in the order in which their pins are laid out. Within a pattern the ports are sorted by name and then by bit from 0 up, so each link bundle runs ``credit[0:1]``, ``flit[0:127]``, ``type[0:1]``, ``valid``, ``vc``. The floorplan script stops on a port that no line names or a line that matches no port, and the floorplan check in CI holds the placed design to the file.

Pins are laid out west to east on the south and north edges and on the notch's south inner edge, and south to north on the west edge and the notch's west inner edge. Each edge has two layers, and the pins of a segment, counted from 0 in order, take the first layer at even counts and the second at odd counts.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Segment (um)
     - Layers
     - Pins
     - Order along the edge
   * - link xn
     - south (y = 0)
     - x 0 to 88.5
     - M3, M5
     - 268
     - ``link_xn_in_*``, then ``link_xn_out_*``
   * - link xp
     - south (y = 0)
     - x 88.5 to 177
     - M3, M5
     - 268
     - ``link_xp_in_*``, then ``link_xp_out_*``
   * - link yn
     - south (y = 0)
     - x 177 to 265.5
     - M3, M5
     - 268
     - ``link_yn_in_*``, then ``link_yn_out_*``
   * - link yp
     - south (y = 0)
     - x 265.5 to 354
     - M3, M5
     - 268
     - ``link_yp_in_*``, then ``link_yp_out_*``
   * - link zn
     - west (x = 0)
     - y 0 to 88.5
     - M4, M6
     - 268
     - ``link_zn_in_*``, then ``link_zn_out_*``
   * - link zp
     - west (x = 0)
     - y 88.5 to 177
     - M4, M6
     - 268
     - ``link_zp_in_*``, then ``link_zp_out_*``
   * - local port, into the router
     - notch, west inner edge (x = 177)
     - y 88.5 to 143.5
     - M4, M6
     - 130
     - ``noc_in_data[0:127]``, ``noc_in_ready``, ``noc_in_valid``, northward from the inner corner
   * - local port, out of the router
     - notch, south inner edge (y = 88.5)
     - x 177 to 232
     - M3, M5
     - 130
     - ``noc_out_data[0:127]``, ``noc_out_ready``, ``noc_out_valid``, eastward from the inner corner
   * - register port, clocks, resets, scan
     - north edge of the west arm (y = 177)
     - x 0 to 177
     - M3, M5
     - 120
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr[0:15]``, ``reg_wdata[0:31]``, ``reg_ack``, ``reg_rdata[0:31]``, ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``, ``rst_core_n``, ``clk_core``

The block has 1,988 signal pins. ``clk_reg`` is the westmost pin of the north edge, on M3, and ``clk_core`` the eastmost, on M5, beside the notch's northwest corner.

The notch's two inner edges carry the local port and nothing else. ``noc_in_*`` occupies the west inner edge from the inner corner at (177, 88.5) up to y = 143.5, and ``noc_out_*`` the south inner edge from the corner east to x = 232. The rest of both inner edges has no pins. Behind them in the block stand the injection SRAM and the injection unit (west inner edge) and the ejection unit (south inner edge). The chip's wiring to the local port therefore runs inside the notch, beside or through the collective engine, and the room that it needs there is not given.

In the current floorplan each pin is a rectangle of its layer's minimum width, 0.4 um deep from its edge, spread evenly over its segment with 1 um kept free at each end and centred on the nearest routing track. The pins of the notch's inner edges end on the notch's edge, 0.1 um clear of the notch's routing obstruction, and detailed routing reports no marker at them.

Clocks and boundary timing
--------------------------

Port budgets
~~~~~~~~~~~~

The budgets are the port delays of ``constraints/func.sdc`` and ``constraints/shift.sdc``. They count from the mean clock arrival at the block's registers, so the block's clock insertion delay cancels out of them. In the SDC the delays refer to the clock pin of the register whose arrival lies nearest that mean. An input delay of 530 ps therefore means that the data reaches the pin 530 ps after the edge as the block's registers see it on average, and an output delay of 470 ps means that the receiver needs the data 470 ps before the next such edge. The minimum delays of 0 ask the chip to hold each input until that mean arrival, and the block's outputs change only after it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``, input (max, min)
     - ``func``, output (max, min)
     - ``shift``, each way (max, min)
   * - links
     - ``link_<d>_in_*``, ``link_<d>_out_*``
     - ``clk_core``
     - 530 ps, 0
     - 470 ps, 0
     - 4,000 ps, 0
   * - local port
     - ``noc_in_data``, ``noc_in_valid``, ``noc_out_ready`` in, ``noc_out_data``, ``noc_out_valid``, ``noc_in_ready`` out
     - ``clk_core``
     - 420 ps, 0
     - 420 ps, 0
     - 4,000 ps, 0
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``clk_reg``
     - 5,000 ps, 0
     - 5,000 ps, 0
     - 4,000 ps, 0
   * - scan chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 470 ps, 0
     - 470 ps, 0
     - 4,000 ps, 0
   * - scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_reg``
     - 4,000 ps, 0
     - 4,000 ps, 0
     - 4,000 ps, 0
   * - scan enable
     - ``scan_en``
     - none
     - held at 0
     -
     - held at 1
   * - resets
     - ``rst_core_n``, ``rst_reg_n``
     - none
     - bounded at 1,176 ps to the synchronizer, no hold check
     -
     - bounded at 10,000 ps, no hold check

In ``func`` the period of ``clk_core`` is 1.176 ns (850 MHz) and that of ``clk_reg`` 10 ns. In ``shift`` both clocks run at 10 ns (100 MHz) from the tester, and each port has 40% of the period each way. Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes, with 5% OCV on cells and wires and 10% on the SRAMs, whose views are typical only. All inputs, the clock pins included, are timed as driven by a ``BUFx4_ASAP7_75t_R``, and all outputs into 10 fF. The sign-off configuration (``signoff/abacus_rtr.toml`` and the locked limits that it includes) holds the SDC to at least the specification's budgets in both modes. The scan ports idle in ``func``, and are still timed there on the clock of their chain.

Clock insertion
~~~~~~~~~~~~~~~

The chip balances each clock at the block's pin by the block's insertion delay, which is given per clock and corner in Figures (Clocks). The mean arrival at the registers is the figure to balance to, because the port budgets count from it. The chip's clock must thus reach ``clk_core`` at the block's pin earlier, by that mean arrival, than it reaches the chip registers that are meant to share its edge. Sign-off also holds each port register of ``clk_core`` within 58.8 ps of the mean arrival (5% of the period), and the figures give the largest offset found.

Two clocks
~~~~~~~~~~

``clk_core`` and ``clk_reg`` are asynchronous. The chip needs no frequency or phase relation between them, and must neither balance one against the other nor time paths between them. All that crosses between the domains is in the register block (``rtl/reg_block.sv``, ``rtl/reg_port.sv``, ``rtl/reg_core.sv``), which uses a four-phase handshake of levels:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Crossing
   * - ``request``
     - ``clk_reg`` to ``clk_core``
     - two-flop synchronizer (``rtl/sync2.sv``)
   * - ``answer``, ``busy``
     - ``clk_core`` to ``clk_reg``
     - two-flop synchronizers, not reset by the register-domain reset
   * - write flag, address and write data
     - ``clk_reg`` to ``clk_core``
     - held stable while ``request`` is high, copied once the synchronized ``request`` is seen
   * - read data
     - ``clk_core`` to ``clk_reg``
     - held stable while ``answer`` is high, loaded once the synchronized ``answer`` is seen

The SDC bounds each crossing by one ``clk_core`` period (1,176 ps in ``func``, 10 ns in ``shift``), ignoring clock latency, and does not check its hold. The handshake's timing at the register port, in ``clk_reg`` cycles, is given in the Abacus-RTR interface document (Register port).

Resets and bring-up
-------------------

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_reg_n``. The pin asserts two flops with an asynchronous clear (``rtl/reset_sync.sv``), which release on the second edge of the domain's clock, and one distribution register follows them. The logic takes the distributed reset synchronously, because the kit's scan flops have no asynchronous reset, so a domain's clock must run while its reset is low. The logic is reset at edge ``F2``, the second rising edge after the pin falls, and runs from edge ``R4`` after it rises. The reset pins need no setup or hold relation to either clock at the chip.

Bring-up
~~~~~~~~

1. Start both clocks and pull both resets low. Hold each low through at least edge ``F2`` of its clock. From ``F2`` on, the core drives ``link_<d>_out_valid``, ``link_<d>_out_credit``, ``noc_out_valid`` and ``noc_in_ready`` low and ignores its inputs.
2. Release the two resets. ``rst_core_n`` must be released only after edge ``F2`` of ``clk_reg``, because until that edge the register side can hold a request left from power-up, which a core already out of reset can perform as a write with undefined address and data. In this and every later core reset, ``rst_core_n`` must stay low for at least three ``clk_reg`` cycles (30 ns), or a read that the reset meets can return unsettled bits. ``rst_reg_n`` may be released before or after ``rst_core_n``. A register access that arrives while the core is in reset waits, and is performed after the core reset ends.
3. Write ``NODE`` before any traffic reaches the router. The links have no ready, so the chip's link layer must keep the neighbors' traffic off until then.
4. Write ``CAND[D]`` and ``SEQ[D]`` for every destination ``D`` before the first packet for ``D`` enters ``noc_in``. The injection SRAM that holds them is undefined at power-up and is not changed by reset (Design review, Second review, S1). Writing all 256 destinations before the first packet covers this.
5. Start traffic on the links and on ``noc_in``.

.. list-table:: First transfer after each reset
   :header-rows: 1

   * - Reset released
     - Port
     - First transfer
   * - ``rst_core_n``
     - links
     - flits and credits in the ``clk_core`` cycle that ends at ``R4``
   * - ``rst_core_n``
     - ``noc_in``
     - at edge ``R5`` (``noc_in_ready`` is first high in the cycle that ends there)
   * - ``rst_core_n``
     - register port
     - an access that waited during the reset is performed after it ends. One that the reset cut in the core is performed again from the start, and a write may then be performed twice with the same data. One whose answer had already reached the register side is acknowledged and not performed again
   * - ``rst_reg_n``
     - register port
     - ``reg_req`` first sampled at ``R4`` of ``clk_reg``, and a new request waits for any abandoned access that the core is still finishing

A register-domain reset alone does not affect the core, its registers or its traffic. ``reg_ack`` falls at ``F2``, and the access in progress is performed whole or not at all.

Core reset with traffic
~~~~~~~~~~~~~~~~~~~~~~~

A core reset is a link reset. The links have no reset wire, so the chip's link layer drains or resets both ends of every link together with the router, and resets the network-on-chip port with the core. After the reset the router discards and counts (in ``DROP``) body flits whose heads it never saw. A core reset loses the packets in the injection FIFO and can lose the last increment of ``SEQ[D]`` or a write whose acknowledge was already on its way, so firmware writes ``CAND[D]`` and ``SEQ[D]`` again for every destination in use.

Release 1.0 has no restart of a single link (Design review, Second review, S4), and the rest of this paragraph describes it. Release 1.1 restarts each link in-band (Link restart, below). A neighbor that was receiving a packet when the core reset cut it holds the output that it granted to that packet, and a neighbor that was sending keeps counting the slots that the lost packets held. A core reset of one router with traffic on its links therefore needs a core reset of every router in the torus, released together, unless the links were drained first. The chip's reset and link-layer design must provide one or the other. The full behavior is in the Abacus-RTR interface document (Resets).

Link restart
~~~~~~~~~~~~

Release 1.1 restarts each link in-band after a core reset of either end, so a core reset of one router needs no reset of its neighbors. Every router of the torus must carry release 1.1. The protocol and the registers are in the Abacus-RTR interface document (Link restart).

After a core reset, firmware writes ``NODE``, then ``CAND[D]`` and ``SEQ[D]`` for every destination in use, and then ``LINK[k] = 1`` (address ``0x0020 + k``) for each link that has a neighbor. Until then the links stay in ``restart``, so no neighbor sends transit traffic to a router that does not know its own address. Every link also stays in ``restart`` for 1,024 cycles after the core reset, whatever its bit (the restart hold), and for 2,048 cycles in the 1 GHz grade. The hold covers links whose one-way delay, from one router's output pins to the other's input pins, is at most 500 ``clk_core`` cycles (588 ns at 850 MHz), or 1,020 cycles (1,020 ns) in the 1 GHz grade. For a longer link, firmware must wait for the link's round trip after the core reset before it writes ``LINK[k]``. Flits and slot pulses must have the same delay on the link, and a link whose neighbor is absent stays in ``restart``.

Seen from the chip, a core reset of one router goes as follows. Its neighbors see restart markers on the links to it. Each neighbor closes the packets that the router was sending it, sends the packet in progress towards the router to its tail, gives up the slots that it held there, and waits in ``ready``. Its other links keep running. Once the router's bits are set and the hold has ended, each link goes to ``run`` at both ends and the counts come back to the free slots within the announcement and the link's delay. ``LINK[k]`` shows the state of each link and counts the packets closed (``CLOSED``) and the slots given up (``GIVEN_UP``).

A closed packet has its head, length, sequence number and tail, and an undefined payload after the cut. The sequence numbers show no gap. The network-on-chip must check every packet end to end (for example by a checksum or CRC in the payload that the destination checks) and discard or report a packet that fails, because the router cannot mark it. Packets that the reset router had taken into its queues, and the packets in the reset router's injection FIFO, are lost, so the network-on-chip's end-to-end protocol must also recover lost packets. ``CLOSED`` and ``GIVEN_UP`` tell firmware that a cut happened on a link.

Scan
----

The block is full scan with 16 chains. Flops are swapped for scan flops after the floorplan and stitched by location after the first global placement (``flow/stitch.tcl``). Chains 0 to 14 hold the ``clk_core`` flops, in 15 chains of near-equal length, and chain 15 holds the ``clk_reg`` flops, so no chain crosses a clock domain. The reset synchronizer flops stay out of the chains, and no chain ends on a synchronizer's first stage. Each flop's inverted output drives the next flop's scan input, and a buffer drives ``scan_out[n]`` from the last flop, so a chain of odd length delivers the complement of the bits shifted in. The chain lengths are given in Figures (Scan chains).

``scan_en`` is a single input. High, it selects the scan input of each scan flop and enables the clock gates through their test enable. The constraints hold it at 0 in ``func`` and at 1 in ``shift``, so no path from ``scan_en`` is timed, and the time it needs to settle between shift and capture is not given.

Shift runs at 100 MHz, with both clocks at 10 ns from the tester. The constraints keep the two clocks asynchronous in ``shift`` as in ``func``, so chain 15 shifts on ``clk_reg`` with any phase to ``clk_core``. The scan check (``make check-scan``, ``scripts/check_scan.py``) shifts random bits through each chain of the final netlist with both clocks at 10 ns, ``scan_en`` high and both resets high, and compares each ``scan_out`` bit with the bit shifted in one chain length earlier.

Power
-----

Power is taken from the chip's bumps at a 50 um pitch for each rail, with the two rails offset by 25 um in both directions. The sign-off IR analysis takes ideal supplies at these points on M9 (``signoff/abacus_rtr.toml``, ``[power]``):

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump points (um)
     - Points inside the L
   * - VDD
     - (12.5 + 50i, 12.5 + 50j)
     - 22
   * - VSS
     - (37.5 + 50i, 37.5 + 50j)
     - 13

The VSS points at y = 87.5 in the east arm fall outside its core and are not used, and the points in the notch belong to the collective engine. The chip must place the block so that its bumps land on these points, which puts the block's origin 12.5 um west and 12.5 um south of a VDD bump.

Each bump lands on the crossing of the middle M8 and M9 straps of its rail:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - Width (um)
     - VDD bundle centres (um)
     - VSS bundle centres (um)
   * - M8
     - horizontal
     - three per bundle, 6 um apart
     - 1.6
     - y = 12.5 + 50j
     - y = 37.5 + 50j
   * - M9
     - vertical
     - five per bundle, 4 um apart
     - 1.6
     - x = 12.5 + 50i
     - x = 37.5 + 50i

The M8 bundles stay between y = 6.5 and y = 168.5, within the reach of the M6 straps. Below them the grid has rails on M1 and M2, straps on M5 and M6 at a 5.4 um pitch, and minimum-width M7 straps, placed between the reserved tracks, that join M6 to M8 (Floorplan, Power grid). The SRAMs join the M5 straps from their M4 supply pins.

The specification allows a static IR drop of 3% per rail. This is the block's share of the chip's budget. It is measured from the bump points, taken as ideal supplies, down to the cells, and the drop in the bumps and the package adds to it. The chip's total budget and its division between the levels are not given here. For the analysis each of the six ``fakeram7_64x256`` draws 4 mW and the ``fakeram_256x64`` 1.5 mW, as the specification sets. The SRAM views are typical only, so these powers, the block's power and its IR drop are estimates. The kit's technology LEF gives M8 and M9 no resistance, so the drop in the top straps is not confirmed by the kit's own data.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Open to the chip over the L
   * - M1, M2
     - signals (routed from M2 up), rails
     - no
   * - M3 to M6
     - signals, pins, M5 and M6 straps, clock wiring on M6
     - no
   * - M7
     - signals, clock wiring, minimum-width straps
     - the reserved tracks
   * - M8, M9
     - power straps only
     - no

Signals route on M1 to M7, and M8 and M9 carry only power. Clock wiring above the leaf buffers runs on M6 and M7, apart from vias and pin access. The abstract obstructs all layers in use over the L apart from the reserved M7 tracks, so the chip crosses the block only on those tracks.

Every fourth track of the kit's M7 grid (offset 0.016 um, pitch 0.064 um), counted from the die origin, is reserved for the chip's long-haul wiring. The reserved tracks lie at x = 0.016 + 0.256k and run over the whole height of the west arm (y 0 to 177) and the east arm (y 0 to 88.5). In the block each is a routing obstruction 0.032 um wide, and each M7 strap is centred between two of them, 0.096 um clear of each. In the abstract the M7 obstruction is cut open for 0.048 um on each side of every reserved track's centre, up to the edge of the wires on the neighboring tracks, and carries ``DESIGNRULEWIDTH 0.032``. Without that width the chip's router would take the block's M7 as wide metal and keep the wide spacing from it, which would close the reserved tracks. The chip must place the block so that these positions fall on its long-haul tracks, which fixes the block's x position on a 0.256 um grid. Since the bump points fix the position too, the chip's bump grid and its reserved M7 grid must agree at the block's origin.

The keep-outs are:

- The notch, which holds no block shape on any layer and is left to the collective engine and the wiring to the local port.
- The L, over which the chip places nothing and routes only on the reserved M7 tracks.

A halo around the block's outline is not given.

Views
-----

``make views`` writes the hand-off views to ``build/abacus_rtr/views`` from the final database. They are build products and are not committed. A ``make views`` in a clean checkout runs the layout stages first.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Parasitics
   * - slow
     - the kit's SS libraries (0.63 V, 100 C)
     - typical views
     - the kit's one set of RC rules
   * - typical
     - the kit's TT libraries
     - typical views
     - the same rules
   * - fast
     - the kit's FF libraries
     - typical views
     - the same rules

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Limits
   * - ``abacus_rtr.gds``
     - the routed layout with fill and taps, and the kit's cell layouts merged in
     - The SRAMs are empty cells, because the kit has no layout for them, so the chip merges their layouts.
   * - ``abacus_rtr.lef``
     - abstract: the bounding box, all signal and supply pins, and obstructions over the L with the reserved M7 tracks open
     - No ``OVERLAP`` geometry (see Outline) and no antenna data, since the kit has no antenna rules.
   * - ``abacus_rtr.v``
     - the final netlist, with the clock tree, the repair buffers and the stitched scan chains, without tap and fill cells
     - The SRAMs are instances of their masters.
   * - ``abacus_rtr_slow.spef``, ``abacus_rtr_typical.spef``, ``abacus_rtr_fast.spef``
     - extracted wires of the routed block, one file per corner, from the final DEF by the extractor that sign-off runs
     - The three files come from the kit's one set of RC rules, so they carry the same wires.
   * - ``abacus_rtr_func.sdc``, ``abacus_rtr_shift.sdc``
     - the block's constraints for each mode, as the timer writes them once the clock tree is built
     - The port delays refer to an internal register clock pin, so the files apply to the netlist, not to the abstract.
   * - ``abacus_rtr_{slow,typical,fast}_func.lib``, ``abacus_rtr_{slow,typical,fast}_shift.lib``
     - timing models of the block's boundary, ``func`` with ``clk_core`` at 850 MHz and ``shift`` with both clocks at 100 MHz, each corner written in a session of its own
     - The arcs carry the SDC's OCV derates, so the chip does not derate them again. Paths through the SRAMs use their typical views at all corners and are estimates. The models leave out the input driving cell, whose delay would otherwise be counted into every arc. A model holds no clock period, and holding ``scan_en`` removes no arc, because the scan multiplexer lies inside the scan flops, so a corner's two models have the same arcs and differ only in name. The modes differ in the SDC files. Path exceptions with ``-through`` or ``-to`` are left out of the models, which are therefore tighter than the block on those paths.
   * - ``abacus_rtr.odb``, ``abacus_rtr.def``
     - the routed database of the final stage, and its DEF
     - The database is in the router's format. The DEF gives the die as the bounding box (see Outline).

The rest of the hand-off stays in the repository:

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - SystemVerilog RTL, one module per file, and the SRAM simulation models
     - ``rtl/``, ``rtl/ram/``
   * - Tcl block files, one per layout stage
     - ``flow/``
   * - Python checks, the manufacturability rules and the abstract's outline
     - ``scripts/``
   * - pin-order file
     - ``flow/pins.order``
   * - constraints by mode
     - ``constraints/``
   * - sign-off configuration and locked limits
     - ``signoff/``

Figures
-------

The figures below come from the sixth release run, of commit ``de2c7bb`` (record: release runs), the run of release 1.0. That run, ``make signoff`` in a fresh clone, ended SIGNOFF PASS, passed all of the project's own checks, and wrote and checked the 16 views described above.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers (ps)
     - Earliest, mean and latest over registers and SRAM clock pins (ps)
     - Spread (ps)
     - Largest offset of a port register from the mean (ps)
   * - ``clk_core``
     - SS
     - 326.8
     - 318.6, 336.1, 360.7
     - 42.1
     - 26.7
   * - ``clk_core``
     - TT
     - 242.2
     - 233.3, 248.4, 262.4
     - 29.1
     - 16.9
   * - ``clk_core``
     - FF
     - 193.3
     - 182.9, 197.9, 211.6
     - 28.6
     - 15.2
   * - ``clk_reg``
     - SS
     - 136.4
     - 136.0, 137.6, 139.2
     - 3.2
     - 1.9
   * - ``clk_reg``
     - TT
     - 97.5
     - 97.1, 98.2, 100.0
     - 3.0
     - 1.3
   * - ``clk_reg``
     - FF
     - 75.5
     - 74.5, 75.9, 78.4
     - 3.9
     - 2.0

The mean arrival and the port-register offsets are the sign-off command's, over 2,831 ``clk_core`` and 84 ``clk_reg`` port registers. The earliest, mean and latest arrivals and the spread are the skew check's (``make check-skew``), over 18,732 ``clk_core`` sinks (7 of them SRAM clock pins) and 90 ``clk_reg`` sinks, measured from the clock port on extracted wires without the OCV derate. The figures at the SRAM clock pins rest on the typical-only SRAM model. The spread of ``clk_core`` is held to the specification's 80 ps. The sign-off command's own ``clk_core`` skew, between launching and capturing registers, was 47.0 ps, and the worst clock slew 30.6 ps at TT.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +157.3
     - +345.4
     - +431.7
   * - hold, ``func``
     - +35.5
     - +23.9
     - +13.9
   * - setup, ``shift``
     - +5,401.3
     - +5,589.4
     - +5,687.9
   * - hold, ``shift``
     - +35.5
     - +23.9
     - +13.9
   * - setup at an output port, ``func``
     - +218.0
     - +369.6
     - +449.0
   * - hold at an output port, ``func``
     - +108.2
     - +73.2
     - +53.7

The worst setup path starts at an input port (``noc_out_ready``) at SS and TT and in ``shift`` at all three corners, and at ``link_yp_in_credit[0]`` at FF. The worst output setup path ends at ``link_xn_out_flit[116]`` at SS and at ``link_yp_out_flit[61]`` at TT and FF. The hold slack of +13.9 ps at FF, on a scan shift path between two flops of a zp queue head buffer, is the smallest margin of the block.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - static IR drop, VDD
     - 1.73% (12.1 mV)
   * - static IR drop, VSS
     - 2.55% (17.9 mV)
   * - supply points in the analysis
     - 22 VDD, 13 VSS
   * - power on the workload run at TT, estimate
     - 68.7 mW
   * - of which the SRAMs, from their Liberty views, estimate
     - 43.3 mW
   * - of which the clock network
     - 4.3 mW

The IR analysis is set up with the specification's SRAM powers, 25.5 mW for all seven, while the power analysis reads 43.3 mW for them from their Liberty views. Which of the two the IR figures rest on is not given in the sign-off report.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 14
     - ``clk_core``
     - 1,248, and 1,249 in chains 4, 9 and 14
   * - 15
     - ``clk_reg``
     - 88

The 16 chains hold 18,811 flops, and every bit passed through each chain of the final netlist in 1,449 shift cycles. Chains 4, 9 and 14 are of odd length and deliver the complement of their input. The lengths are those of the sixth run's stitching (``build/abacus_rtr/layout/scan_chains.txt``).

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - shapes on a reserved M7 track
     - none (``make check-m7``)
   * - clock wiring above the leaves outside M6 and M7
     - none (``make check-clock-layers``)
   * - routing markers, opens and shorts
     - 0, after detailed routing and in sign-off
   * - DRC markers beyond those of a stock block
     - 0, with the deck run on 130 of 648 windows
   * - LVS
     - pass, with the metal traced to the pins, since the kit has no LVS deck
   * - utilization over the L, final placement
     - 50.7%

Release 1.1
~~~~~~~~~~~

The figures of release 1.1 come from the release 1.1 run, ``make signoff`` in a fresh clone of commit ``3a30205`` (record: link restart, Release 1.1 run). Its sign-off of ``abacus_rtr_restart``, the link restart ECO on release 1.0's routed database, ended SIGNOFF PASS with the ``[frozen]`` check among those passed, the project's own checks passed on its layout, and its 16 views were written and checked. Ports, pins, pin order, outline and the place of every release 1.0 cell that the ECO kept are those of release 1.0, so the block's footprint, pin map and abstract do not change. The timing models, SPEF, netlist and routed database change and must be taken anew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - setup slack, func, at SS, TT and FF
     - +67.7, +283.6, +369.8 ps
     - +157.3, +345.4, +431.7 ps
   * - hold slack, func and shift, at SS, TT and FF
     - +21.7, +13.9, +5.7 ps
     - +35.5, +23.9, +13.9 ps
   * - ``clk_core`` mean arrival at the registers (sign-off), SS, TT and FF
     - 328.5, 243.4, 194.1 ps
     - 326.8, 242.2, 193.3 ps
   * - ``clk_reg`` mean arrival, SS, TT and FF
     - 136.4, 97.5, 75.5 ps
     - 136.4, 97.5, 75.5 ps
   * - largest ``clk_core`` port-register offset from the mean, SS, TT and FF (at most 58.8 ps)
     - 41.0, 28.9, 21.9 ps
     - 26.7, 16.9, 15.2 ps
   * - ``clk_core`` spread over every register and SRAM clock pin (skew check), SS, TT and FF
     - 59.1, 43.4, 36.0 ps
     - as in Clocks above
   * - worst clock slew at TT
     - 32.8 ps
     - 30.6 ps
   * - power at TT on the ``workload`` run
     - 67.8 mW
     - 68.7 mW
   * - static IR drop, VDD and VSS
     - 1.71%, 2.48%
     - 1.73%, 2.55%
   * - cells after layout, cell area
     - 78,431, 12,772 um2
     - 75,966, 12,451 um2
   * - scan chains 0 to 14 (``clk_core``), chain 15 (``clk_reg``)
     - 1,265 in chain 0, 1,270 in chains 4, 9 and 14, 1,269 in the others; 88
     - as in Scan chains above
   * - utilization over the L, final placement
     - 51.4%
     - 50.7%

The 16 chains of release 1.1 hold 19,122 flops, and every bit passed through each chain of the ECO's final netlist in 1,470 shift cycles. Each new flop of the link restart went into a chain ahead of a near flop of its own clock, up to an equal share of the new flops for each chain, so chain lengths and the chains of odd length differ from release 1.0's: the chip's scan patterns must be generated anew from the release 1.1 netlist. The largest port-register offset is at ``u_in_yp.restart_in``, a new register of the link input on a leaf chosen by its arrival.

Release 1.2
~~~~~~~~~~~

The figures of the 1 GHz grade, ``abacus_rtr_1g``, come from the release 1.2 run, ``make signoff`` in a fresh clone of commit ``7327773`` (record: 1 GHz grade closure, Release 1.2 run). Its sign-off ended SIGNOFF PASS with the ``[frozen]`` check of ports, pins, pin order and outline against release 1.0's final layout among those passed, the project's own checks passed on its layout, and its 16 views were written and checked. The grade is placed and routed anew, so its footprint, pin map and the abstract's outline are release 1.0's while its timing models, SPEF, netlist, routed database and scan chains are its own.

Every router of one pod runs at one core clock. The grade runs ``clk_core`` at 1.000 ns, and the SDC of its views gives that period. It also serves an 850 MHz pod, since its hold timing does not depend on the period. The port budgets are those of Port budgets above, in picoseconds, so the chip's share of each path is unchanged and the block's own share shrinks by the 176 ps of the shorter period. The crossings between the clocks are bounded by one ``clk_core`` period, 1,000 ps, as are the reset inputs. The restart hold is 2,048 cycles, 2.048 us at 1 GHz, and covers links of up to 1,020 ns one way (Link restart, above). Release 1.1's hold of 1,024 cycles is 1.204 us at 850 MHz and covers 588 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1 GHz grade (``abacus_rtr_1g``)
     - 850 MHz grade, release 1.1 (``abacus_rtr_restart``)
   * - ``clk_core`` period
     - 1.000 ns
     - 1.176 ns
   * - setup slack, func, at SS, TT and FF
     - +55.1, +214.1, +269.5 ps
     - +67.7, +283.6, +369.8 ps
   * - hold slack, func and shift, at SS, TT and FF
     - +35.8, +24.4, +13.6 ps
     - +21.7, +13.9, +5.7 ps
   * - setup slack at an output port, func, at SS, TT and FF
     - +144.0, +256.1, +317.6 ps
     - +216.2, +368.5, +447.4 ps
   * - hold slack at an output port, func, at SS, TT and FF
     - +125.0, +83.3, +57.6 ps
     - +109.5, +73.8, +52.6 ps
   * - ``clk_core`` mean arrival at the registers (sign-off), SS, TT and FF
     - 337.5, 246.6, 194.6 ps
     - 328.5, 243.4, 194.1 ps
   * - ``clk_reg`` mean arrival, SS, TT and FF
     - 139.7, 99.7, 77.3 ps
     - 136.4, 97.5, 75.5 ps
   * - largest ``clk_core`` port-register offset from the mean, SS, TT and FF (at most 5% of the period)
     - 29.5, 16.9, 12.5 ps (at most 50 ps)
     - 41.0, 28.9, 21.9 ps (at most 58.8 ps)
   * - ``clk_core`` spread over every register and SRAM clock pin (skew check), SS, TT and FF
     - 54.6, 36.0, 27.7 ps
     - 59.1, 43.4, 36.0 ps
   * - worst clock slew at TT
     - 28.4 ps
     - 32.8 ps
   * - power at TT on the ``workload`` run, estimate
     - 76.5 mW, of which the SRAMs 50.5 mW and the clock network 5.0 mW
     - 67.8 mW
   * - SRAM power set up for the IR analysis
     - 4.71 mW for each of the six queue SRAMs and 1.77 mW for the injection SRAM, 30.0 mW in all
     - 4.0 mW and 1.5 mW, 25.5 mW in all
   * - static IR drop, VDD and VSS
     - 1.58% (11.1 mV), 2.07% (14.5 mV)
     - 1.71%, 2.48%
   * - supply points in the analysis
     - release 1.0's 22 VDD and 13 VSS bumps
     - the same
   * - cells after layout, cell area
     - 78,245, 12,820 um2
     - 78,431, 12,772 um2
   * - scan chains 0 to 14 (``clk_core``), chain 15 (``clk_reg``)
     - 1,269 each; 88
     - 1,265 in chain 0, 1,270 in chains 4, 9 and 14, 1,269 in the others; 88
   * - utilization over the L, final placement
     - 51.5%
     - 51.4%

The 16 chains of the grade hold 19,123 flops, and every bit passed through each chain of its final netlist in 1,469 shift cycles. Chains 0 to 14 are all of odd length and deliver the complement of their input. The chip's scan patterns for the grade are generated from the grade's netlist. The worst setup path at SS starts at ``noc_out_ready``, and the smallest hold margin, +13.6 ps at FF, lies between an xp input register and the write data of the xp queue's SRAM.

The largest input setup and hold constraints and clock-to-output delays of ``clk_core`` in the func Liberty views (``scripts/liberty_figures.py``) follow. They count from the clock at the block's pin, so the insertion delay is inside them.

.. list-table::
   :header-rows: 1

   * - Liberty view, func
     - Setup (ps)
     - Hold (ps)
     - Clock to output (ps)
   * - 1 GHz grade, slow
     - 125.3 (``noc_out_ready``)
     - 272.2 (``link_xn_in_credit[0]``)
     - 650.9 (``link_zn_out_flit[69]``)
   * - 1 GHz grade, typical
     - 65.7 (``noc_out_ready``)
     - 194.7 (``link_xn_in_credit[0]``)
     - 458.9 (``link_zn_out_flit[69]``)
   * - 1 GHz grade, fast
     - 35.9 (``noc_out_ready``)
     - 151.8 (``link_yn_in_flit[87]``)
     - 352.2 (``link_yp_out_flit[8]``)
   * - release 1.1, slow
     - 212.0 (``noc_out_ready``)
     - 263.3 (``noc_in_data[40]``)
     - 730.3 (``link_yp_out_flit[28]``)
   * - release 1.1, typical
     - 115.5 (``noc_out_ready``)
     - 199.0 (``noc_in_data[40]``)
     - 511.3 (``link_yp_out_flit[61]``)
   * - release 1.1, fast
     - 68.3 (``noc_out_ready``)
     - 162.0 (``noc_in_data[40]``)
     - 392.3 (``link_yp_out_flit[61]``)

Release 1.3
~~~~~~~~~~~

Release 1.3 laid the 1 GHz grade out again with an array of spare cells (``abacus_rtr_1g_spares``) and corrected ``GIVEN_UP`` on it as a metal-only ECO, which did not close timing. From release 1.4 the base carries the correction in its RTL (Release 1.4, below), and the metal-only ECO is no longer a hand-off database.

For firmware, ``GIVEN_UP`` of ``LINK[k]`` counts, at each restart marker that arrives in ``run``, the slots of the packets that this end sent on the link since it entered ``run`` and that the neighbor had not returned, a packet delivered but still owed at the neighbor's reset included (interface, Slots given up). Releases 1.1 and 1.2 also count the slots that the neighbor had not yet announced when its reset came. A restart reaches the register in two cycles, and a clearing write in the second keeps the slot of a packet granted in the marker's cycle.

The spare array serves later ECOs of the base. It holds 102 clusters on a 17 um grid over the rows of the L, each with four ``SDFHx1`` (four of them ``SDFHx2`` after repair) on the ``clk_core`` tree in chains 0 to 14, three ``INVx1``, three ``INVx2``, ``NAND2x1``, ``NAND2x2``, ``NOR2x1``, ``NOR2x2``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``, ``MAJx2``, ``BUFx2``, ``BUFx4`` and one tie of each level, all RVT. Free spares have their inputs on the cluster's low tie (``spare_cNNN_low``) and their outputs open. The hand-off list of the spares, with name, type, place and whether used or free, is written by ``make check-spares-final`` (``spares.csv`` in the base's own checks), and every spare of release 1.4's base is free. A correction of adder-class functions near the allocator meets the limit that release 1.3's metal-only ECO met (record: Release 1.3, Timing).

Release 1.4
~~~~~~~~~~~

Release 1.4 mends the switch allocator's reservations, so that a packet that needs two slots, or a long packet at the ejection output, is granted within a stated bound whatever other packets its output serves (Abacus-RTR interface document, Bubble rule). Nothing changes at the ports. The hand-off holds two databases on the same footprint, pin map and outline, both laid out anew with the mend.

.. list-table::
   :header-rows: 1

   * - Database
     - Clock
     - Function
     - Serves
   * - ``abacus_rtr``
     - 850 MHz
     - release 1.0's router, with no restart of a single link
     - an 850 MHz pod whose routers are all of this database, reset together
   * - ``abacus_rtr_1g_spares``
     - 1.000 GHz
     - the link restart, the corrected ``GIVEN_UP`` and the spare array
     - a 1 GHz or an 850 MHz pod, since its hold timing does not depend on the period

The link restart's ECO (``abacus_rtr_restart``), the 1 GHz grade without spares (``abacus_rtr_1g``) and the metal-only ECO are no longer built. A pod that mixes databases is not supported, because the restart markers of release 1.1 and later are body flits to release 1.0.

The reset limits of Bring-up (``rst_core_n`` released after edge ``F2`` of ``clk_reg``, and held low for at least three ``clk_reg`` cycles) hold for both databases.


Release 1.5
~~~~~~~~~~~

Release 1.5 mends the switch allocator's reservations again, so that a loaded ring keeps moving (Abacus-RTR interface document, Bubble rule). Nothing changes at the ports, and the hand-off keeps the two databases of release 1.4, both laid out anew with the mend.

For the network's designers two figures change. A reservation holds a packet that continues in its ring back from a free slot for at most 128 cycles after the last slot returned on that output channel, and an output takes no reservation for 64 cycles after one runs out there. The bound on the wait of an entering or long packet now holds for neighbors that return a slot (or a place of the ejection buffer) at least every 128 cycles, where release 1.4 gave it up to 4,096 cycles. Behind a neighbor whose returns are further apart, a packet that needs two slots can wait as long as packets that need one take every slot, as it would without reservations.
