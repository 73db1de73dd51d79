Metal-only ECO routing
======================

Release 1.3 wires its correction from spare cells on the base's final layout, and only the nets whose connections change may be routed. The router's detailed route otherwise loads the sound wires of a design and may move them to make way, clock trunks included, and neither a fixed wire type nor don't-touch stops it (design review, Release 1.3 review, finding H2). This record covers the stages that route the changed nets alone and the checks that hold the result to the base, proved with a dummy patch on the 1 GHz grade's final layout.

Method
------

Each stage is a generic make rule of ``flow/meco_route.mk`` on a patched DEF, which is the base's final DEF with the patch's connections and every cell and wire as they were, and on the list of changed nets.

1. Hold (``scripts/hold_nets.py``). In a scratch DEF every signal and clock net other than the changed ones becomes a special net with its wiring as special wiring of the same extent. Regular wiring extends half its width beyond each end, or by its own extension value, and special wiring has no extension, so every wire end carries its extension as an explicit value. Patches become rectangles, and vias stay vias at their places. The changed nets keep their connections and attributes and lose their old wiring. VDD and VSS stay as they are.
2. Hold check (``flow/meco_shapes.tcl``, ``scripts/compare_held_shapes.py``). The router reads the patched and the scratch DEF in two sessions and lists every shape of every net as it builds it. Each held net must come out with exactly the same wires, patches and vias.
3. Route (``flow/meco_route.tcl``). The scratch DEF is read with the flow's libraries, manufacturability rules and constraints, and the changed nets are routed globally and in detail with the flow's routing settings (``routing_settings``) and its clean-up of shorts (``detailed_route_clean``), so signals stay on M2 to M7 and nets above the clock leaves on M6 and M7. The router never routes a special net, so the held wiring cannot move. The stage fails on a changed net left without wiring and on any marker left by the route.
4. Splice (``scripts/splice_nets.py``). The changed nets' entries of the routed scratch DEF replace theirs in the patched DEF, and every other line stays as it was. The splice fails if the route changed a net's connections or used a via that the patched DEF and the LEF do not define. The result is the ECO's final DEF.
5. Checks. ``scripts/check_wiring.py`` compares the ECO's final DEF with the base's and ``flow/meco_check.tcl`` runs the router's checks on both (see Checks).
6. GDS. ``make held-gds`` streams the ECO's final DEF with ``scripts/gds_merge.py``, the merge of the final stage, with the kit's layer map, the technology, cell and SRAM LEFs and the cell layouts, as the rule of ``final.gds`` in ``flow/backend.mk`` does for the base. The merge passes the LEF files itself, so the DEF may lie in any folder.

Nets with a non-default rule lose it as special nets, so the route could lay new wiring at the default spacing beside them. In the grade only the four clock root nets (``clk_core``, ``clk_reg``, ``clknet_0_clk_core`` and ``clknet_0_clk_reg``) carry a rule, and the wiring check holds the changed wiring to the rule's spacing from them. On the real patch of release 1.3 the first route laid a changed wire within that spacing of ``clknet_0_clk_reg`` on M6, which the wiring check caught, so the scratch DEF now carries a blockage as wide as the rule's spacing about every shape of such a net. The blockages cover the held nets themselves and are not in the ECO's layout, so the route counts only the markers on changed nets (record: Release 1.3).

Make targets and variables
--------------------------

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
     - Default
   * - ``MECO_PATCHED_DEF``
     - patched DEF
     - none, must be given
   * - ``MECO_CHANGED_NETS``
     - changed nets, one a line, as the DEF names them
     - none, must be given
   * - ``MECO_ROUTE_DIR``
     - folder of the stages' files and logs
     - ``$(BUILD)/meco_route``
   * - ``MECO_BASE_DEF``
     - the base's final DEF, for the checks
     - ``$(BUILD)/final/final.def``
   * - ``MECO_RULES_TCL``
     - the manufacturability rules that the sessions source
     - ``$(RULES_TCL)``

The sessions also take the flow's ``FUNC_SDC``, ``CPU_SET`` and ``THREADS``, and the scripts run pinned to ``CPU_SET``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result in ``MECO_ROUTE_DIR``
   * - ``held-scratch``
     - ``scratch.def``
   * - ``held-route``
     - ``routed.def``, the route's markers in ``meco_drc.rpt``
   * - ``held-splice``
     - ``final.def``, the ECO's final DEF
   * - ``held-gds``
     - ``final.gds``
   * - ``held-check-scratch``
     - the hold check
   * - ``held-check-wiring``
     - the wiring check, report in ``wiring.rpt``
   * - ``held-check-route``
     - the router's checks of the ECO and the base, in ``check_eco.txt`` and ``check_base.txt``
   * - ``held-check-scratch-case``, ``held-wiring-cases``, ``held-check-route-case``
     - the planted cases of each check, logs in ``cases/``

