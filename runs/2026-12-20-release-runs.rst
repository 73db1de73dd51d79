Release runs
============

Each release run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of the repository with an empty build folder: synthesis, every layout stage
to the GDS, the whole sign-off run, the project's own checks and the hand-off
views. runs/signoff.csv holds the figures of the sixth run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Verdict
     - Failed
   * - first release run
     - ``c2bd198``
     - 88 minutes, with own checks and views
     - SIGNOFF FAIL, 27 passed
     - ir (VSS 7.64%, VDD 2.14%)
   * - second release run (recorded)
     - ``c57879c``
     - 96 minutes, with own checks and views
     - SIGNOFF FAIL, 27 passed
     - drc (42 markers of V7.M7.EN.1)
   * - third release run
     - ``615d82b``
     - 81 minutes, with own checks and views
     - SIGNOFF PASS, 28 passed
     - none
   * - fourth release run (recorded)
     - ``7837686``
     - 88 minutes, with own checks and views
     - SIGNOFF PASS, 28 passed
     - none
   * - fifth release run
     - ``6031539``
     - 80 minutes, with own checks and views
     - SIGNOFF PASS, 28 passed
     - own check ``check-utilization`` (a wire in the notch)
   * - sixth release run (recorded, release 1.0)
     - ``de2c7bb``
     - 87 minutes, with own checks and views
     - SIGNOFF PASS, 28 passed
     - none
   * - release bars on the sixth run's build
     - ``8274ffd``
     - 68 minutes, sign-off command only
     - SIGNOFF PASS, 29 passed (``--release``)
     - none

The first four runs passed every own check (scan shift on the final netlist,
four-state reset, SLVT, reserved M7 tracks, clock layers, skew per corner,
padding and utilization) and wrote and checked the ten hand-off views of the
time. The fifth failed one own check, and the sixth passed them all and wrote
and checked the 16 views of release 1.0.

Static IR drop
--------------

The first run read 2.14% on VDD and 7.64% on VSS against the 3% target::

    FAIL  ir           1 of 2 items passed, 2136 s
            fail drop/VSS: 7.6449 % (at most 3), 53.5 mV at clkbuf_5_2__f_clk_core (49.68, 8.1)

VSS was high everywhere (19 to 54 mV over the core) and VDD low everywhere
(1 to 15 mV). The current report showed 10.9 mA in one M9 strap, running
12.5 um from the VSS bump at (37.5, 37.5) um to the nearest VSS M8 strap at
y = 50 um, because every VSS bump sat on an M8 strap of VDD. The kit's M8 and
M9 are 0.4 ohm a square and at most 2 um wide. Each bump now sits on the
crossing of the middle straps of two bundles of five of its own rail (commit
``c57879c``), and the second run read 1.56% on VDD and 2.15% on VSS.

DRC
---

The second run broke one rule that stock blocks do not break::

    FAIL  drc          3 of 4 items passed, 2997 s
            fail rule/V7.M7.EN.1: 42 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
            at (47.25, 2.72) in abacus_rtr, (44.69, 2.72) in abacus_rtr, (42.13, 2.72) in abacus_rtr and 39 more

The lowest M8 strap of the new bundles (y = 3.5 um) lay below the lowest M6
straps, so the grid generator ended the VDD M7 straps on that M8 strap, and
the last V7 of each strap had no end enclosure on the minimum-width M7. The
top bundle did the same at y = 172.3 um, outside the sampled windows. The
bundles now keep 3 um between straps, from 6.5 um to 168.5 um, inside the
reach of the M6 straps, and every M7 strap ends on M6 again.

Partial run of the fix
----------------------

The fix was laid out in the working tree from commit ``615d82b`` and judged
by ``signoff run --only placement,lvs,electrical,slack,grid,power,ir,routing,drc``
(47 minutes), since a third whole run would not end within the session::

    PASS  lvs          7 of 7 items passed, 647 s
    PASS  slack        42 of 42 items passed, 1336 s
    PASS  ir           2 of 2 items passed, 2062 s
    PASS  routing      6 of 6 items passed, 2594 s
    PASS  drc          3 of 3 items passed, 2810 s

