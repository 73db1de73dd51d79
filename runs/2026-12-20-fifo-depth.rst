Injection FIFO depth
====================

``INJ_FIFO_DEPTH`` was swept over the accepted range after the first synthesis. The bench's ``workload`` run gives the busiest output's share of busy cycles, and its ``eject`` run a self-addressed stream of 2-flit packets at full rate.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Workload, busiest output
     - Self-addressed 2-flit stream
     - Equivalence of the placed netlist
   * - 4
     - 48,449
     - 83.7%
     - 66.7%
     - not run
   * - 5
     - not run
     - 95.1%
     - 85.8%
     - not run
   * - 6
     - 48,748
     - 100%
     - 100%
     - not finished after 17 minutes
   * - 8
     - 49,001
     - 100%
     - 100%
     - equivalent in 20 s

Depths 4 and 5 miss the 95% requirement. Depth 6 is the smallest that meets it and was set first (commit ``923af3d``), but the equivalence proof in CI then ran past 17 of its 30 minutes and was stopped. A 6-entry FIFO leaves two pointer values unreachable, and the proof has to find that invariant, while at 8 every pointer value is reachable. Depth 6 would save 253 cells (0.5%), so the FIFO returned to the required 8 flits (commit ``2fbe7d3``), which also keeps two flits of margin over the throughput limit.
