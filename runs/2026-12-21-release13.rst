Release 1.3: spare cells and the metal-only correction
=======================================================

Release 1.3 lays the 1 GHz grade out again with a spare-cell array (``abacus_rtr_1g_spares``) and corrects ``GIVEN_UP`` on that base as a metal-only ECO (``abacus_rtr_1g_meco``). The array's rule is in the floorplan document (Spare-cell array), the correction's RTL and bench in the record of the ``GIVEN_UP`` correction, and the routing of the changed nets alone in the record of metal-only ECO routing. This record gives the base's sign-off, the ECO's binding, routing and timing, and what was not run.

Base with spare cells
---------------------

The base takes the grade's synthesized netlist (53,969 cells) and release 1.0's floorplan, pins and grid, with the grade's M8 straps. The stitch stage adds 102 clusters: 408 spare flops and 1,734 spare gates, 2,346 cells with the ties. Detailed placement kept each cluster within 2.1 um of its centre. The clock-tree stage's repair upsized four spare flops to ``SDFHx2``, which the array's rule allows.

``signoff run signoff/abacus_rtr_1g_spares.toml -j 4`` on the base built from ``7cdb21b`` (the flow and array of the release, before the later commits that changed only comments, the array check's rule for the flops' drive, and the ECO's stages) passed 29 checks in 141 minutes on four cores. The record check failed, because the level has no row in runs/signoff.csv until a run with ``--record``, which is the release run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1 GHz grade (release 1.2 run)
     - Base with spares
   * - setup at SS, TT, FF (ps)
     - +55.1, +214.1, +269.5
     - +84.5, +198.2, +258.4
   * - hold at SS, TT, FF (ps)
     - +35.8, +24.4, +13.6
     - +22.5, +19.8, +6.5
   * - clock skew, sign-off (ps)
     - 51.3
     - 58.9
   * - clock slew (ps)
     - 28.4
     - 29.0
   * - IR drop, worst rail
     - 2.07%
     - 2.15%
   * - power at TT (mW)
     - 76.5
     - 77.6
   * - cells after layout
     - 78,245
     - 81,855
   * - cell area (um2)
     - 12,820
     - 13,310
   * - utilization, stitched
     - 47.4%
     - 48.1%
   * - wire length (um)
     - 773,299
     - 779,601
   * - mutants, coverage
     - 29 of 30, 20 of 20; lines 100%, branches 99.7%
     - the same

The array check passed on the placed and on the final DEF (``make spares-check-spares``, ``check-spares-final``): shares of 2.13% of the flops and 2.93% of the logic cells, a fitted pitch of 16.994 um, centres within 1.36 um of their grid points, every row point within 35.0 um of a cluster, and the spare flops in chains 1 to 4 and 6 to 14. Its 13 planted cases were each caught. ``make spares-own-checks`` passed scan shift through the 16 chains with the spare flops in them, four-state reset, SLVT, the reserved M7 tracks, clock layers, skew at each corner, padding and utilization, and ``make spares-views`` wrote and checked the 16 views. The four-state reset check first failed for want of the base's own synthesized netlist, and now takes the grade's. With the flow of the later commits, make rebuilt none of the base's stages, so the base is the same at the commit of this record.

Metal-only ECO
--------------

The patch is ``flow/meco/given_up_patch.sv``, the correction in the base netlist's terms: its inputs are the data inputs of the 24 ``given_up`` registers (``given_next``) and the QN outputs of the link ends' ``slot_return``, ``restart_in``, ``ready_in`` and ``u_state.state`` registers, and its 36 registers are spare flops. Synthesis alone onto the spare types gave 305 gates. Each base register's output reaches the patch through a spare buffer beside it (36 buffers), so 377 spares were bound, 36 of them flops. The edits only move pins between nets, and the held route changed 495 nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - binding (``make meco-bind``)
     - 341 gates and buffers, 36 flops; farthest pin of a bound spare 34.7 um at the median, 68.5 um at the 90th percentile and 152.4 um at most
   * - held route (``make meco-route``)
     - 495 changed nets routed, 82,664 held; no marker on a changed net
   * - router's checks of the spliced DEF
     - 0 DRC markers in 495 areas, 0 antenna violations, 0 opens
   * - wiring check (``make meco-check-wiring``)
     - PASS: every cell in its master and place, 82,669 untouched nets with the same wiring (1,304 clock nets), masks changed V1 to V6 and M2 to M7
   * - array check of the ECO's layout
     - PASS, 377 spares used and 1,969 free (runs/meco_spares.png)

Two faults of the first binding were mended on the way. A spare flop's QN was moved off its scan chain's net onto a new net, which broke the chain; the patch now reads the chain's net. The held clock root nets lose their non-default rule as special nets, and the first route laid a changed wire 64 nm or less from ``clknet_0_clk_reg`` on M6, which the wiring check caught. The scratch DEF now carries blockages as wide as the rule's spacing around each such net, and the route counts only markers on changed nets, since the blockages cover the held nets themselves (232 markers between held nets and blockages, none in the ECO's layout).

Timing
------

The correction could not be wired from the array within the 1.0 ns cycle. Three attempts, each from a different cause seen in the paths, were run through the held route and read at SS with extracted wires (``make meco-paths``), and a fourth is described after the table:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Spares bound
     - Worst setup through the patch at SS
   * - 1
     - binding by wire length, the patch read the link ends' registers directly
     - 341
     - -381.7 ps, ``u_in_yn.restart_in`` to ``given_up[15]``: the register's QN took 282 ps under the patch's load, and the base's own path to ``given_next`` lost 150 ps before the patch
   * - 2
     - a spare buffer beside each base register, and ten times the weight on the nets between ``given_next`` and the registers
     - 377
     - -289.8 ps, ``u_in_xp.slot_return[0]`` to ``given_up[3]``: 11 cells, four of them 155 ps to 170 ps hops between clusters up to 150 um apart
   * - 3
     - synthesis against the arrivals with buffers and wires, weight on the whole cone of the registers
     - 430
     - -548.1 ps: more cells for the same spares, spread further

A fourth attempt refined the binding against a timing estimate, in which each spare costs a fixed delay and its output wire a delay per um to its farthest sink, moving and swapping the cells of the worst paths (commit ``53b414f``). With 1.2 ps per um the estimate fell from -277 ps to -68 ps, but the routed layout read -291.3 ps, because the x1 spares' long wires cost 3 ps to 4 ps per um and the refined path still hopped 34 um to 116 um between clusters. With a delay per um by drive the refinement did not end within 25 minutes and was stopped. Attempt 1 ran with the binding of ``a5c8e37`` and the route of ``f06f113``, attempt 2 is ``f06f113``, and attempt 3's constraints and weights were run and not committed. The ECO's layout is attempt 2, the best. Its worst hold path through the patch at FF is +23.3 ps (``u_in_xn.u_queue.tail_bits[1][37]`` through a spare buffer's net).

What limits it is the array's mix near the allocator. The 24 ``given_up`` registers lie within 23 um of (112.6, 120.1) um, and every path of the correction ends there. The patch needs 50 XNOR2, 45 AOI21 and 63 NAND2 cells, while the array holds 15, 14 and 29 of them within 40 um of that point and 37, 36 and 73 within 60 um. The adder-class cells therefore come from 60 um to 150 um away, and the path from a pulse register through the decrement, the sum of the two channels' missing slots and the subtraction runs about 11 cells deep. Each hop between clusters costs about 155 ps at SS, against about 45 ps within one. The array is not enlarged for the correction, as the plan requires. The miss stands in signoff/pending.

Sign-off of the ECO
-------------------

``signoff run signoff/abacus_rtr_1g_meco.toml -j 6 --only frozen,goals,placement,grid,lvs,equiv,rtl,slack,electrical,routing`` on the ECO's layout of commit ``93e4e4d`` (29 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS, 10 items: ports, pins, pin order, outline, base layers (every cell, fill included, in its place), clock tree, and M8, M9, V7 and V8 against the base's final DEF
   * - goals
     - the four cell goals pass (0 added, moved, removed and resized); the locked bench goals have no figure in a run without the bench
   * - placement, grid, LVS, routing
     - PASS
   * - slack
     - setup -274.8 ps at SS, ``u_in_xp.slot_return[0]`` to ``u_alloc.given_up[2]``, 16 of 40,451 endpoints missing by 2.83 ns in all; hold +6.5 ps at FF; open on the pending row
   * - electrical
     - FAIL: slew up to 0.479 ns at 33 inputs of bound spares against 0.32 ns at SS, on the patch's long nets driven by x1 spares
   * - equiv, rtl
     - FAIL: the 24 ``given_up`` registers' next states differ from the corrected copy's synthesized netlist and from its RTL

Equivalence
-----------

The correction's logic in the base's terms (``flow/meco/given_up_patch.sv``) is the RTL's with inverted register outputs, and synthesis proved its netlist equal to it. The ECO's 36 registers of missing counts are spare flops, which keep their names (``spare_c082_flop2`` holds ``u_alloc.missing[1][0][1]``, for example), since a renamed cell would count as removed and added against the base. Sign-off's equiv and rtl checks paired no register of the corrected netlist with them, left them free on each side, and found the 24 ``given_up`` registers that read them different. The project's own proof (``make meco-equivalence``), with registers free to pair from a reset, ran out of its 30-minute budget twice. The ECO's netlist is therefore not proved equal to the corrected RTL. As the smallest stand-in, the correction's own runs were simulated on the ECO's final netlist with the gate-level bench that sign-off's gatesim check builds (``--only gatesim``, which passed its 24 items, the 12 design runs on the synthesized and the final netlist): ``announce_reset``, ``neighbor_reset`` and ``restart_workload`` each passed from random starts with seeds 1 and 3. This shows the netlist counting ``GIVEN_UP`` as the corrected RTL does on those runs, and proves nothing beyond them.

Not run
-------

- The release 1.3 run: a clean ``make signoff`` of all five levels, or two clean runs of one commit, was not made in this session, so runs/signoff.csv has no row for either new level and the README's figures for them come from the single-level runs named here.
- A whole sign-off of the ECO. The limited run and the gatesim run are recorded above. ``make meco-views`` wrote and checked the 16 views, and ``make meco-own-checks`` passed every own check on the ECO's layout (scan shift through the 16 chains with the used spare flops, four-state reset on the corrected RTL, its synthesized netlist and the ECO's netlist, SLVT, M7 tracks, clock layers, skew at each corner, padding, utilization, the array check and the wiring check with its planted cases).
- The project's equivalence proof of the ECO's final netlist with the corrected copy's RTL (``make meco-equivalence``) ran out of its 30-minute budget twice, once on the first binding and once on the second, with the registers free to pair, so it is undecided.