The drop was 1.72% on VDD and 2.56% on VSS. The deck ran on 130 of 648
windows, as in every run, so the M7 strap ends were also checked in the
database: every M7 strap now starts at 2.529 um or 2.913 um and ends at
170.2 um or 170.6 um (83.8 um or 84.2 um in the east arm), on an M6 strap.
The function, equivalence, crossing, exception and clock checks were not
rerun, and runs/signoff.csv keeps the figures of the second release run.


Third and fourth runs
---------------------

The third run, of commit ``615d82b`` with the M8 bundles inside the M6 straps,
was the first whole run to pass::

    PASS  drc          3 of 3 items passed, 2797 s
    PASS  ir           2 of 2 items passed, 2830 s
    SIGNOFF PASS abacus_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were not recorded, because the allocator's reservations (record:
second review) changed the RTL while it ran. The fourth run is of the RTL with
reservations and the bench that tests them, and its figures are in
runs/signoff.csv.

The fourth run passed every check, every own check and the views::

    PASS  mutants      2 of 2 items passed, 2518 s
            note: survivor 20 (all): rtl/switch_alloc.sv:71: '~barred[2 * o + v][i]' stuck at 1 in 'has_one[o][v] & ~barred[2 * o + v][i]', in the logic of u_alloc.open_one
    PASS  drc          3 of 3 items passed, 2897 s
    PASS  exceptions   3 of 3 items passed, 4595 s
    SIGNOFF PASS abacus_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (``c57879c``)
     - Fourth run (``7837686``)
   * - setup, func, SS / TT / FF
     - +125.8 / +313.8 / +412.7 ps
     - +182.9 / +362.7 / +455.2 ps
   * - hold, SS / TT / FF
     - +22.2 / +18.6 / +9.4 ps
     - +32.3 / +21.4 / +5.9 ps
   * - clk_core skew (sign-off), insertion at SS
     - 52.4 ps, 327 ps
     - 54.6 ps, 344 ps
   * - own skew, SS / TT / FF
     - 46.5 / 33.0 / 33.2 ps
     - 51.0 / 37.6 / 31.6 ps
   * - IR drop, VDD / VSS
     - 1.56% / 2.15%
     - 1.56% / 2.51%
   * - DRC markers
     - 42
     - 0
   * - placed cells, cell area
     - 72,510, 12,030 um2
     - 75,302, 12,402 um2
   * - utilization over the L, final
     - 49.7%
     - 50.6%
   * - power at TT on the workload
     - 68.0 mW
     - 68.7 mW

The survivor is input yn's one-slot path into zp on channel 0, which no packet
uses, because a packet from yn to zp always turns (record: second review).


Fifth and sixth runs
--------------------

The fifth and sixth runs carry the closure on the updated limits (record:
closure): the die as the L's bounding box with the notch held by keep-outs,
the extraction that sign-off runs in the flow after routing, and the hand-off
views for both modes. The fifth run, of commit ``6031539``, passed sign-off
and failed one own check, because a net ran into the notch through the strip
that the keep-out left open on every layer::

    SIGNOFF PASS abacus_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL net _001748_ is routed in the notch on M2
    == check-utilization FAIL 36 s

