Runs
====

Each row is one run of the flow. Setup slack is at SS with 5% OCV, 10% on the SRAMs and 35 ps uncertainty, from ideal clocks until the clock tree is built. Area counts standard cells and taps, and utilization is over the L-shaped core: 36,345 um2 on the first outline, 44,718 um2 on the frozen outline from the RTL freeze on (record: RTL freeze and frozen outline). The records beside this file describe the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
   * - first placement (record: first placement)
     - ``2fbe7d3``
     - detailed placement
     - +127.5
     - 0
     - not timed
     - not routed
     - not routed
     - 55,382
     - 10,577
     - 56.7%
   * - first sign-off (record: first sign-off)
     - ``2fbe7d3`` and the back end
     - GDS, whole sign-off
     - +136.8
     - 0
     - +5.1
     - 0
     - 4
     - 71,626
     - 12,076, taps aside
     - about 61%
   * - frozen outline (record: frozen outline, back-end fixes and second whole sign-off)
     - ``f05887a``
     - GDS, whole sign-off
     - +185.3
     - 0
     - +8.7
     - 0
     - 0
     - 72,306
     - 12,023, taps aside
     - 49.7%
   * - first release run (record: release runs)
     - ``c2bd198``
     - GDS, whole sign-off, own checks, views
     - +131.6
     - 0
     - +8.6
     - 0
     - 0
     - 72,364
     - 12,016, taps aside
     - 49.7%
   * - second release run, recorded (record: release runs)
     - ``c57879c``
     - GDS, whole sign-off, own checks, views
     - +125.8
     - 0
     - +9.4
     - 0
     - 42 (V7.M7.EN.1)
     - 72,510
     - 12,030, taps aside
     - 49.7%
   * - third release run (record: release runs)
     - ``615d82b``
     - GDS, whole sign-off, own checks, views
     - +185.4
     - 0
     - +7.7
     - 0
     - 0
     - 72,356
     - 12,031, taps aside
     - 49.7%
   * - fourth release run, recorded, with the allocator's reservations (records: second review, release runs)
     - ``7837686``
     - GDS, whole sign-off, own checks, views
     - +182.9
     - 0
     - +5.9
     - 0
     - 0
     - 75,302
     - 12,402, taps aside
     - 50.6%
   * - fifth release run, bounding-box die with the keep-out 0.1 um inside on every layer, sign-off extraction in the flow (records: closure, release runs)
     - ``6031539``
     - GDS, whole sign-off, own checks (one failed), views
     - +98.8
     - 0
     - +9.3
     - 0
     - 0
     - 75,479
     - 12,383, taps aside
     - 50.5%
   * - sixth release run, recorded, release 1.0, keep-out inside only on the pins' layers (records: closure, release runs)
     - ``de2c7bb``
     - GDS, whole sign-off, own checks, views
     - +157.3
     - 0
     - +13.9
     - 0
     - 0
     - 75,966
     - 12,451, taps aside
     - 50.7%
   * - first link restart ECO on release 1.0's final database, in the first run of ``make signoff`` with both levels (record: link restart)
     - ``10638a6``
     - ECO to GDS, whole sign-off (clocks failed: clock slew at TT), own checks, views
     - +74.5
     - 0
     - +5.3
     - 0
     - 0
     - 78,462
     - not kept
     - not kept
   * - second link restart ECO, leaves bounded by sinks, in the second run of ``make signoff`` (record: link restart)
     - ``6bbf4b3``
     - ECO to GDS, whole sign-off (clocks failed: clock slew at TT)
     - +18.8
     - 0
     - +5.6
     - 0
     - 0
     - 78,444
     - 12,770, taps aside
     - not measured
   * - release 1.1 run, recorded, leaves bounded by load and five new leaf buffers (record: link restart)
     - ``3a30205``
     - ECO to GDS, whole sign-off, own checks, views
     - +67.7
     - 0
     - +5.7
     - 0
     - 0
     - 78,431
     - 12,772, taps aside
     - 51.4%
   * - 1 GHz grade baseline, release 1.1's RTL at 1.000 ns on release 1.0's floorplan (record: 1 GHz grade baseline)
     - ``8539703``
     - clock tree and hold repair
     - +37.0
     - 0
     - +5.2
     - not routed
     - not routed
     - 70,304
     - not measured
     - 47.3%, stitched
   * - 1 GHz grade, first layout with release 1.0's grid (record: 1 GHz grade closure)
     - ``8539703``
     - GDS, sign-off's grid, ir, electrical and slack checks (ir: 2.78% on VSS)
     - +49.6
     - 0
     - +12.3
     - 0
     - not run
     - not kept
     - not kept
     - not kept
   * - 1 GHz grade with its VSS straps on M8 (record: 1 GHz grade closure)
     - ``d194838``
     - GDS, sign-off's frozen, lvs, placement, grid, electrical, slack, routing, ir and drc checks (ir: 2.07% on VSS)
     - +55.1
     - 0
     - +13.6
     - 0
     - 0
     - 78,245
     - 12,820, taps aside
     - 51.5%
   * - release 1.2 run, recorded, all three levels (record: 1 GHz grade closure)
     - ``7327773``
     - GDS, whole sign-off, own checks, views
     - +55.1
     - 0
     - +13.6
     - 0
     - 0
     - 78,245
     - 12,820, taps aside
     - 51.5%
   * - metal-only ECO routing of a dummy patch of ten reconnected inputs on the 1 GHz grade's final layout (record: metal-only ECO routing)
     - ``8c8f692``
     - changed nets routed alone and spliced, GDS, wiring check, the router's DRC about the changed nets, antennas and opens
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 78,252
     - not measured
     - not measured
   * - release 1.3 base with the spare array (record: Release 1.3)
     - ``7cdb21b``
     - GDS, sign-off at four jobs (29 checks passed, record left to the release run), own checks, views
     - +84.5
     - 0
     - +6.5
     - 0
     - 0
     - 81,855
     - 13,310
     - 48.1% stitched
   * - metal-only ECO, first binding by wire length (record: Release 1.3)
     - binding of ``a5c8e37``, route of ``f06f113``
     - held route, splice, wiring check, patch paths
     - -381.7
     - not kept
     - not kept
     - 0
     - 0
     - 81,855
     - 13,310
     - unchanged
   * - metal-only ECO, buffered inputs and weighted subtraction, the ECO's layout (record: Release 1.3)
     - ``93e4e4d``
     - held route, splice, GDS, wiring and router checks, own checks, views, sign-off limited to ten checks
     - -274.8 in sign-off (-289.8 in the patch paths)
     - -2,834 in sign-off
     - +6.5
     - 0
     - 0
     - 81,855
     - 13,310
     - unchanged
   * - metal-only ECO, synthesis against the arrivals with wires (record: Release 1.3)
     - uncommitted settings of ``f06f113``
     - held route, splice, patch paths
     - -548.1
     - not kept
     - not kept
     - 0
     - 0
     - 81,855
     - 13,310
     - unchanged
   * - metal-only ECO, timing-driven binding (record: Release 1.3)
     - ``53b414f``
     - held route, splice, patch paths
     - -291.3
     - not kept
     - not kept
     - 0
     - 0
     - 81,855
     - 13,310
     - unchanged
   * - 850 MHz level with the mended reservations, release 1.4 run (record: Release 1.4)
     - ``dcb733b`` (layout equal to the scratch run of ``792e753``)
     - GDS, sign-off (SIGNOFF PASS, 28 checks), own checks, views
     - +89.0 in sign-off (+69.6 in the flow)
     - 0
     - +11.2
     - 4 tracks at global route, none after detailed routing
     - 0
     - 81,642
     - 12,936
     - 47.6% stitched
   * - 1 GHz base with the mended reservations and the ``GIVEN_UP`` correction, release 1.4 run (record: Release 1.4)
     - ``dcb733b`` (layout equal to the scratch run of ``792e753``)
     - GDS, sign-off (SIGNOFF PASS, 29 checks), own checks, views
     - +50.7 in sign-off (+50.4 in the flow)
     - 0
     - +11.7
     - 1 track at global route, none after detailed routing
     - 0
     - 85,237
     - 13,577
     - 48.9% stitched
   * - both levels, first release 1.5 run (record: Release 1.5)
     - ``9c2ac5e``
     - GDS, sign-off: 850 MHz SIGNOFF PASS, 1 GHz base SIGNOFF FAIL (``rst_core_n`` with no input buffer)
     - +161.9 (850 MHz) in sign-off
     - 0
     - +12.6 (850 MHz)
     - not read
     - 0
     - 80,040 (850 MHz)
     - 12,816 (850 MHz)
     - 47.6% stitched
   * - 850 MHz level with the ring mend, release 1.5 run (record: Release 1.5)
     - ``b6097e2``
     - GDS, sign-off (SIGNOFF PASS, 28 checks), own checks, views
     - +148.7 in sign-off
     - 0
     - +11.8
     - not read
     - 0
     - 80,331
     - 12,813
     - 47.6% stitched
   * - 1 GHz base with the ring mend, release 1.5 run (record: Release 1.5)
     - ``b6097e2``
     - GDS, sign-off (SIGNOFF PASS, 29 checks), own checks (spare check after ``ca68430``), views
     - +40.0 in sign-off
     - 0
     - +12.7
     - not read
     - 0
     - 85,195
     - 13,685
     - 48.9% stitched
