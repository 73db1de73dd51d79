1 GHz grade: baseline
=====================

The baseline of the 1 GHz grade is release 1.1's RTL, unchanged, synthesized at 1.000 ns and taken on release 1.0's floorplan (outline, pins, macro places, grid and supply points) through scan insertion, placement, the clock tree and hold repair. It is ``make grade-baseline`` (commit ``8539703``), which runs the release's stages on a copy with the link restart's patches alone, with ``constraints/func_1g.sdc`` in place of ``constraints/func.sdc``. Scan flops, clock gates, 5% OCV (10% on the SRAMs) and the 35 ps setup uncertainty are in every figure. Slack is at SS, with ideal clocks after placement and with the built tree after hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 53,315, of which 19,126 registers (release 1.1 at 1.176 ns: 52,420)
   * - cells after the clock tree and hold repair
     - 70,304, fill and taps aside
   * - utilization over the L-shaped core, stitched
     - 47.3% (11,096 um2 of cells and 10,039 um2 of macros on 44,718 um2)
   * - worst setup slack, placed, ideal clocks
     - +16.3 ps
   * - worst setup slack after the tree and hold repair
     - +37.0 ps, TNS 0
   * - worst hold slack after hold repair
     - +5.2 ps at FF, +15.3 ps at SS

Worst path of each class after placement, from ``make grade-baseline`` (``paths_placed.rpt``)::

    request to registered grant             129.8 ps  u_in_yp.req_vc -> u_alloc.diagonal[0]
    grant to crossbar output register        82.4 ps  u_in_yp...u_head.head[0] -> u_xbar.g_out[3].flit_q[34]
    to SRAM inputs                          237.0 ps  u_inj.u_fifo.head_ptr[2] -> u_inj.u_lookup...u_macro/addr_in[0]
    SRAM read data onward                   255.0 ps  u_inj.u_lookup...u_macro/rd_out[32] -> u_inj.u_lookup.pend_word[0][46]
    link and local inputs                   105.1 ps  noc_in_valid -> u_inj.u_fifo.count[3]
    link and local outputs                  101.9 ps  u_xbar.g_out[2].flit_q[105] -> link_yp_out_flit[105]
    register port                           677.3 ps  u_regs.u_port.hold_wdata[29] -> u_regs.u_core.access_wdata[29]
    all clk_core paths                       16.3 ps  u_in_zn.in_flit_q[97] -> scan_out[3]

and after the clock tree and hold repair (``paths_cts.rpt``)::

    request to registered grant              82.5 ps  u_in_yp.req_vc -> u_alloc.diagonal[0]
    grant to crossbar output register        79.3 ps  u_in_yp...u_head.head[1] -> u_xbar.g_out[4].flit_q[67]
    to SRAM inputs                           92.3 ps  u_in_yn.fill_mask[1] -> u_in_yn.u_queue.u_ram.u_macro/wd_in[96]
    SRAM read data onward                   228.3 ps  u_inj.u_lookup...u_macro/rd_out[38] -> u_inj.u_lookup.pend_word[0][46]
    link and local inputs                    33.4 ps  noc_out_ready -> u_ej.count[3]
    link and local outputs                   85.6 ps  u_xbar.g_out[2].flit_q[62] -> link_yp_out_flit[62]
    register port                           711.5 ps  u_regs.u_port.hold_wdata[14] -> u_regs.u_core.access_wdata[14]
    all clk_core paths                       33.4 ps  noc_out_ready -> u_ej.count[3]

The worst placed path (+16.3 ps) ends at a scan output, which the functional mode times like a link output. After the tree the worst path is the local port's ready into the ejection buffer's count, where the 420 ps input budget leaves 545 ps inside the block. The ready passes the input buffer and a hold buffer, is decoded into a load of 16 pins, and runs through the count's three full adders (431 ps from the pin to the count's D input). The register port's paths cross from ``clk_reg`` under the 1,000 ps bound and are far from it.

Every class meets the grade's placement target (worst slack no worse than -50 ps, 5% of the period) with 16 ps to spare before the tree and 33 ps after it. The plan's slack table, which predicted -48.5 ps for the crossbar class, came from the first placement on pre-freeze RTL with ideal clocks. Synthesis at 1.0 ns sized the paths that the 1.176 ns netlist had left slow, for 895 more cells (1.7%), and the placed paths came out shorter than that table assumed. So no RTL change is made for timing. The grade's RTL differs from release 1.1 only in the restart hold (2,048 cycles, review finding G2), which adds one counter bit.

The baseline has no IR figure of its own, since it stops before routing. The grade's first routed layout, whose RTL differs only in that counter bit, is the IR figure's run (record: 1 GHz grade closure).

Not checked here: routing, sign-off's timing of the routed layout, the restart hold's length, and the bench at 1.0 ns.
