RTL freeze and frozen outline
=============================

The RTL is frozen as it stands in commit ``2fbe7d3`` (rtl/, design.json). From
the freeze on, an RTL change needs a reason from a report, a review finding or
a failing test, and the change names it.

No report called for a last RTL change. The first whole sign-off on the routed
design (record: first sign-off) met setup at every corner with 136.8 ps to
spare at SS and hold with 4.8 ps, every failed check there lay in the layout
or the sign-off configuration, and the function checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - line coverage
     - 100% (641 lines)
     - 90%
   * - branch coverage
     - 100% (251 branches)
     - 90%
   * - mutants, all modules
     - 29 of 30
     - 85%
   * - mutants, control logic
     - 20 of 20
     - 70%
   * - busiest output under full-rate permutation traffic
     - 99.93%
     - 95%
   * - header latency, worst port pair
     - 7 cycles
     - 10 cycles

The surviving mutant (rtl/head_buffer.sv, line 127) sits on a read path that
only ever holds a head flit when it is not popped, and no port-level test can
see it. It is listed with the other misses in the README.

Outline
-------

The areas were measured with ``make check-floorplan`` on the stitched and
placed designs of the frozen RTL, laid out on the frozen outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis
     - 48,994
   * - standard cells and taps after the scan swap and chain stitching
     - 10,577 um2
   * - macros (six fakeram7_64x256 and one fakeram_256x64)
     - 10,039 um2
   * - L-shaped core for 46% utilization
     - 44,817 um2
   * - frozen die
     - 354 um by 177 um less the 177 um by 88.5 um notch
   * - frozen die area
     - 46,994 um2
   * - frozen L-shaped core
     - 44,718 um2
   * - utilization of the stitched design on it
     - 46.1%
   * - utilization after placement repair
     - 46.2%

The derivation is in the floorplan document (Areas). The outline is stated in
the specification (Floorplan) as a goal beside the locked limits. Pins keep
their order and their share of each edge, and the macros keep their places
scaled by 354/320 and set on the site and row grid.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``b55d7c3``
     - The switch allocator reserves an output and channel for a request that
       has waited 32 cycles (307 flops, 51,555 synthesized cells, 46.8% of
       the frozen core after scan insertion)
     - Finding S2 of the second review, and bench run ``starve``, which fails
       without it (record: second review)