Checks
------

The wiring check fails on any of the following: a cell added, removed, moved or given another master (fill and taps included), a via or non-default rule defined differently, a held net whose connections, wires or vias differ (clock nets and VDD and VSS included), a changed net of two or more pins without wiring, and changed wiring within a rule's spacing of a net that carries the rule. A held net whose shapes differ but cover the same metal, as a rewritten DEF can give, passes and is counted. Every line of both DEFs is parsed, and a line that cannot be parsed fails the check. The masks that changed are the layers on which the changed nets' shapes of the two DEFs, with the pins and obstructions of the cells on those nets, do not cover the same area. A via whose enclosure lies within a pin therefore changes no mask of metal.

The router's checks run on the ECO's final DEF and on the base's, each in a session of its own. The router's DRC (``drt::check_drc``) covers each changed net's new wiring and 2 um around it, the antenna check covers each changed net, and the router's check of opens covers the whole design. The ECO fails on any marker, antenna violation or open.

Dummy patch
-----------

``tests/cases/make_dummy_eco.py --count 10 --seed 7`` moved one input of ten gates in different twelfths of the die to the net of a driver between 2 um and 20 um away, in a copy of the grade's final DEF (``build/abacus_rtr_1g/final/final.def``, SHA-256 ``bae0e625``, 756,135 cells with fill and 78,252 without fill and taps). Twenty nets changed.

.. list-table::
   :header-rows: 1

   * - Gate
     - Place (um)
     - Pin
     - Old net
     - New net
   * - ``_079913_`` (XNOR2x1)
     - 227.9, 52.4
     - A
     - ``_026242_``
     - ``_052615_``
   * - ``_072720_`` (NOR2x1)
     - 148.0, 42.4
     - A
     - ``_014969_``
     - ``net9544``
   * - ``_058188_`` (OR2x2)
     - 181.9, 74.0
     - A
     - ``_018803_``
     - ``net6099``
   * - ``_080378_`` (OR2x2)
     - 121.6, 96.7
     - B
     - ``_045609_``
     - ``_016583_``
   * - ``_086388_`` (OR3x1)
     - 27.4, 86.4
     - C
     - ``_015401_``
     - ``_025839_``
   * - ``_055752_`` (OR2x2, SLVT)
     - 129.3, 130.7
     - B
     - ``_020848_``
     - ``_029280_``
   * - ``_056519_`` (AND2x2)
     - 58.8, 144.4
     - B
     - ``_021617_``
     - ``_039537_``
   * - ``_074614_`` (OR2x2)
     - 268.8, 74.8
     - A
     - ``_039780_``
     - ``_050039_``
   * - ``_057838_`` (OAI22x1)
     - 266.6, 40.5
     - A2
     - ``_014532_``
     - ``_023013_``
   * - ``_055980_`` (OAI22x1)
     - 45.7, 53.2
     - B2
     - ``_013204_``
     - ``_021187_``

Results
-------

The runs read ``flow/meco_route.mk`` as a second makefile (``make -f Makefile -f flow/meco_route.mk``), with ``FUNC_SDC=constraints/func_1g.sdc``, the grade's rules, ``CPU_SET=4-7`` and ``THREADS=4``, from commit ``8c8f692``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - held nets that the router reads alike from the patched and the scratch DEF
     - 80,956 of 80,956 nets with wiring, 1,674,385 shapes
   * - changed nets routed
     - 20 of 20
   * - markers left by the route
     - 0
   * - cells in master and place
     - 756,135 of 756,135, fill and taps included
   * - held nets with the same wiring
     - 81,025 of 81,025 (1,284 clock nets, VDD and VSS)
   * - masks changed
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   * - layers that differ between the base's GDS and the ECO's
     - the same twelve

The route laid 134 um of wire and 369 vias for the 20 nets, on M2 (5 um), M3 (10), M4 (25), M5 (78), M6 (9) and M7 (5). Its first iteration left 4 markers, and the sixth none. The route of the same scratch DEF a second time gave a byte-identical routed DEF. The wiring check reported (``wiring.rpt``)::

    cells compared: 756135
    held nets compared: 81025 (1284 clock nets, 2 special nets), 0 with the same metal written differently
    changed nets: 20, 20 with wiring in the ECO
    masks changed: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    wiring check: PASS

