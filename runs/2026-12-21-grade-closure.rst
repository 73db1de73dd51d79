1 GHz grade closure
===================

The grade's layout is release 1.0's flow on the grade's copy (``make grade-gds``): synthesis at 1.000 ns, the floorplan with release 1.0's outline, pins, macro places and supply points, scan insertion, placement, the clock tree with hold repair, routing, the ECO stage and the GDS. Synthesis to GDS takes about 6 minutes at 8 threads. This record covers the two layouts that decided the grid, the testbench's findings on the grade's copy, the long link's checks at the router's pins, and the release 1.2 run.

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

Long link at the router's pins
------------------------------

The first ``long_link`` checked the bubble rule of yp where the neighbor model takes each head, 600 cycles after it leaves the router, against the slot returns that the model had sent. A return reaches the router's pins 600 cycles after it is sent, so at each head the bench counted up to a round trip of returns that the allocator could not yet have seen. Under traffic the neighbor returns each slot a few cycles after the tail arrives, so the bench's count stayed at 2 or more while the allocator's was 1, and a turn, injection or phase change granted with one slot passed. The run also drained yp before the first core reset, because the reset flushed every packet, those already on the line included, and the neighbor model then took their heads as unexpected.

The bench now keeps a second count for each link with a delay, at the router's pins. Slot returns and ready markers are counted when they leave the delay line into the router's inputs, and heads when they leave the router's outputs, with the same four-cycle window for recent returns as on a link without delay. Every head on yp is held to this count for the bubble rule and for overflow, beside the far end's own check, which stays. A packet whose head has left the pins of such a link before the outputs fall silent (up to edge ``F2``) is no longer flushed by the core reset. The far end receives it whole, or closes it at the first restart marker when the reset cut it, and it is then counted as lost, as a cut packet is on a link without delay. ``long_link`` keeps traffic on yp, resets the core while the router is at least five flits from the tail of a packet on yp, and checks that every packet on the line at the reset was received whole or closed, with at least one cut.

Each check was seen to fail with a temporary mutant of the copy. With the two-slot flag of yp set from a count of 1 in ``rtl/switch_alloc.sv``, and with a delay line that loses what it holds at the core reset, the earlier ``long_link`` passed on seeds 1 to 3 and the new one failed on each. On seed 1 the flag's mutant gave the first line below and the emptied line the other two. The emptied line also loses the router's slot returns to the neighbor, so the far end's check on their order fails first::

    ERROR cycle 18506: bubble rule at the pins: packet 2144 (injection, turn or phase change) sent on yp vc 1 with 1 free slot
    ERROR cycle 8496: yp vc 1: slot of packet 1013 not returned within 664 cycles of its tail leaving
    ERROR cycle 9547: long link: packet 974, on the line at the core reset, neither received nor closed

A head can leave the pins in the cycles that end at edges ``F1`` and ``F2`` of the reset, after the bench has flushed its packet at ``F1``, so such a head is taken back onto the line. The committed run resets the core inside a packet and puts no head there. A temporary variant that timed the reset from the allocator's grant on yp put the head at ``F1``, and with the reset one cycle earlier at ``F2``, and passed on seeds 1 to 8 with the packet closed at the far end.

.. list-table::
   :header-rows: 1

   * - ``long_link`` at 1.0 ns
     - Before
     - After
   * - yp at the first core reset
     - drained
     - in traffic, the reset inside a packet (1 to 9 packets on the line and one cut, seeds 1 to 20)
   * - bubble rule on yp
     - at the far end, returns counted when sent
     - also at the router's pins, returns counted when they arrive there
   * - two-slot flag of yp set from a count of 1
     - passes
     - fails (``bubble rule at the pins``)
   * - delay line emptied at the core reset
     - passes
     - fails (``neither received nor closed``)
   * - restart hold at 1,024 cycles in the RTL and bench
     - fails (the router counts 4 slots)
     - fails (the router counts 4 slots)
   * - length of seeds 1 to 3
     - 28,218 to 29,328 cycles
     - 27,008 to 28,228 cycles

On a link without delay the bench is unchanged. The 20 other runs of one router gave the same figures and cycle counts with both versions of the patch. At 1.0 ns ``make grade-bench`` (12 runs), ``make grade-extra`` (9) and ``make grade-ring`` (6) pass, and ``long_link`` passes on seeds 1 to 20, and on seed 1 at 0.95 ns and 1.176 ns. ``make grade-function`` was not run again with the new patch.

Not checked: the neighbor at the far end of yp is never reset in ``long_link``, so a packet on the line that the neighbor's own reset cuts is not run, and the second core reset falls with no traffic on yp. Only yp has a delay. No committed run puts a head on the pins at ``F1`` or ``F2`` of a reset. The slot counts of yp are also checked at the far end, by probe and by the packets sent with returns held.

