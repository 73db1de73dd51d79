Link restart: the model, the RTL and the layout ECO
===================================================

Release 1.1 adds the link restart as a functional ECO on release 1.0's final database. This record covers the runs that decided its shape: the link model, which changed the protocol, and the layout ECO, whose settings came from the failing paths of its first runs. The table under Layout ECO gives the first ECO layout, built by commit ``10638a6`` (``make restart-gds``) and repeated in the first run of ``make signoff``, and the layout that the release 1.1 run signed off, built by commit ``3a30205``.

Link model
----------

The plan as written failed the two-end model in 11 cycles. A ready marker still on the link when its sender is reset lets the other end enter ``run``, announce and return to ``ready``. The reset end, enabled again, then counts the abandoned announcement and grants a packet into the other end's new session. ``make model`` keeps the plan as the variant without the hold, which must fail (lines from its logs)::

    link_restart_no_hold:         ready marker after the neighbor left ready
                                  3379 states, 12052 rules fired in 1s.
    link_restart_no_hold_counts:  invariant "slots conserved" failed
                                  4479 states, 14741 rules fired in 0s.

With the count checks relaxed, the same case reached an arrival at a full queue in 20 cycles.

Holding each end in ``restart`` for the link's round trip after its reset passes every check (244,305 states at a delay of 2, 267,418 at 3). The smallest hold that passes is twice the one-way delay less 3 cycles at delays of 2, 3 and 4. Closing a session on a ready marker that follows traffic was tried instead and overflowed the count in 31 cycles. The RTL holds every link for 1,024 cycles after the core reset, and the interface document states the link delay that this covers. The plan without the hold stays in ``make model`` as a variant that must fail.

Layout ECO
----------

The router's netlist update between release 1.0's synthesized netlist and the patched copy's gives the patch under release 1.0's names. Run on the routed database itself, the same command turned all 18,811 scan flops back into plain flops and removed about 11,000 cells, so it runs on the synthesized netlists only, and ``scripts/eco_patch.py`` carries the result onto the routed database.

Three settings of the ECO came from reading its first runs:

- Hold repair at the release's 15 ps margin padded 2,223 buffers onto scan inputs that release 1.0 leaves at +13.9 ps. The ECO repairs hold at 5 ps.
- Hold repair by default added 785 buffers for 27 missing ends. The ECO pads only the ends that miss.
- New loads hung on the nearest net of a source landed behind up to nine repair buffers and missed setup by 73 ps. They now join the source's net near the top of its buffer tree.

