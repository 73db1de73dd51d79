Release 1.5: reservations in a loaded ring
==========================================

A loaded ring of eight routers stopped delivering for thousands of cycles under release 1.4's reservations (design review, Findings after release 1.4, C1). This record gives the cause, the mend, the bench runs before and after it, and the layouts and sign-off of the two levels of the hand-off.

Cause
-----

In the case, eight routers form an X ring, and each injects 2-flit packets back to back to random nodes of the ring with intermediates in the ring. Under load the ring holds one free slot, which continuing packets pass backwards from router to router. Every router's ring output was reserved in turn by its injection and by its continuing packet. A release 1.4 reservation barred both channels of its output, so the channel-1 ring stood wherever channel 0 waited, and each run-out doubled its owner's hold, up to 4,096 cycles. The free slot then moved once per hold time, and the holds grew because the next return at a router only came after the slot had passed the others.

Mend
----

- A channel's hold level rises only when its output returns a slot (the ejection buffer a place) during the cooling after the channel's run-out. A slow neighbor returns one then. A ring held up by reservations returns it only after the freed slot has passed the other routers, so there the hold stays at 64 cycles.
- The level has one step (``HOLD_DOUBLINGS`` = 1), so a hold is 64 or 128 cycles, and the cooling is 64 cycles (``COOLING``). Returns up to 128 cycles apart are served after one run-out. Returns further apart are no longer served, since a hold that long would let a held ring stand as long.
- A reservation bars other inputs from its own output channel throughout, and from the output's other channel only in cycles in which its owner has the slots that it needs. The owner's slot class is kept with the wait target.

The interface document gives the bound on a wait, now 320 + (7K + 8)(NG + 64) cycles for G up to 128, and the bound on how long a reservation holds a continuing packet back (Bubble rule). The link restart's RTL patch applies to the mended allocator unchanged.

Ring runs
---------

``abacus_ring_load_tb`` runs the case for 60,000 cycles and fails when no flit is delivered anywhere in the ring for 1,000 cycles. Thirty-two seeds on each RTL:

.. list-table::
   :header-rows: 1

   * - 32 seeds of 60,000 cycles
     - 850 MHz, before
     - 850 MHz, after
     - 1 GHz copy, before
     - 1 GHz copy, after
   * - runs with more than 1,000 cycles without a delivery
     - 10
     - 0
     - 11
     - 0
   * - longest stretch without a delivery (cycles)
     - 17,626
     - 372
     - 11,290 (seed 1)
     - 358
   * - fewest flits in a window of 1,000 cycles
     - 0
     - 594
     - 0
     - 234
   * - packets delivered in all
     - 788,552
     - 1,545,729
     - not summed
     - 1,555,097

The bench keeps seeds 1, 5, 28 and 30, which fail on both levels before the mend (8,756, 17,626, 1,304 and 4,094 cycles at 850 MHz), and one run of 2 to 9 flits. After the mend their longest stretches at 850 MHz are 265, 368, 214 and 358 cycles.

Each half of the mend was also run alone at 850 MHz on 16 seeds, with an earlier form of the bench. With only the per-channel bar, 2 of 16 failed (6,122 and 9,938 cycles). With only the level rule, none failed, but the longest stretch was 613 cycles and the mean delivery about 1,050 flits per 1,000 cycles, against about 1,550 with both.

Single-router runs
------------------

- ``reserve_other_channel`` (new): a reservation of xn channel 1 waits for its second slot while continuing packets stream on xn channel 0. Before the mend no channel-0 packet left for 147 cycles; after it the longest gap is 2 cycles.
- ``starve_slow_return`` now also runs returns 128 cycles apart, served in 556 cycles. Returns 129 cycles apart were run by hand and wait for ever, as the interface states. Returns 100 cycles apart wait 404 cycles instead of 304.
- Every other design and starvation run passes with the same figures as release 1.4, at 1.176 ns on rtl/ and at 1.0 ns on the copy.

Models and unit bench
---------------------

