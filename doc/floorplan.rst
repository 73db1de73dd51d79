Floorplan
=========

The block is an L-shaped die of 320 um by 160 um, less its northeast quadrant
of 160 um by 80 um, where the collective engine sits. The die origin is the
southwest corner. The core lies 2.16 um inside every edge of the die, which is
8 rows and 40 sites, so that the rows and sites of the kit start on the die's
grid. The notch is kept empty of every block shape: it has a placement
blockage and a routing obstruction on each of M1 to M9, no rows and no pins.

The floorplan script finds every object by query. The SRAMs are found by their
master, and each queue SRAM by the link name in its instance path, such as
``u_in_xp`` in ``u_in_xp.u_queue.u_ram.u_macro``.

Areas
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - L-shaped die, 320 x 160 less 160 x 80
     - 38,400
   * - L-shaped core, 2.16 um inside the die
     - 36,345
   * - six fakeram7_64x256, 33.25 x 46.8 um each
     - 9,337
   * - one fakeram_256x64, 16.72 x 42 um
     - 702
   * - macros in all
     - 10,039

Utilization counts the standard cells after scan insertion, the taps and the
macros over the L-shaped core. At the starting target of 46%, the core holds
16,719 um2, which leaves 6,680 um2 for standard cells beside the macros.

The RTL of the first layout synthesizes to about 49,000 cells with 18,500
registers and 8,380 um2 of cell area. The scan swap adds 0.073 um2 for each
flop (SDFHx1 is 1.35 um wide, DFFHQNx1 1.08 um), which is 1,350 um2, and the
taps add 150 um2. This gives 9,880 um2 of cells and 55% utilization before
placement, and placement buffering takes it to 57%. The first outline is
therefore too small for this RTL. An outline of 350 um by 175 um with the same
proportions has a core of 43,690 um2, on which the same cells and macros give
46%. The final outline is fixed from these figures at RTL freeze, and the
figures here are estimates until then. Until that freeze the floorplan check
accepts a placed utilization from 38% to 62%.

Macros
------

Each SRAM's pins lie on one edge of the macro on M4, so the orientation sets
which way the pins face. R0 has them on the west edge and MY on the east edge.
The four X and Y queue SRAMs stand in a row along the south arm, 8.1 um (30
rows) in from the south edge, behind the port registers of their own link.
The crossbar and switch allocator belong between xp and yn, near 0.4 of the
width and 0.3 of the height, so the X and Y queue SRAMs face their pins
toward that gap. Placement is not fenced. With the first RTL, global
placement put the crossbar's registers around (135, 68) um and the
allocator's around (108, 91) um, higher than planned. The
Z queue SRAMs stand along the west edge, 8 um in, one in each arm, with their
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
     - (48.0, 8.1)
     - MY
     - east
   * - xp
     - fakeram7_64x256
     - (96.0, 8.1)
     - MY
     - east, the crossbar
   * - yn
     - fakeram7_64x256
     - (166.0, 8.1)
     - R0
     - west, the crossbar
   * - yp
     - fakeram7_64x256
     - (246.0, 8.1)
     - R0
     - west
   * - zn
     - fakeram7_64x256
     - (8.0, 21.6)
     - MY
     - east
   * - zp
     - fakeram7_64x256
     - (8.0, 99.9)
     - MY
     - east
   * - injection
     - fakeram_256x64
     - (128.0, 99.9)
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
     - x 0 to 80, 80 to 160, 160 to 240, 240 to 320
     - ``link_xn_*``, ``link_xp_*``, ``link_yn_*``, ``link_yp_*``
     - 268 each
     - 0.291
   * - west
     - y 0 to 80, 80 to 160
     - ``link_zn_*``, ``link_zp_*``
     - 268 each
     - 0.291
   * - notch, west inner edge (x = 160)
     - y 80 to 130
     - ``noc_in_*``
     - 130
     - 0.369
   * - notch, south inner edge (y = 80)
     - x 160 to 210
     - ``noc_out_*``
     - 130
     - 0.369
   * - west arm, north edge (y = 160)
     - x 0 to 160
     - ``reg_*``, clocks, resets, scan
     - 120
     - 1.317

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
     - horizontal straps
     - 1.6
     - 25
   * - M9
     - vertical straps under the bumps
     - 1.6
     - 50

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
of their rail. The SRAMs join the M5 straps from their M4 supply pins.