Release 1.2 run
---------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``7327773`` built all three levels from synthesis and signed them off, release 1.0 and then the link restart ECO in one chain and the grade beside them, with the own checks and views of each, in 186 minutes. Each sign-off's single-threaded timing audits took about an hour, release 1.0's beside the grade's, and the link restart's after release 1.0's. The grade's final DEF equals the one of the grid layout above, and its sign-off figures are the same. Release 1.0's recorded figures equal those of the sixth release run, and the link restart's those of the release 1.1 run. The grade's sign-off, from its log::

    PASS  frozen       4 of 4 items passed, 1026 s
    PASS  slack        42 of 42 items passed, 1905 s
    PASS  ir           2 of 2 items passed, 2907 s
    PASS  mutants      2 of 2 items passed, 3652 s
    PASS  drc          3 of 3 items passed, 3685 s
    PASS  clocks       16 of 16 items passed, 5668 s
    SIGNOFF PASS abacus_rtr_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and from its report::

    setup/func/SS pass 0.055147 ns (at least 0), noc_out_ready to u_ej.count[3]$_DFF_P_/D
    hold/func/FF pass 0.013594 ns (at least 0), u_in_xp.in_flit_q[31]$_DFF_P_/QN to u_in_xp.u_queue.u_ram.u_macro/wd_in[159]
    port_skew/func/SS/clk_core pass 0.029501 ns (at most 0.05), u_in_yn.in_vc_q$_DFF_P_/CLK at 0.367, mean 0.3375; 0 of 2845 port registers over
    slew/func/TT pass 28.36 ps (at most 60), u_in_zn.u_queue.g_vc[0].u_head.g_entry[1].high[50]$_DFF_P_/CLK; 0 of 19127 pins over
    drop/VDD pass 1.5839 % (at most 3), 11.1 mV at clkbuf_leaf_8_clk_core (44.064, 36.99)
    drop/VSS pass 2.0737 % (at most 3), 14.5 mV at u_in_xn.in_flit_q[25]$_DFF_P_ (21.141, 3.78)
    total pass 76.45 mW on the run test=workload, mode func, corner TT

Setup is +55.1, +214.1 and +269.5 ps at SS, TT and FF, and hold +35.8, +24.4 and +13.6 ps in both modes. Skew between registers is 51.3 ps, ports, pins, pin order and outline are release 1.0's, the deck found 0 markers beyond a stock block's on its 130 windows, and the router none. The function checks on the grade's copy passed with 12 of 12 design runs and the nine extra runs in coverage and mutants: 838 of 838 lines, 323 of 324 branches (``rtl/reg_core.sv`` line 183, the saturation of ``GIVEN_UP``, as in release 1.1), 29 of 30 mutants and 20 of 20 in control logic, with the survivor at ``rtl/switch_alloc.sv`` line 76.

The own checks on the grade's layout passed: 16 chains and 19,123 flops shifted in 1,469 cycles, no unknown control output after reset on the RTL, synthesized and placed netlists, 2.0% SLVT, no shape on the 1,383 reserved M7 tracks, clock wiring above the leaves on M6 and M7, skew 54.6, 36.0 and 27.7 ps at SS, TT and FF, 714 padded cells and 51.5% utilization. The grade's 16 views were written and checked. The picture of the grade's layout is runs/final_1g.png.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``abacus_rtr_restart``, 1.176 ns)
     - 1 GHz grade (``abacus_rtr_1g``, 1.000 ns)
   * - setup slack at SS, TT, FF
     - +67.7, +283.6, +369.8 ps
     - +55.1, +214.1, +269.5 ps
   * - hold slack at SS, TT, FF
     - +21.7, +13.9, +5.7 ps
     - +35.8, +24.4, +13.6 ps
   * - ``workload``, busiest output
     - 100.00%
     - 99.97%
   * - header latency
     - 7 cycles, 8.2 ns
     - 7 cycles, 7.0 ns
   * - IR drop, VDD and VSS
     - 1.71%, 2.48%
     - 1.58%, 2.07%
   * - power at TT, ``workload``
     - 67.8 mW
     - 76.5 mW
   * - cells after layout, cell area
     - 78,431, 12,772 um2
     - 78,245, 12,820 um2

Not run in the release 1.2 run: the equivalence proof of the grade's placed netlist (``make grade-equivalence``) and the ring of three routers (``make grade-ring``). ``.ci/run`` on a clean clone of the same commit, run beside the release run, passed all 19 steps of ``make test`` in 38 minutes, these two among them (the placed netlist equivalent, 6 of 6 ring runs). The extra runs, ``one_slot`` and ``long_link`` among them, ran in sign-off's coverage and mutants, whose run with no mutant on must pass.