The message model now lets continuing packets reserve and bars the other channel only while the owner has its slots. With the time limit it passes, 1,618,780 states in 184 s, and without it it deadlocks in 6 steps, each node's source holding back the continuing channel-1 packet at its ring input. The allocator's unit bench follows the new rules, 28 tests, and caught every planted fault of the new rules but one that one doubling cannot show (the cooling owner kept after a return).

Mutants
-------

The first release run (from ``9c2ac5e``) caught 26 of 30 mutants and 15 of 20 in control logic at 850 MHz. Three survivors lay in the new logic. Two got runs, which catch them when run against that run's mutated netlist: ``reserve_other_channel`` gained a case whose owner's input offers both slot classes (catches the slot class of zn channel 0 taken every cycle), and ``inject_slow_return`` sends an injected packet into each link output behind continuing packets while the output returns a slot every 100 cycles (catches a level rise lost at a grant taken as always present, and one rotation survivor). The third inverts ``owner_vc == v`` for zn's requests for xn channel 0, which only a packet arriving on zn that still has to move in x could reach, and dimension order never sends one.

Layouts and sign-off
--------------------

The first release run, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` from a clean clone of ``9c2ac5e``, signed off the 850 MHz level, but the 1 GHz base failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 898 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
    SIGNOFF FAIL abacus_rtr_1g_spares (not signed off): 28 passed; failed: electrical

The pin's buffer from placement was taken out by the setup repair of the clock tree stage, which removed 1,094 buffers. The 850 MHz level kept a buffer on the pin by chance. The clock tree stage now sets the single buffer on each reset pin dont_touch after the input buffers are placed, and stops if a reset pin drives anything else. The reset paths carry only the reset bound, so this costs no timing.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` from a clean clone of ``b6097e2``, with the kept reset buffers, built both levels from synthesis and signed them off side by side in 60 minutes::

    SIGNOFF PASS abacus_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS abacus_rtr_1g_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check and view passed but the spare array's check of the 1 GHz base, which reported chain 12 cut after 231 flops. Timing repair had put two inverters on that scan connection, the first a ``CKINVDCx16``, and the check's walk followed only ``BUF``, ``INV`` and ``HB`` cells. The scan shift check, which simulates the chains, passed. With the walk corrected (``ca68430``) the check passes on the run's layout, and its planted cases still pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz, release 1.4
     - 850 MHz, release 1.5
     - 1 GHz base, release 1.4
     - 1 GHz base, release 1.5
   * - setup at SS, TT, FF (ps)
     - +89.0, +324.6, +418.5
     - +148.7, +348.1, +436.1
     - +50.7, +208.1, +274.9
     - +40.0, +198.3, +265.6
   * - hold at SS, TT, FF (ps)
     - +30.0, +21.3, +11.2
     - +35.8, +23.8, +11.8
     - +33.3, +20.6, +11.7
     - +30.9, +20.3, +12.7
   * - clock skew, sign-off (ps)
     - 31.7
     - 41.5
     - 47.5
     - 45.9
   * - IR drop, VDD and VSS
     - 1.46%, 2.67%
     - 1.57%, 2.60%
     - 1.80%, 2.02%
     - 1.83%, 2.12%
   * - power at TT (mW)
     - 69.4
     - 69.2
     - 77.6
     - 77.9
   * - synthesized cells
     - 54,864
     - 54,040
     - 56,173
     - 56,209
   * - cells after layout
     - 81,642
     - 80,331
     - 85,237
     - 85,195
   * - utilization, stitched
     - 47.6%
     - 47.6%
     - 48.9%
     - 48.9%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 787, 284, all covered
     - 811, 289, all covered
     - 910, 344, all covered
     - 934, 349, all covered

The 850 MHz level lost 824 synthesized cells, because the hold count and levels are narrower, and its setup slack at SS rose by 59.7 ps. The 1 GHz base's setup slack at SS fell by 10.7 ps, to +40.0 ps. Surviving mutants are listed in the README with their reading. Not run: ``make signoff-release``, whose control-mutant bar the design runs alone miss at 65% on both levels, as in release 1.4.
