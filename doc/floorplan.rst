Floorplan
=========

The block is an L-shaped die of 354 um by 177 um, less its northeast quadrant
of 177 um by 88.5 um, where the collective engine sits. The die origin is the
southwest corner. The core lies 2.16 um inside every edge of the die, which is
8 rows and 40 sites, so that the rows and sites of the kit start on the die's
grid. The notch is kept empty of every block shape: it has a placement
blockage and a routing obstruction on each of M1 to M9, and no rows. The
DEF's die area is the L's bounding box, because the router takes a notch in
the die area for an obstruction and marks every pin on its edges against it.
On M4 and M6 along the notch's west edge and on M3 and M5 along its south
edge, where the local port's pins end, the obstruction starts 0.1 um inside
the notch, which clears the 72 nm that the router keeps between an
obstruction and a wire. Elsewhere it starts at the notch's edge.

The floorplan script finds every object by query. The SRAMs are found by their
master, and each queue SRAM by the link name in its instance path, such as
``u_in_xp`` in ``u_in_xp.u_queue.u_ram.u_macro``.

Areas
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - L-shaped die, 354 x 177 less 177 x 88.5
     - 46,994
   * - L-shaped core, 2.16 um inside the die
     - 44,718
   * - six fakeram7_64x256, 33.25 x 46.8 um each
     - 9,337
   * - one fakeram_256x64, 16.72 x 42 um
     - 702
   * - macros in all
     - 10,039
   * - standard cells and taps after scan insertion
     - 10,577

Utilization counts the standard cells after scan insertion, the taps and the
macros over the L-shaped core. The outline is derived from it at the RTL
freeze. The frozen RTL synthesizes to 48,994 standard cells, and after the
scan swap, chain stitching and 5,858 taps the cells cover 10,577 um2. With the
macros that is 20,616 um2, so 46% utilization needs an L-shaped core of
44,817 um2. An outline in the proportions of the plan (a 2:1 rectangle less
its northeast quadrant) with a width W has a core of about
0.375 W\ :sup:`2` - 6.48 W + 19 um2, which gives W = 354.4 um. The die is
rounded to 354 um by 177 um, whose core of 44,718 um2 holds the same cells at
46.1%. The first outline of 320 um by 160 um (core 36,345 um2) gave 56.7%.

The allocator's reservations, added after the freeze for finding S2 of the
second review, brought the cells after scan insertion to 10,874 um2 (51,555
synthesized cells), 46.8% of the frozen core. With their mends of releases 1.4
and 1.5 the cells take 11,231 um2 (54,040 synthesized cells), 47.6%, which is
1.6 points over the 46% from which the outline was derived. The outline stays frozen, since
every level drops into the same place in the chip.

The floorplan check holds the stitched design of the 850 MHz level to 46% to
50%, the budget that the plan gives the 1 GHz grades on this outline, and the
placed design, with the buffers of placement repair, to 44% to 52%. Up to
release 1.3 it held the stitched design to 45% to 47%. The clock tree and hold
repair add about three points more by the final placement.

Macros
------

Each SRAM's pins lie on one edge of the macro on M4, so the orientation sets
which way the pins face. R0 has them on the west edge and MY on the east edge.
The four X and Y queue SRAMs stand in a row along the south arm, 8.1 um (30
rows) in from the south edge, behind the port registers of their own link.
The crossbar and switch allocator belong between xp and yn, near 0.4 of the
width and 0.3 of the height, so the X and Y queue SRAMs face their pins
toward that gap. Placement is not fenced. On the first outline, global
placement put the crossbar's registers around (135, 68) um and the
allocator's around (108, 91) um, higher than planned. The macro positions of
the first outline were scaled by 354/320 and put on the site and row grid.
The Z queue SRAMs stand along the west edge, 8.1 um in, one in each arm, with their
pins facing east into their own units. The injection SRAM stands in the west
arm beside the notch's west edge, with its pins facing the injection unit and
the local input pins at the inner corner.

.. list-table::
   :header-rows: 1

   * - Link or unit
     - Master
     - Lower left (um)
     - Orientation
     - Pins face
   * - xn
     - fakeram7_64x256
     - (53.082, 8.1)
     - MY
     - east
   * - xp
     - fakeram7_64x256
     - (106.218, 8.1)
     - MY
     - east, the crossbar
   * - yn
     - fakeram7_64x256
     - (183.654, 8.1)
     - R0
     - west, the crossbar
   * - yp
     - fakeram7_64x256
     - (272.16, 8.1)
     - R0
     - west
   * - zn
     - fakeram7_64x256
     - (8.1, 23.76)
     - MY
     - east
   * - zp
     - fakeram7_64x256
     - (8.1, 110.43)
     - MY
     - east
   * - injection
     - fakeram_256x64
     - (141.588, 110.43)
     - MY
     - east, the notch's west edge

