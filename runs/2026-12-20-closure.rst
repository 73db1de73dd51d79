Closure on the updated limits
=============================

The recorded run of ``7837686`` passed sign-off with two things left that a
block owner would not hand over with: about 900 router markers at the notch
pins, which the ECO stage passed over, and a flow that read hold at FF 6.6 ps
better than sign-off. Both were traced to their cause and fixed in the flow.
The RTL is unchanged. The sixth release run (record: release runs), of commit
``de2c7bb``, covers both.

Updated limits
--------------

The locked limits changed in three places, and signoff/abacus_rtr.limits.toml
is a copy of them (``signoff lock`` passes, commit ``07d4308``):

- ``cells = 66667``, so that synthesized cells may reach about 100,000. The
  design has 51,555.
- A goal ``die_area_um2`` of at most 62,658 um2, the frozen outline's
  bounding box. Sign-off measures the die over its bounding box, 62,658 um2.
- The latency goal's comment names every input and output port pair.

Router markers at the notch pins
--------------------------------

Detailed routing ended every run with 455 violations (910 lines in the
report: 390 end-of-line spacing and 520 shorts), all between a pin of
``noc_in_*`` or ``noc_out_*`` and an obstruction, with a zero-width box on
the notch's edge::

    violation type: Short
        srcs: net:noc_in_data[0] obstruction:
        bbox = (177.0000, 89.6720) - (177.0000, 89.7760) on Layer M4
    [WARNING] 455 violations lie between ports or fixed metal and a notch of the die,
    which counts as an obstruction (first: noc_in_data[0]). No wire mends them.

