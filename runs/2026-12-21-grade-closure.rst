1 GHz grade closure
===================

The grade's layout is release 1.0's flow on the grade's copy (``make grade-gds``): synthesis at 1.000 ns, the floorplan with release 1.0's outline, pins, macro places and supply points, scan insertion, placement, the clock tree with hold repair, routing, the ECO stage and the GDS. Synthesis to GDS takes about 6 minutes at 8 threads. This record covers the two layouts that decided the grid, the testbench's findings on the grade's copy, and the release 1.2 run.

First layout
------------

The first layout (commit ``8539703``, the restart hold of 2,048 cycles and release 1.0's grid) met timing at every corner in the flow and in sign-off. Sign-off's grid, ir, electrical and slack checks passed on it (``--only``)::

    PASS  slack        42 of 42 items passed, 758 s
    PASS  ir           2 of 2 items passed, 1062 s
    figures: period_ns=1 setup_slack_ns=0.049595 hold_slack_ns=0.012287

VSS read 2.78% of drop (19.5 mV) and VDD 1.59%, against 2.55% and 1.73% for release 1.0 at 850 MHz. The drop on VSS was highest along the south edge, 13 mV to 19.5 mV over the west half of the band below y = 25 um, against 9 mV to 14 mV beside the first row of VSS bumps at y = 37.5 um. The bump array starts with VDD 12.5 um from the south edge, so VSS reaches that band only through 25 um to 35 um of M5 and M7 straps.

Grid of the grade
-----------------

``flow/grid_1g.tcl`` adds one VSS strap on M8, 1.6 um wide, in each gap between two bundles of the grid (y = 25, 50, 75, 100, 125 and 150 um, where the L reaches them), each joined to the VSS bundles of M9 that cross it and to the M7 straps below. M7, its straps between the reserved tracks, and the supply points are unchanged. A strap along the south edge, 1.3 um to 1.9 um below the first VDD bundle, was tried as well, and pdngen left it out of the grid without a message in both places. Release 1.0's own bundles hold three M8 straps each in the final DEF, the outer two and the middle one, where its script draws five.

The supply points are release 1.0's: 22 VDD and 13 VSS bumps, and ``[power]`` of ``signoff/abacus_rtr_1g.toml`` lists exactly the points of ``signoff/abacus_rtr.toml``. The array's only bumps over the block that release 1.0 leaves unused are four VSS bumps at y = 87.5 um and x = 187.5, 237.5, 287.5 and 337.5 um, east of the notch's corner. The core there ends at y = 86.1 um and the M9 straps below them at 83.1 um, so none of them lands on a strap, and none is added.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (``8539703``)
     - Grade's grid (``d194838``)
   * - static IR drop, VSS
     - 2.78% (19.5 mV)
     - 2.07% (14.5 mV)
   * - static IR drop, VDD
     - 1.59%
     - 1.58%
   * - setup slack at SS, func (sign-off)
     - +49.6 ps
     - +55.1 ps
   * - hold slack at FF (sign-off)
     - +12.3 ps
     - +13.6 ps
   * - DRC markers beyond a stock block's
     - not run
     - 0
   * - ports, pins, pin order and outline against release 1.0
     - not run
     - unchanged (frozen)

Placement moved with the grid, the floorplan's only change, so the timing figures changed a little too.

Testbench on the grade's copy
-----------------------------

Release 1.1's testbench, run on the grade's copy at 1.0 ns, failed in three of its bounds and in one of its models, and the grade's patches correct the copy. The project's copies of the testbench stay as locked (design review, findings K1 and K2):

- With the restart hold at 2,048 cycles, every ring run stopped on its first drain of 500 cycles, and ``reg_reset`` on its watchdog at cycle 38,009. The bench's constant for the hold, the ring's first drain and that watchdog follow the grade's hold (``grade_1g/tb.patch``).
- ``restart_workload`` failed at 1.0 ns on release 1.1's copy as on the grade's, on a grant that the allocator made at a count of 2::

      ERROR cycle 1490: bubble rule: packet 601 (injection, turn or phase change) sent on xn vc 0 with 1 free slot

  While the xn neighbor model was in its own reset, the bench stopped ageing its window of recent slot returns, so it still held back a return made in the cycles before the reset. The window now keeps ageing (``grade_1g/credit_window.patch``). Over 30 seeds at each of 0.95, 1.0, 1.05, 1.1 and 1.176 ns the fault showed in 3 of 150 runs of release 1.1's copy and in none with the fix.

The two runs of the release 1.2 review's findings G1 and G2 are ``one_slot`` and ``long_link`` (``grade_1g/bench.patch``). ``one_slot`` failed with the allocator's one-slot flag registered a cycle late, and ``long_link`` failed with the hold at 1,024 cycles in the RTL and in the bench::

    ERROR cycle 2383: zp vc 0: 4 of 4 back-to-back continuing packets sent with one free slot
    ERROR cycle 12977: long link after the second reset: the router counts 4 slots on vc 0, expected 7

At 1.0 ns the 12 design runs, the 7 restart runs, ``one_slot``, ``long_link`` and the 6 ring runs pass. ``make grade-function`` passed: 29 of 30 mutants (96.7%) and 20 of 20 in control logic, with release 1.1's survivor at ``rtl/switch_alloc.sv`` line 76, 100% of lines and 99.7% of branches.

Not checked: ``long_link`` follows no packet that a reset cuts on the long link, and its bubble-rule check on that link counts slot returns when the neighbor model sends them, before the router can see them, so it could miss a grant made without a slot there. Its slot counts are checked at the far end, by probe and by the packets sent with returns held.