Rows are cut 2 um around every macro, and only taps and end caps lie in that
halo.

Pins
----

The pin-order file ``flow/pins.order`` gives the edge, the segment and the
order of every port. Pins are spread evenly over their segment with 1 um kept
free at each end, and alternate between two layers, so the pitch on each
layer is twice the step in the table. Vertical layers (M3 and M5) serve the
south and north edges and the notch's south edge, and horizontal layers (M4
and M6) serve the west edge and the notch's west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Segment (um)
     - Ports
     - Pins
     - Step (um)
   * - south
     - x 0 to 88.5, 88.5 to 177, 177 to 265.5, 265.5 to 354
     - ``link_xn_*``, ``link_xp_*``, ``link_yn_*``, ``link_yp_*``
     - 268 each
     - 0.323
   * - west
     - y 0 to 88.5, 88.5 to 177
     - ``link_zn_*``, ``link_zp_*``
     - 268 each
     - 0.323
   * - notch, west inner edge (x = 177)
     - y 88.5 to 143.5
     - ``noc_in_*``
     - 130
     - 0.408
   * - notch, south inner edge (y = 88.5)
     - x 177 to 232
     - ``noc_out_*``
     - 130
     - 0.408
   * - west arm, north edge (y = 177)
     - x 0 to 177
     - ``reg_*``, clocks, resets, scan
     - 120
     - 1.458

Each link's input and output bundles share one segment, with the inputs
first.

Power grid
----------

The grid carries VDD and VSS from M1 to M9. Signals route on M1 to M7, and M8
and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps that join M6 to M8
     - 0.032
     - 2.56
   * - M8
     - horizontal straps, three a rail under each row of bumps, 6 um apart
     - 1.6
     - 50 for each bundle
   * - M9
     - vertical straps, five a rail under each column of bumps, 4 um apart
     - 1.6
     - 50 for each bundle

Every fourth M7 track, counted from the die origin on the kit's M7 grid
(offset 0.016 um, pitch 0.064 um), is reserved for the chip's long-haul
wiring, which puts a reserved track every 0.256 um. Each M7 strap is centred
between two reserved tracks, 0.096 um clear of each. M7's spacing table asks
0.072 um beside any wire wider than 0.032 um, and only 0.032 um is left on
each side of the next legal width (0.16 um), so the straps keep the minimum
width and make up for it in number. The reserved tracks are routing
obstructions on M7 across the die.

Power enters from the chip's bumps at a 50 um pitch for each rail, with the
two rails offset by 25 um in both directions. VDD bumps lie at (12.5 + 50i,
12.5 + 50j) um and VSS bumps at (37.5 + 50i, 37.5 + 50j) um, on the M9 straps
of their rail. Each bump lands on the crossing of the middle M8 and M9 straps
of its rail's bundles, so its current goes straight down the via stack. The
script once asked for five M8 straps 3 um apart, and pdngen drew the outer
two and the middle one, since it drops without a message a 1.6 um M8 strap
whose edge comes within 2.0 um of a strap drawn before it. The script now
asks for the three that it draws, and the grid is unchanged. M8
and M9 are thin in the kit (about 0.4 ohm a square) and at most 2 um wide.
With one strap for each bump row and column, the VSS current of a bump ran
12.5 um along M9 to the nearest VSS M8 strap, and sign-off read 7.6% of drop
on VSS against 2.1% on VDD (record: release runs). On the frozen outline there
are 22 VDD and 13 VSS bump points, since the VSS positions at y = 87.5 um fall
outside the east arm's core. The SRAMs join the M5 straps from their M4 supply pins.

1 GHz grade
-----------

The 1 GHz grade keeps this outline, the pin edges and pin order, the macro places and the supply points, so that it drops into the same place in the chip. No macro moves: the grade's baseline met the placement target on every class of path on release 1.0's floorplan, the paths to and from the SRAMs among them (record: 1 GHz grade baseline). The array's only bumps over the block that release 1.0 leaves unused are the four VSS bumps at y = 87.5 um east of the notch, at x = 187.5, 237.5, 287.5 and 337.5 um. They lie above the core's edge there (86.1 um) and beyond the ends of the M9 straps (83.1 um), so none is added.