Before repair the slow corner read -2,706 ps of setup (TNS -12,745 ns) and -20.3 ps of hold at FF, on the new nets without buffers. Repair inserted 272 buffers for slew and capacitance, 430 for setup and 54 for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First ECO (``10638a6``)
     - Release 1.1 run (``3a30205``)
   * - cells, fill and taps aside
     - 75,966
     - 78,462
     - 78,431 (sign-off's count)
   * - cells added, removed, moved, resized (sign-off's frozen figures)
     -
     - 2,869, 380, 0, 0
     - 2,845, 380, 0, 0
   * - nets routed again (sign-off)
     -
     - 5,416
     - 5,456
   * - setup at SS, func, flow's timing on the sign-off extractor's SPEF
     - +157.3 ps
     - +69.6 ps
     - +60.6 ps (sign-off +67.7 ps)
   * - hold at FF, same
     - +13.9 ps
     - +5.1 ps
     - +5.3 ps (sign-off +5.7 ps)
   * - clock slew at TT (sign-off)
     - 30.6 ps
     - 78.7 ps
     - 32.8 ps
   * - router violations after each route
     - 0
     - 0
     - 0
   * - scan flops, chains 0 to 14
     - 18,811
     - 19,122, 1,265 to 1,270 per chain
     - 19,122, 1,265 to 1,270 per chain

The 380 removed cells are 377 gates and repair buffers left without loads and 3 registers that synthesis of the copy named anew, which keep their place under the new name. The sign-off configuration lists them under ``[frozen] except``, written by ``make restart-frozen`` from the insertion stage's records. In the first ECO the cells added are 2,110 from the patch (311 of them flops) and 756 from repair, against the plan's estimate of 1,500. In the release 1.1 run they are 2,110 from the patch, 5 new clock leaf buffers (below), 727 from repair and the 3 renamed registers.

Clock slew of the first ECO layout
----------------------------------

The first ECO layout went through the whole sign-off in the first run of ``make signoff`` with both levels (a clean clone of commit ``10638a6``). The link restart's run ended SIGNOFF FAIL with 28 checks passed and one failed::

    FAIL  clocks       14 of 16 items passed, 5897 s
            fail slew/func/TT: 78.738 ps (at most 60), u_in_yp.owed[0][0]$_DFF_P_/CLK; 162 of 19126 pins over
            fail slew/shift/TT: 78.738 ps (at most 60), u_in_yp.owed[0][0]$_DFF_P_/CLK; 162 of 19126 pins over

Each new flop took the leaf, within reach, whose clock arrives nearest the median register. Many new flops lie in the same places, so one leaf (``clknet_leaf_259_clk_core``) took 99 of the 311 new flops, 110 sinks in all, and three more took 22 to 33. Release 1.0's leaves hold at most 24 sinks. A leaf now takes new flops only up to the pins of release 1.0's fullest leaf, and a flop with no leaf in reach looks twice as far, up to 16 times. The leaves of the second ECO layout hold at most 24 sinks.

In the same run, release 1.0's sign-off ended SIGNOFF FAIL with 24 checks passed: the clocks, sdc, constrained and exceptions checks did not run, because the single-threaded timing audit had not finished after 60 minutes::

    ERROR clocks       0 of 1 items passed, 6037 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The two sign-offs ran side by side, and both audits took over 50 minutes of processor time, against 41 minutes of wall time in the sixth release run. ``make signoff`` now runs the two sign-offs one after the other, and both configurations set ``patience = 2``.

Clock slew of the second ECO layout
-----------------------------------

The second run of ``make signoff`` (a clean clone of commit ``6bbf4b3``, with the bound on sinks) rebuilt release 1.0 to the same figures as the sixth release run, all 23 recorded figures equal, and its sign-off ended SIGNOFF PASS with 28 checks passed in 42 minutes, one run after the other. The link restart's run ended SIGNOFF FAIL with 28 checks passed and the clocks check failed again, by less::

    FAIL  clocks       14 of 16 items passed, 2629 s
            fail slew/func/TT: 65.891 ps (at most 60), u_in_yp.owed[0][0]$_DFF_P_/CLK; 23 of 19126 pins over
            fail slew/shift/TT: 65.891 ps (at most 60), u_in_yp.owed[0][0]$_DFF_P_/CLK; 23 of 19126 pins over

Its setup slack at SS was +18.8 ps and its hold slack +5.6 ps (sign-off's figures).

All 23 pins hang on two leaves of BUFx4, ``clknet_leaf_311_clk_core`` and ``clknet_leaf_313_clk_core``, which held 11 and 10 sinks in release 1.0 and 24 each in the ECO. On the flow's extraction at TT their buffers' output slew rose from 20 to 59 ps. Taken as the clock pins' capacitance and the wire of a spanning tree over the pins at the flow's clock wire estimate (0.145 fF/um), their load rose from 6.0 to 23.0 and 21.8 fF, where the most loaded BUFx4 leaf of release 1.0 drives 7.8 fF. The bound on sinks let a weak leaf buffer take flops up to the count of the strongest one.

The leaf choice now also bounds each leaf's load by the largest load of a release leaf with the same buffer cell. Two trials were read on the flow's extraction at TT, each as ``make restart-gds`` on the same release build, before the next whole run:

- The load bound, with the search for room widened up to 16 times the nearest leaf's distance as before: the near leaves filled, and new flops were hung on leaves 100 um and more away. One leaf of BUFx12 with 12 sinks within 3 um took 8 flops up to 160 um away, 184 um of wire, and its clock pins read 101.7 ps of slew.
- The load bound, a search for room out to twice the nearest leaf's distance, and otherwise a new leaf: a copy of the buffer of the best nearby leaf (the clock arriving nearest the median register), on that leaf's parent net, at the flop, which later flops join within the same bounds. Five new leaves took the flops that found no room (two of BUFx4, two of BUFx16f, one of BUFx6f). No clock pin read over 55 ps of slew, the flow's setup slack at SS was +60.6 ps and its hold slack at FF +5.3 ps, and the release cells kept their places (the ``[frozen]`` exceptions were unchanged).

The second trial is the ECO of commit ``3a30205``. Its own checks passed on the trial's build (skew 59.1, 43.4 and 36.0 ps at SS, TT and FF, 19,122 scan flops).

Release 1.1 run
---------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``3a30205`` rebuilt release 1.0 from synthesis to GDS, ran its sign-off, then the ECO's sign-off, and the own checks and views of both, in 98 minutes. The ECO's final DEF equals, byte for byte, the one of the second trial above. Release 1.0 ended as before (its 23 recorded figures equal to the sixth release run's)::

    SIGNOFF PASS abacus_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The link restart's sign-off, from its log::

    PASS  bench        16 of 16 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  frozen       6 of 6 items passed, 348 s
            note: placement: frozen.except allows 380 changes
    PASS  slack        42 of 42 items passed, 817 s
    PASS  mutants      2 of 2 items passed, 1707 s
    PASS  drc          3 of 3 items passed, 1736 s
    PASS  clocks       16 of 16 items passed, 2686 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS abacus_rtr_restart: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and from its report: setup +67.7, +283.6 and +369.8 ps at SS, TT and FF, hold +21.7, +13.9 and +5.7 ps in both modes, clock slew 32.8 ps at TT, skew 63.0 ps between registers, port skew 41.0 ps at SS against 58.8, IR drop 1.71% on VDD and 2.48% on VSS, 67.8 mW, 0 DRC markers, ports, pins, pin order, outline and placement unchanged with 380 listed exceptions, 2,845 cells added and none moved or resized, and 5,456 nets routed again. Its function checks on the copy: 12 of 12 design runs, the seven restart runs in coverage and mutants, 838 of 838 lines and 323 of 324 branches (``rtl/reg_core.sv`` line 183, the saturation of ``GIVEN_UP`` at 255, is not reached), 29 of 30 mutants and 20 of 20 in control logic. The own checks on the ECO layout passed (16 chains and 19,122 flops shifted in 1,470 cycles, no unknown control output after reset on the copy's RTL, synthesized and placed netlists, 0.8% SLVT, no shape on the 1,383 reserved M7 tracks, clock wiring above the leaves on M6 and M7, skew 59.1, 43.4 and 36.0 ps at SS, TT and FF, 879 padded cells, 51.4% utilization), and the 16 views of release 1.1 were written and checked. The picture of the ECO layout is runs/final_restart.png.

Not checked here: eqcheck on the ECO netlist (sign-off's ``equiv`` and ``rtl`` checks prove it against the copy's synthesized netlist and RTL).

Worst paths of the ECO layout
-----------------------------

The release 1.2 run repeated the link restart's sign-off with the same figures, and its timing report gives the two worst paths. Setup at SS (+67.7 ps) starts at ``u_in_zn.fill_mask[1]``, a register of the patch that marks the channels whose cut packet is being closed, and ends at ``u_in_zn.u_queue.queued[0][3]``, a count of release 1.0's queue (lines of sign-off's ``setup.rpt`` at SS, func; fanout, capacitance in fF, slew, delay and time in ns)::

     3    3.9614    0.0674    0.1167    0.4743 v u_in_zn.fill_mask[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     2    9.6922    0.1524    0.0951    0.5694 ^ eco_restart_1215/Y (INVx1_ASAP7_75t_R)
     3    4.2760    0.0336    0.0478    0.6172 ^ eco_restart_4/Y (OA21x2_ASAP7_75t_SL)
     2    2.2563    0.0258    0.0171    0.6343 v eco_restart_1402/Y (INVx1_ASAP7_75t_SL)
     2   10.7682    0.0276    0.0403    0.6746 v load_slew27029/Y (BUFx6f_ASAP7_75t_R)
    46   33.3298    0.0508    0.0612    0.7358 v load_slew27031/Y (BUFx10_ASAP7_75t_R)
     1    0.9238    0.0155    0.0427    0.7785 v _056689_/Y (AND3x1_ASAP7_75t_R)
     1    1.4156    0.0265    0.0536    0.8321 v eco_restart_1971/Y (AO32x1_ASAP7_75t_R)
     4    5.1798    0.0446    0.0807    0.9128 v _056691_/Y (OA211x2_ASAP7_75t_R)
    ...
                    0.0174    0.0000    1.3835 v u_in_zn.u_queue.queued[0][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                        0.0677   slack (MET)

The patch makes a filler flit enqueue like a link flit, so its select joins the enqueue decode ahead of release 1.0's cells. The ECO places the new cells in free sites near their connections and keeps every release cell in place and at its size, so the patch's cone cannot be merged into the decode or sized with it. An INVx1 of the patch drives 9.7 fF with a slew of 152 ps, and repair added two slew buffers behind the patch's gates rather than resizing them. The same endpoint reads +228.2 ps in release 1.0 (an OpenROAD session with sign-off's SS parasitics and ``constraints/func.sdc``, from ``u_in_zn.in_vc_q``, the session reproducing +67.7 ps on the ECO layout), so the patch costs about 160 ps there. Release 1.0's worst path, from ``noc_out_ready`` into the ejection's count, reads +157.3 ps in both layouts in the same session. The block's worst setup therefore fell by 89.6 ps, from that input path to the patched enqueue path.

Hold at FF (+5.7 ps) is a scan path from ``u_in_xp.u_queue.g_vc[0].u_head.tail[0]`` (QN, 0.2311 ns) straight into the scan input of ``u_in_yn.resident[1][1]``, a new flop of the patch. The new flop hangs on the leaf buffer ``eco_restart_clock_leaf_2`` that the ECO added, whose clock arrives 50 ps after the launching flop's (0.2280 against 0.1782 ns), and the ECO repairs hold only to 5 ps. The next three hold paths at FF read +6.0 to +6.5 ps, into ``u_alloc.given_up[2]``, ``u_inj.u_fifo.in_left[0]`` and ``u_ej.g_entry[3].data[32]``.

Window of slot returns in the neighbor model
--------------------------------------------

Release 1.1's testbench had a fault in its neighbor model (design review, finding K2). While a neighbor model is in its own reset, the bench stopped ageing its window of recent slot returns. A return sent in the cycles before the reset then stayed recent for the whole reset, although the router had already counted it, so a legal grant at a count of 2 was flagged as a bubble-rule miss. ``restart_workload`` resets every neighbor 400 cycles into full-rate traffic and failed so on about one seed in 65. Lines from two of the failing runs (seed 1 at 1.0 ns, seed 780 at 1.176 ns)::

    ERROR cycle 1490: bubble rule: packet 601 (injection, turn or phase change) sent on xn vc 0 with 1 free slot
    ERROR cycle 1483: bubble rule: packet 576 (injection, turn or phase change) sent on zn vc 1 with 1 free slot

The window now keeps ageing while the neighbor is in reset, in ``eco/link_restart/tb.patch`` itself. The grade's copy carried the same correction as ``grade_1g/credit_window.patch``, which no longer applies after the corrected series and has left the grade's series. The window is read only by the check at each head, so the stimulus and every figure stay as they were. Release 1.1's RTL and layout are unchanged, and the copy's RTL files are identical before and after.

``restart_workload`` was run on release 1.1's copy over seeds 1 to 1,000 at each period, with the bench before and after the correction. The last row is the same bench after the correction, on a temporary copy whose allocator sets its two-slot flag from a count of 1.

.. list-table::
   :header-rows: 1

   * - Runs of ``restart_workload``
     - Before
     - After
   * - 1.176 ns, seeds 1 to 1,000
     - 19 failed (seeds 7, 112, 313, 449, 471, 542, 546, 563, 590, 652, 677, 756, 780, 782, 838, 878, 919, 924, 986)
     - 0 failed
   * - 1.0 ns, seeds 1 to 1,000
     - 12 failed (seeds 1, 83, 285, 454, 508, 605, 629, 701, 840, 898, 986, 989)
     - 0 failed
   * - two-slot flag from a count of 1, seeds 1 to 100 at each period
     -
     - 200 of 200 failed (``bubble rule``, xn vc 0)

Every failure before the correction was a bubble-rule miss with 1 free slot, 30 of 31 on xn channel 0. After the correction, ``make restart-bench``, ``restart-extra`` and ``restart-ring`` passed at 1.176 ns (12 design runs, 7 restart runs, 6 ring runs), and the six design and restart runs that print figures gave the same cycles and figures as before the correction. Sign-off's ``lock``, ``design`` and ``bench`` groups passed on the corrected copy (16 of 16 bench items), and its ten recorded bench figures equal release 1.1's recorded figures (``bench_cycles`` 4,956, header latency 7 cycles, busiest output 100%, starve waits 47 and 64 cycles).

The grade's copy was built before and after the change (``make grade-src``), in the working checkout and from clean trees of the two commits, and ``diff -r`` of the two source folders found no difference. The grade's ``tb.patch`` and ``bench.patch`` apply unchanged, without fuzz. Three hunks of ``bench.patch`` now apply at an offset of 2 lines.

Not run here: sign-off's ``coverage`` and ``mutants`` groups, which run the seven restart runs of the copy, any netlist simulation, and the grade's benches, whose copy is unchanged.