The sixth run, of commit ``de2c7bb``, keeps the strip open only on the pins'
layers, and is the run of release 1.0. It passed every check, every own check
and the 16 views, and its figures are in runs/signoff.csv::

    PASS  routing      6 of 6 items passed, 2483 s
    PASS  drc          3 of 3 items passed, 2572 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS abacus_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN CHECK PASS 16 chains, 18811 flops, 1449 cycles
    M7 CHECK PASS no M7 shape overlaps a reserved track
    CLOCK LAYER CHECK PASS clock wiring above the leaves is on M6, M7
    PADDING CHECK PASS only physical cells in the padding of 714 instances
    SKEW CHECK PASS clk_core at most 80 ps at SS, TT, FF
    own checks: 0 failed
    VIEWS CHECK PASS 16 views of abacus_rtr for 3 corners and 2 modes, 1988 ports in the abstract, the routed DEF and each timing model

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (``7837686``)
     - Sixth run (``de2c7bb``)
   * - setup, func, SS / TT / FF
     - +182.9 / +362.7 / +455.2 ps
     - +157.3 / +345.4 / +431.7 ps
   * - setup, shift, SS / TT / FF
     - +5,430.1 / +5,606.7 / +5,703.4 ps
     - +5,401.3 / +5,589.4 / +5,687.9 ps
   * - hold, func and shift, SS / TT / FF
     - +32.3 / +21.4 / +5.9 ps
     - +35.5 / +23.9 / +13.9 ps
   * - clk_core skew (sign-off), insertion at SS
     - 54.6 ps, 344 ps
     - 47.0 ps, 327 ps
   * - port-register offset from the mean arrival, clock slew
     - 35.3 ps, 30.5 ps
     - 26.7 ps, 30.6 ps
   * - own skew, SS / TT / FF
     - 51.0 / 37.6 / 31.6 ps
     - 42.1 / 29.1 / 28.6 ps
   * - IR drop, VDD / VSS
     - 1.56% / 2.51%
     - 1.73% / 2.55%
   * - router markers after routing, passed over by the ECO stage
     - 455, 455
     - 0, 0
   * - DRC markers, routing violations
     - 0, 0
     - 0, 0
   * - synthesized cells, placed cells, cell area
     - 51,555, 75,302, 12,402 um2
     - 51,555, 75,966, 12,451 um2
   * - utilization over the L, stitched and final
     - 46.8%, 50.6%
     - 46.8%, 50.7%
   * - die area (goal at most 62,658 um2)
     - 62,658 um2, no goal
     - 62,658 um2
   * - SLVT share
     - 0.4%
     - 0.3% (262 of 75,966)
   * - power at TT on the workload, of which SRAMs
     - 68.7 mW, 43.3 mW
     - 68.7 mW, 43.3 mW
   * - mutants, coverage
     - 29 of 30, 20 of 20; 100% of lines and branches
     - 29 of 30, 20 of 20; 100% of lines and branches
   * - bench: busiest output, header latency
     - 99.97%, 7 cycles
     - 99.97%, 7 cycles

The survivor is the same as in the fourth run (rtl/switch_alloc.sv, line 71).

Release bars on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-release`` ran ``signoff run signoff/abacus_rtr.toml --release``
on the sixth run's build, from a checkout of commit ``8274ffd``, which differs
from ``de2c7bb`` only by the run's runs/signoff.csv and picture. It took 68
minutes, and the record check compared 25 figures with runs/signoff.csv::

    PASS  exceptions   3 of 3 items passed, 4085 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abacus_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Exit criteria of the sixth run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one rebuild showed every requirement at every corner and mode, with the
throughput from the sustained workload (bench ``workload``, 99.97%); no block
shape on a reserved M7 track in the final GDS (``check-m7``, 1,383 tracks);
clock wiring above the leaves on M6 and M7 only (``check-clock-layers``, 245
nets); padding kept on all 714 padded cells (``check-padding``); and every
hand-off view written and checked:

.. list-table::
   :header-rows: 1

   * - View
     - Corners
     - Modes
   * - ``abacus_rtr.gds``, ``abacus_rtr.lef``, ``abacus_rtr.v``, ``abacus_rtr.def``, ``abacus_rtr.odb``
     - none
     - none
   * - ``abacus_rtr_slow.spef``, ``abacus_rtr_typical.spef``, ``abacus_rtr_fast.spef``
     - SS, TT, FF (one RC rule set)
     - both
   * - ``abacus_rtr_func.sdc``, ``abacus_rtr_shift.sdc``
     - all
     - func, shift
   * - ``abacus_rtr_{slow,typical,fast}_{func,shift}.lib``
     - SS, TT, FF
     - func, shift

Every figure in the README's table of targets was read from this run's report
or own-check output and compared with it: throughput, latency, the six setup
and six hold slacks, skew and insertion, SLVT, utilization, die area, IR
drop, the M7, clock-layer and padding checks, cells, routing, DRC and LVS,
mutants, coverage, scan and reset. None differs.