The pins are 0.4 um deep and end on the notch's edge, where the neighbor
abuts. Two things stood against them there: the floorplan's routing keep-out,
which began on the notch's edge on every layer, and the die's own notch,
which the router also takes for an obstruction. The trials below were made on
the routed database of the recorded run and on its global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Markers at the notch pins
   * - as recorded (keep-out from the notch's edge, L-shaped die)
     - 455 (check of the region around the notch: 534 lines)
   * - keep-out 0.02 um inside the notch, design-rule check of the region
     - 780 lines (metal and end-of-line spacing)
   * - keep-out 0.05 um inside, the same check
     - 390 lines (end-of-line spacing)
   * - keep-out 0.1 um inside, the same check
     - 0
   * - keep-out 0.1 um inside, detailed routing
     - 455, against the die's notch
   * - the same, with the router's edge spacing off or counted
     - 455
   * - pins moved 0.1 um back from the notch's edge
     - 6 shorts and spacing faults against the VSS straps on M6, and the pins no longer reach the edge
   * - die as the bounding box, keep-out 0.1 um inside the notch on every layer
     - 0, but one net ran into the strip on M3 and M2 (fifth release run)
   * - die as the bounding box, keep-out 0.1 um inside only on the pins' layers of each edge
     - 0, no wire in the notch

The router takes an obstruction for wide metal, which needs 72 nm from any
wire on M4 to M7, so the keep-out must start at least that far from the pins.
That alone was not enough, because the router treats a notch of the die as an
obstruction too. The die is now the L's bounding box (354 um by 177 um, the
LEF's ``SIZE`` and the area that sign-off has always measured), and the L is
held by the core and its rows, the placement blockage over the notch, and
routing keep-outs on every layer (``flow/floorplan.tcl``, commit
``c74f207``).

The first form of the fix started the keep-out 0.1 um inside the notch on
every layer. The fifth release run routed clean, but the project's
utilization check on the final DEF failed, because the router had run net
``_001748_`` on M3 up that strip and joined it on M2 inside it::

    FAIL net _001748_ is routed in the notch on M2
        NEW M3 ( 177057 86172 ) ( * 90765 )
        NEW M2 ( 174501 90765 ) ( 177057 * )

The keep-out now starts 0.1 um inside the notch only where a layer has pins:
M4 and M6 along the west inner edge (``noc_in_*``) and M3 and M5 along the
south inner edge (``noc_out_*``). Each such strip runs across its layer's
direction, and every other layer and edge is kept out from the notch's edge
itself (commit ``de2c7bb``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Recorded run of ``7837686``
     - After the fix
   * - detailed routing, violations at the end
     - 455 (910 in the report)
     - 0
   * - post-route repair and routing
     - 455 (910)
     - 0
   * - ECO stage
     - 0 counted, 455 passed over
     - 0, nothing to mend
   * - sign-off routing check
     - 0 violations, 0 shorts
     - 0 violations, 0 shorts, 0 opens (sixth release run)

The ECO stage now reads every marker of the routed database and routes the
nets of each again, with no exception for the notch. The floorplan check
requires a routing keep-out on every layer that covers the notch from at most
0.1 um inside it and keeps 0.1 um from every pin of its layer, and catches a
planted keep-out that reaches the pins (``notch_blockage_on_pins``). On the
final DEF of the sixth release run it found no cell, pin, special shape or
wire in the notch.

The abstract still gives the L. ``scripts/abstract_outline.py`` now takes the
L from the flow settings and fails unless the DEF's die is that L or its
bounding box. On the views of the sixth release run it reported an outline of
6 corners in 2 rectangles, with the M4 obstructions at (0, 0) to (354, 88.5) and
(0, 88.5) to (177, 177), and all 260 ``noc_*`` pins of the abstract end on the
notch's edge (x = 177 um for ``noc_in_*``, y = 88.5 um for ``noc_out_*``). The
view check holds every pin to the outline's edge and passed.

Setup at SS moved with the floorplan more than with anything else: after
routing the flow read +179.0 ps on the L-shaped die with the keep-out 0.1 um
inside, +95.8 ps for the fifth release run's keep-out, and +158.4 ps for the
final one, with global placement's wire length within 0.04% each time. The
fifth run's worst path ran from a read pointer of the yp queue through the
head logic to ``u_in_yp.last``, with 1,014 ps of logic and wire. No placement
setting was changed.

Hold at FF and the flow's own timing
------------------------------------

Sign-off read +5.9 ps of hold at FF where the flow's final report read
+12.5 ps. The worst FF hold paths in both are of one class, registers into a
queue SRAM's write data, with the SRAM's 50 ps hold from its typical view::

    Startpoint: u_in_yn.in_flit_q[119]$_DFF_P_
    Endpoint: u_in_yn.u_queue.u_ram.u_macro (wd_in[247])
    0.0059   slack (MET)

The flow's timing was run on the recorded run's final database three ways.
Reading sign-off's FF SPEF gave +6.05 ps, against sign-off's +5.9, and the
remainder is the libraries (sign-off reads its own copies of the sequential
FF views). The corner set, derates, uncertainty and clock arrivals therefore
agree, and the parasitics do not: the router's own extraction puts a few
percent more or less capacitance on each net than the extractor that sign-off
runs. On this path it gave the launching flop 7.0 fF of load against 6.3 fF,
and the capturing clock branch arrived 3.4 ps earlier at the SRAM's pin. Cut
resistances and the router's older extraction versions were tried and gave
+12.5 and +11.2 ps.

The stages after detailed routing (post-route repair, the ECO and the final
report) now write the DEF, extract it with ``flow/extract.tcl`` (the
extractor that sign-off runs, with the platform's cut resistances), and read
that SPEF at both corners (commit ``4c2e7b8``). On the recorded run's final
DEF the file equals sign-off's FF SPEF apart from its date line. The 8 ps
uncertainty and the OCV are unchanged. Since post-route repair now reads
sign-off's figures, its 15 ps hold margin nearly holds in sign-off too: in the
sixth run the worst FF hold path is a scan shift path between two flops of a
zp queue head buffer, at +13.9 ps in both the flow and sign-off, and the SRAM
write-data paths no longer lead.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow, hold FF
     - Sign-off, hold FF
     - Flow, setup SS
     - Sign-off, setup SS
   * - recorded run of ``7837686``, router's extraction
     - +12.5 ps
     - +5.9 ps
     - +168.4 ps
     - +182.9 ps
   * - the same database, sign-off's SPEF read by the flow
     - +6.05 ps
     - +5.9 ps
     - +182.3 ps
     - +182.9 ps
   * - fifth release run, ``6031539``
     - +9.3 ps
     - +9.3 ps
     - +95.8 ps
     - +98.8 ps
   * - sixth release run, ``de2c7bb``
     - +13.9 ps
     - +13.9 ps
     - +158.4 ps
     - +157.3 ps

Unchecked
---------

The hand-off views take the same SPEF, so their timing models rest on the
sign-off extractor's wires. The router's abstract writer and the GDS merge
were not changed. The placement loss on the new die was measured, not
recovered.