A layer-by-layer XOR of the base's GDS and the ECO's, both made by the final stage's merge, differs on V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 and on no other layer, the same list as the wiring check's. M1 is unchanged because every VIA12 enclosure of the new wiring lies within its pin. The XOR was run once by hand with KLayout and is not a make target.

An earlier dummy patch (eight inputs, seed 13, 16 nets) gave the same results, the same masks and the same layers in the GDS XOR, with 218 um of new wire.

The table gives the router's checks of the base, of the patched DEF, whose changed nets still have their old wiring, and of the ECO, in the same areas.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Patched DEF
     - ECO
   * - DRC markers in the 20 areas of the new wiring
     - 0
     - 40 (a short and a minimum area at each moved pin, counted in the areas of both its nets)
     - 0
   * - changed nets with antenna violations
     - 0
     - 0
     - 0
   * - faults of the router's check of opens, whole design
     - 0
     - 37
     - 0

Planted cases
-------------

Every planted fault was caught with its message, the ECO's own final DEF passed, and a missing DEF failed.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault planted
     - Message
   * - ``moved_wire``
     - an M3 segment of a held signal net moved by one track
     - ``net _000001_ wiring differs on M3``
   * - ``moved_clock_wire``
     - an M6 segment of a held clock net moved by one track
     - ``net _020728_ wiring differs on M6``
   * - ``extra_via``
     - a VIA23 added to a held clock net
     - ``net _020728_ vias differ: base only ; ECO only VIA23 ( 166239 72405 )``
   * - ``moved_stripe``
     - an M5 stripe of VDD moved by 48 nm
     - ``special net VDD wiring differs on M5``
   * - ``unrouted_changed_net``
     - a changed net's wiring removed
     - ``changed net _013204_ has no wiring in the ECO``
   * - ``moved_cell``
     - an inverter moved by one site
     - ``cell _054781_ moved from PLACED 231552 41040``
   * - ``resized_cell``
     - an inverter given the next size
     - ``changed master from INVx2_ASAP7_75t_R to INVx3_ASAP7_75t_R``
   * - ``unlisted_connection``
     - a load moved between two held nets
     - ``changed its connections but is not listed as changed``
   * - ``unparsed_point``
     - a point of four numbers in a held net
     - ``can't parse point``
   * - ``wire_beside_rule_net``
     - a changed net's segment 32 nm beside ``clk_core`` on M7, whose rule asks for 64 nm
     - ``changed wiring lies within 64 of net clk_core on M7``
   * - ``missing_def``
     - no ECO DEF
     - ``wiring check: FAIL, could not be run``
   * - ``meco_hold_moved_segment``
     - an M3 segment of a held net moved by one track in a copy of the scratch DEF
     - ``FAIL held net _000001_`` (hold check)
   * - ``meco_route_unrouted_patch``
     - the patched DEF itself, checked in the ECO's areas
     - ``patched: FAIL`` (router's checks)

Run times
---------

Wall times of the make targets, each on four cores (4 to 7) of a machine that ran other jobs at the same time.

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time (s)
   * - dummy patch (``tests/cases/make_dummy_eco.py``)
     - 43
   * - ``held-scratch``
     - 35
   * - ``held-check-scratch-case``, with ``held-check-scratch``
     - 54
   * - ``held-route`` (global route 3 s, detailed route 20 s)
     - 40
   * - ``held-splice``
     - 14
   * - ``held-check-wiring``
     - 69
   * - ``held-check-route-case``, with ``held-check-route``
     - 61
   * - ``held-gds``
     - 38
   * - ``held-wiring-cases``, three checks at a time
     - 340

From the patched DEF to the ECO's final DEF took 88 s, and to its GDS 126 s.

What failed and what was not run
--------------------------------

The flow's routing settings, called unchanged, stopped the first route. The hook gives the nets above the clock leaves their layers, and the router refused that setting on the held trunk nets because they are special nets. The route stage now gives the hook only the changed nets among them. The router failed at no step after that, so OpenROAD was not tried in its place.

The first wiring check kept every parsed net and took 141 s and 4.7 GB. It now parses each net when it compares it and reads a net written alike in both DEFs once.

The ECO's timing was not run, since the dummy patch has no function, and neither were sign-off on its layout nor KLayout's DRC and LVS of its GDS. The dummy patch's nets are short (the largest area checked is 6 x 25 um), while the correction's patch reaches up to about 100 um, so its route time and markers are still to be seen.
