Runs
====

Each row is one run of the flow. Setup slack is at SS with 5% OCV, 10% on the SRAMs and 35 ps uncertainty, from ideal clocks until the clock tree is built. Area counts standard cells and taps, and utilization is over the L-shaped core (36,345 um2). The records beside this file describe the runs that decided something.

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
