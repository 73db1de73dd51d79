First placement
===============

The first full-size RTL (commit ``2fbe7d3``, ``INJ_FIFO_DEPTH`` 8) was synthesized at SS with the LVT, RVT and SLVT libraries, placed on the first outline (320 um by 160 um less its northeast quadrant), swapped to scan flops, placed globally, stitched into 16 chains and legalized. The run is the one in CI (``make test`` from a clean checkout).

.. image:: placed.png
   :width: 640

The picture shows placement density over the L-shaped core, the seven SRAMs and the empty notch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 49,001, of which 18,508 registers
   * - placed standard cells
     - 55,382, and 5,224 taps
   * - SLVT cells
     - 554 (1.0%)
   * - padded AOI, OAI and adder cells
     - 409, padding kept
   * - scan chains
     - 16; chains 0 to 14 hold 1,217 to 1,228 ``clk_core`` flops, chain 15 holds 88 ``clk_reg`` flops
   * - cell and tap area
     - 10,577 um2
   * - macro area
     - 10,039 um2
   * - utilization over the L-shaped core
     - 56.7%
   * - worst setup slack at SS, ideal clocks
     - +127.5 ps
   * - total negative slack
     - 0

Worst path of each class, from ``make paths``::

    request to registered grant             192.1 ps  u_in_yn.req_len[0] -> u_alloc.in_busy[2]
    grant to crossbar output register       127.5 ps  u_in_xn...u_head.head[1] -> u_xbar.g_out[2].flit_q[77]
    to SRAM inputs                          211.3 ps  u_in_xp.u_queue.queued[0][2] -> u_in_xp...u_macro/addr_in[3]
    SRAM read data onward                   356.4 ps  u_inj...u_macro/rd_out[33] -> u_inj.u_lookup.pend_word[0][46]
    link and local inputs                   211.0 ps  noc_in_valid -> u_inj.u_fifo.noc_in_ready
    link and local outputs                  215.1 ps  u_xbar.g_out[2].flit_q[10] -> link_yp_out_flit[10]

Timing is within the trial target (worst slack no worse than -59 ps) with more than 100 ps to spare on every class, so no RTL change was made for timing. The margin is before the clock tree, wires from global routing and hold repair.

The outline is too small. At 56.7% the block is 10.7 points over the 46% starting utilization, because the six link input units came out near 6,300 cells each, mostly head buffers. At 46% the same cells need a core of about 43,700 um2, which an outline of about 350 um by 175 um gives. The outline stays at the first size until RTL freeze, when it is derived from the cell area after scan insertion.

Not checked in this run: the clock tree, hold, routing, IR drop, and the reserved M7 tracks on signal wires (the grid is checked). The allocator's registers landed near (108, 91) um rather than at 0.3 of the height, since placement is not fenced.