At 1.0 GHz release 1.0's grid read 2.78% of drop on VSS, highest in the rows along the south edge, which lie 25 um to 37 um from the first row of VSS bumps. The grade adds one VSS strap on M8, 1.6 um wide, in each gap between two bundles (at y = 25, 50, 75, 100, 125 and 150 um where the L reaches them), joined to the VSS straps of M9 that cross it and to the M7 straps below (``flow/grid_1g.tcl``). The M7 straps and the reserved tracks are unchanged. The drop is then 2.07% on VSS and 1.58% on VDD.


Spare-cell array
----------------

The 1 GHz base (``abacus_rtr_1g_spares``) carries an array of spare cells, so that a fault found after tape-out can be corrected on the metal layers alone. The array is sized for a generic late correction of control logic and was fixed before any correction was designed. It is created in the stitch stage, after global placement and ahead of the scan chains (``flow/spares.tcl``), so the detailed placement, the clock tree, the scan chains and every check of the base include it.

Identical clusters sit on a square grid of 17 um over the rows of the L, with the first point half a pitch in from the core's corner. A point takes no cluster where the rows 2 um around it are incomplete (the notch and the core's edges) or where it lies within 4 um of a macro (its 2 um halo and 2 um for the cluster itself). The base has 102 clusters. Within 40 um of any point of the rows there are then about 17 clusters, about 70 spare flops and about 300 spare gates, which is the reach over which an x1 spare still drives a net in a fraction of the 1.0 ns cycle. Detailed placement legalizes each cluster about its point, so its cells keep within about 3 um of it.

Each cluster holds the cells below, all RVT, the block's main flavor.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Reason
   * - ``SDFHx1``
     - 4
     - the block's scan flop, for new state
   * - ``INVx1``, ``INVx2``
     - 3 each
     - the largest class of the control logic
   * - ``NAND2x1``, ``NAND2x2``
     - 1 each
     - AND-type functions
   * - ``NOR2x1``, ``NOR2x2``
     - 1 each
     - OR-type functions
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - AND-OR and OR-AND functions, in x1 only in the kit
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - sums and compares
   * - ``MAJx2``
     - 1
     - the carry of an adder, with the XNOR as its sum, since the full adder's sum output is too slow to drive a long wire
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - long wires and hold, since the flow's cell rule bars the kit's delay cells
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - ties for the cluster's spares and for cells that an ECO leaves dead

The count follows the block's size. Spare flops are 2.1% of its flops (408 of the 19,123 scan flops of release 1.2) and spare gates 2.9% of its logic cells (1,734 of the 59,122 logic cells of release 1.2's final layout). The mix of the 17 gates follows the control logic of the synthesized netlist, counted by ``scripts/spare_mix.py``, which leaves out flops, clock gates, ties and the three-input AND-OR groups that synthesis uses for the 128-bit data multiplexers. Every cluster holds an XOR, an XNOR, a majority cell and two buffers whatever their share, and the other twelve gates are shared out by the mix.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells of the grade's netlist
     - Share
     - Gates of a cluster
   * - inverter
     - 9,694
     - 47.4%
     - 6
   * - NAND and AND
     - 3,479
     - 17.0%
     - 2
   * - NOR and OR
     - 3,293
     - 16.1%
     - 2
   * - AND-OR
     - 1,922
     - 9.4%
     - 1
   * - OR-AND
     - 1,630
     - 8.0%
     - 1
   * - XOR and XNOR
     - 127
     - 0.6%
     - 2
   * - adder and majority
     - 195
     - 1.0%
     - 1
   * - buffer
     - 91
     - 0.4%
     - 2

Drive strengths are x1 and x2 where the kit has both and the flow's cell rule allows them, since the rule bars the ``xp`` sizes. A logic spare has every input on its cluster's low tie (net ``spare_cNNN_low``) and its output open, and is marked don't-touch so that repair neither removes nor resizes it. The high tie's output is left open for the ECO. A spare flop has its data input on the low tie and scan enable on ``scan_en``, and hangs on the ``clk_core`` net like every other sink. It is not marked don't-touch, so the tree builder takes it. The stitch stage then orders the spare flops into the 15 chains of ``clk_core`` (chains 0 to 14) with the others, so a used spare flop stays scanned. Chain 15, the ``clk_reg`` chain, holds none.

With the array the stitched design fills 48.1% of the L (11,470 um2 of cells), against 47.4% for the grade, within the grade's budget of 50%.
