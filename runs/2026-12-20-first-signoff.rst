First sign-off
==============

The placed design of the first placement run was taken through the clock tree, global and detailed routing, a repair on extracted wires, fill and the GDS merge (``make gds``), and the whole sign-off was run once on the result (``signoff run signoff/abacus_rtr.toml -j 8``, as ``make signoff-full`` runs it). The netlist and outline are those of the first placement, so the utilization is still over the 46% target.

Flow
----

The stages after placement run at two corners, SS for setup and FF for hold, with the SRAMs' typical views in both. Each stage reads the functional SDC after its parasitics are set, so that the port budgets count from the mean clock arrival that sign-off sees. The SRAM clock pins are taken off the clock net while the tree is built, and each is then joined to the net that feeds the ungated leaf buffer nearest to it. Every input port gets a buffer. Clock nets above the leaves are routed on M6 and M7, and signals on M2 to M7.

The whole back end, from the placed database to the GDS, took 3 minutes 55 seconds on cores 0 to 7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Notes
   * - clock tree (``make cts``)
     - 54
     - +112.0
     - +3.9
     - 65,353
     - placement estimates; 983 input buffers, 7,827 hold buffers on 4,114 endpoints
   * - global route (``make global-route``)
     - 41
     - +94.3
     - +5.0
     - 68,013
     - no overflow, 905,925 um of wire
   * - detailed route (``make route``)
     - 91
     - see below
     - see below
     - 71,633
     - first route, repair on extracted wires, second route
   * - final and GDS (``make final gds``)
     - 27
     -
     -
     - 71,633
     - fill, final DEF, database, netlist and GDS

The tree of ``clk_core`` has 18,418 sinks and 1,269 buffers, with a latency of 353 to 378 ps and 25 ps of skew by the tree builder's estimate (80.4 ps between registers by the timer, derates included). The tree of ``clk_reg`` has 90 sinks and 12 buffers, 175 to 179 ps of latency and 3.8 ps of skew.

Most hold buffers sit on input ports, not on the SRAM inputs. Before repair, 3,386 endpoints missed hold at FF: about 970 registers behind ``noc_in_data`` (each bit loads the eight injection FIFO entries), about 900 behind the link inputs, 1,437 scan hops from a flop's output to the next flop's scan input, and 121 SRAM inputs. The ports have a minimum input delay of 0 against the mean clock arrival, so every port register clocked after the mean needs delay.

Sign-off
--------

Verdict::

    SIGNOFF FAIL abacus_rtr (not signed off): 26 passed; failed: routing, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass, 42 of 42
     - setup +136.8 ps at SS, hold +5.1 ps at FF and +4.8 ps at SS
   * - clocks
     - pass, 16 of 16
     - skew 70.4 ps, latency 362 ps, port skew 33.2 ps, clock slew 27.9 ps
   * - sdc, constrained, exceptions, goals
     - pass
     - header latency 7 cycles, lowest output busy share 99.93%
   * - electrical, parasitics, corners
     - pass
     -
   * - lvs, drc, grid, macros, placement
     - pass
     -
   * - bench, gatesim, coverage, mutants, design, structure, crossings, rtl, equiv, size
     - pass
     - 48,887 synthesized cells of 100,000 planned
   * - power
     - pass
     - 68.6 mW, of which 43.3 mW in the SRAMs (estimate, typical-only SRAM views)
   * - placement
     - pass
     - 71,626 placed cells, 12,076 um2 of cells, 45.4% over sign-off's rectangular core
   * - ir
     - error, 0 of 2
     - no drop computed
   * - routing
     - fail, 5 of 7
     - 4 markers on M4 at one SRAM pin
   * - record
     - error
     - ``runs/signoff.csv`` has no row yet

Report lines::

    ERROR ir           0 of 2 items passed, 1554 s
            error drop/VDD: power.sources: ['M9', 12.5, 12.5] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 37.5, 37.5] lies on no wire of VSS
    FAIL  routing      5 of 7 items passed, 2576 s
            fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: _022360_ and net5648 at 245.856 34.560 um, ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: _022360_ and net5648 at 245.856 34.572 um
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for abacus_rtr: run once with --record, and commit it

Diagnosis
---------

The ir check never ran. The M9 straps are centred 0.8 um west of the bump positions (VDD at x = 11.7 um plus multiples of 50 um, VSS 25 um further east), because pdngen takes the stripe offset to the strap's centre and the floorplan subtracts half the strap width. Every source point in ``signoff/abacus_rtr.toml`` then lies on the east edge of its strap, and sign-off finds no wire there. The fix is in the floorplan's M9 (and M8) offsets, or in the source points. No drop figure exists yet.

The routing markers sit on the pin column of the ``+Y`` queue SRAM (``u_in_yp``), whose input pins stand on every M4 track of its west edge. In the first attempts the driver of ``wd_in[158]`` was placed south of the SRAM and reached the pin only around the corner and along the column, and the router left a short there. The flow now moves each SRAM input driver that stands beside the macro out in front of the pin edge (601 cells), and removes and routes again the nets of any short the router leaves. The short is gone, but two nets still end too close to each other at (245.86, 34.57) um. Spreading the drivers along the pin edge, or a wider halo on the pin side, is the next step.

The router also reports 910 markers at the notch's pins (``noc_in_*`` and ``noc_out_*``), between each pin and the notch's routing obstruction, which touches the pin. Sign-off's routing check does not count them, but they stop the router's iterations early, which is why the flow routes shorted nets again. Pulling the notch obstruction back from the pin edge in the floorplan would remove them.

Setup has over 100 ps to spare everywhere, and hold passes with about 5 ps. The estimates before routing read hold about 30 ps better than extraction, so the flow repairs once more on extracted wires, with a hold margin of 15 ps.

Not run or not checked
----------------------

The record check has no reference row, so sign-off has not yet been run with ``--record``. Sign-off counts utilization over the whole rectangular core (49,087 um2). Over the L-shaped core (36,345 um2) the cells and macros take about 61%, against 56.7% after placement, because the clock tree, the input buffers and the hold buffers added about 16,000 cells. The IR drop is not known, since that check never ran.

The project's own checks were run on the final DEF and GDS. The reserved M7 tracks are clear (``make check-m7`` passes). The clock layers are not: ``make check-clock-layers`` finds 196 wires of 59 clock nets above the leaves outside M6 and M7 (about 210 um in all on M2 to M5). Those nets are the outputs of the clock gates, whose pin access runs longer than the check's 0.5 um. The SLVT share, the padding and the scan chains were not checked on the routed layout.
