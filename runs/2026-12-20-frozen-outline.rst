Frozen outline, back-end fixes and second whole sign-off
========================================================

This run laid the frozen RTL out on the frozen outline (354 um by 177 um) with
the back end of commit ``f05887a``, and ran the whole sign-off on it
(``make signoff-full BUILD=build/outline``, 88 minutes at 8 jobs). It closed
three of the first sign-off's open items and found two new faults.

Causes and fixes
----------------

The flow timed routed designs on estimates. The router passes extracted
parasitics to the timer only through a SPEF, and the final report of the
first sign-off layout read 246.7 ps of setup slack where a session with the
SPEF read 134.3 ps. Every extraction now writes a SPEF and reads it back for
both corners, and a scripted ECO stage times the routed database afresh and
repairs what is left. In this run it found nothing to mend.

The SRAM clock pins hung one buffer stage ahead of the registers. Measured
over every register and SRAM clock pin by the new skew check, the first
sign-off layout spread 167.3 ps at SS against the 80 ps target, though the
sign-off command's own skew figure, between registers, was 70.4 ps. Each SRAM
now has its own clock buffer, whose feed and size the clock tree stage picks
by trial for an arrival at the median register.

The router kept the clock nets above the leaves to M6 and M7 only in the
global route. The router's own net setting now holds them there in detailed
routing too (tools/README.rst).

The four router markers at the +Y queue SRAM's pin edge did not come back on
the larger outline, and the markers of the notch pins remain, as before, only
in the router's own report.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (320 x 160 um)
     - This run (354 x 177 um)
   * - cells after routing, fill and taps aside
     - 71,626
     - 72,306
   * - utilization over the L-shaped core, final
     - about 61%
     - 49.7%
   * - setup, func, SS / TT / FF (ps)
     - +136.8 / +347.2 / +436.2
     - +185.3 / +354.4 / +436.7
   * - hold, func, SS / TT / FF (ps)
     - +4.8 / +7.5 / +5.1
     - +20.2 / +17.6 / +8.7
   * - clk_core skew and insertion, sign-off (ps)
     - 70.4, 362
     - 48.2, 326
   * - clk_core skew over registers and SRAMs, SS / TT / FF (ps)
     - 167.3 / 118.0 / 93.9
     - 46.2 / 34.1 / 33.6
   * - router markers (sign-off)
     - 4
     - 0
   * - clock wiring off M6 and M7 above the leaves
     - 196 wires
     - none
   * - power, workload at TT (mW)
     - 68.6
     - 68.0

Sign-off lines
--------------

::

    FAIL  routing      6 of 7 items passed, 2821 s
            fail pending/*: nothing fails under the pending row abacus_rtr:routing: remove the row
            error drop/VDD: power.sources: ['M9', 12.5, 12.5] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 37.5, 37.5] lies on no wire of VSS
    SIGNOFF FAIL abacus_rtr (not signed off): 26 passed; failed: routing; open: ir, record

The routing check failed only on its pending row, which was stale. The IR
analysis still computed no drop, because the grid starts every layer with
VSS: the strap under each VDD bump point was a VSS strap. The first sign-off's
failure had this cause too, besides the half-width offset that its pending
row gave. The M8 and M9 straps now start with VDD (commit ``c2bd198``), and the
pending list is empty.
