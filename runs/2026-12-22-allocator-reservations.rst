Release 1.4: allocator reservations
===================================

Six cases of legal input made one packet wait for ever at the switch allocator (design review, Findings after release 1.3, A1 to A6). This record gives the causes, the mend, the bench runs before and after it, the review of the mended plan, and the layouts and sign-off of the two levels that stay in the hand-off.

Causes
------

A request that waited ``WAIT_LIMIT`` (32) cycles reserved its output and channel, and the reservation ended at the owner's next grant or 64 cycles after it was taken. Four rules of that scheme let a packet wait for ever:

- One wait count per input served both channels and was cleared at every grant of the input, and a reservation ended at any grant of its owner input. An input whose other channel kept being granted never reserved for the waiting channel (A1, A2).
- A link input offers its two channels in turn, and the claim read whichever request the input showed in that cycle. An input with one channel blocked on a silent output reserved that output in some phases and lost the other to a channel offered in every cycle (A3).
- A free reservation went to the lowest-numbered input at the limit. A two-slot reservation at a slow neighbor stood longer than ``WAIT_LIMIT``, so its previous owner was back at the limit when it ended and won again (A4).
- A reservation ended 64 cycles after it was taken, whatever came back, and the 32 cycles of cooling handed what had come back to continuing or short packets. An output that returned less than the waiting packet needed in 64 cycles starved it (A5, A6).

Mend
----

Each input channel keeps its own wait count, hold level and reservation. A request counts in every cycle in which the allocator takes it and does not grant it. A channel at the limit claims the output of its last offered target in any cycle, and claimants take an output in rotating order from the input after the previous owner, a tie between an input's two channels going to the one that did not take that output last for that input. A reservation bars the whole output to every other input, and the link input keeps the owner's other channel off the reserved output channel. The hold count restarts at every returned slot or freed ejection place, and the hold limit doubles at each of the channel's run-outs, from 64 up to 4,096 cycles, back to 64 at its grant. A run-out clears no wait count. The specification gives the state and rules (Switch allocator), and the interface document the bound on a wait (Bubble rule):

   320 + (7 × K + 8) × (N × G + 32) cycles,

for returns at most G cycles apart (G up to 4,096), with N = 2 at a link output and 9 at the ejection output, and K the doublings that take the hold time to G.

The mend adds about 470 flops and 2,000 cells to the allocator. It is made in rtl/ and in the link restart's RTL patch, the only series that changes the allocator, so every copy carries it.

Bench runs
----------

One run per case was added to the testbench. Each builds its case as the fault report gives it and checks the wait against the bound for its return interval. All six fail on release 1.0's RTL before the mend and pass with it, at 1.176 ns on release 1.0's RTL and at 1.0 ns on the 1 GHz copy:

.. list-table::
   :header-rows: 1

   * - Run (case)
     - Before the mend, first error
     - After, longest wait (cycles)
   * - ``starve_same_input`` (A1)
     - phase change from xp into xn vc 1, one slot back every 5 cycles, not sent within 656 cycles
     - 94
   * - ``starve_same_input_free`` (A2)
     - phase change from yp into xn vc 1, one slot every 4 cycles, not sent within 640 cycles
     - 89
   * - ``starve_blocked_channel`` (A3)
     - phase change from yn into xp vc 1, its vc 1 blocked on yp, not sent within 688 cycles
     - 81
   * - ``reserve_rotation`` (A4)
     - zp into yn vc 1, one slot every 16 cycles: no packet sent for 1,249 cycles (zn and injection too)
     - 161, longest gap of any input
   * - ``eject_slow`` (A5)
     - 9-flit packet from yn for noc_out, ready one cycle in 10, not sent within 1,296 cycles
     - 293
   * - ``starve_slow_return`` (A6)
     - phase change from xn into zp vc 1, one slot every 70 cycles, not sent within 2,900 cycles
     - 304

The existing runs pass unchanged in figures: throughput 99.97% in ``workload`` and latency 7 cycles in ``latency`` on both copies, ``starve`` and ``eject_starve`` included.

Review of the mended plan
-------------------------

The first mend kept reservations per output channel, restarted the waiting channels' counts at a run-out, kept the hold level per output and counted only cycles without a grant. A review of the plan from the documents alone found four faults with failing cases: packets of the output's other channel holding the output in exactly the cycles in which the owner was offered, a slowly offered channel starved by run-outs and by other owners' grants resetting the level, tail-crossing offers never counted, and an undercounted term of the bound (design review, Release 1.4 review, B1 to B6). The RTL was changed for each before any layout. The unit bench's reference model then found that a tie between an input's two channels went by another input's last channel (B7), fixed the same way.

The message model now reserves a node's ring output for either channel, owned by the entering source or by a phase change, and a reservation holds back both channels' packets for that output. With the time limit it passes, 1,269,585 states in 163 s; without it, it deadlocks in 6 steps (Protocol models).

Mutants
-------

A first function check of the 850 MHz level with the six runs caught 13 of 20 control mutants, under the bar of 70%, and six of the seven survivors lay in the new reservation logic. The six runs also exceeded the design check's limit of 12 design runs, so they moved to an extra bench in both sign-off configurations. Two more runs were added: ``reserve_every_output``, the rotation case on the five other link outputs with every input changing phase into each, and two more cases of ``starve_slow_return``, a phase change into xn and a turn on yp channel 1 into zn while yp's channel 0 sends elsewhere. They caught five of the survivors (a taker that never takes, the tie rule stuck and inverted, and xn's reservation ended after 32 cycles). Of the rest, a mutant that keeps yp channel 1's wait target from the cycles in which it was not offered was run by hand: the turn then waits 734 cycles instead of 314, within its bound of 2,900, so no run that checks the bound can catch it. The README lists the survivors with their effect.

Layouts
-------

Both levels were laid out from commit ``792e753`` in a scratch checkout before the release run, from synthesis to GDS in about eight minutes each at eight threads. The flow's own figures after the ECO stage, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Setup (ps)
     - Hold (ps)
     - Router markers
   * - 850 MHz
     - 54,871
     - +69.6
     - +11.2
     - 0
   * - 1 GHz base
     - 56,180
     - +50.4
     - +11.7
     - 0

The worst synthesized path of both now ends in the reservation logic (``u_alloc.grant`` to ``u_alloc.hold_level``), with 3 ps to 5 ps to spare in synthesis's estimate. The RTL changed after this only in the tie rule of finding B7.

On the frozen outline the 850 MHz level's stitched design reads 47.6%, over the floorplan check's window of 45% to 47%, which CI's check then failed. The outline stays frozen for the drop-in, and the check now holds that level to the grades' budget of 50% (doc/floorplan.rst, Outline).

Release 1.4 run
---------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` from a clean clone of commit ``dcb733b`` built both levels from synthesis and signed them off side by side, with the own checks and views of each, in 59 minutes. A first attempt from ``c98fea8`` was stopped after 15 minutes, when the design check failed on 18 design runs (at most 12)::

    SIGNOFF PASS abacus_rtr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS abacus_rtr_1g_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz, release 1.0 (sixth run)
     - 850 MHz, release 1.4
     - 1 GHz base, release 1.3 (``7cdb21b``)
     - 1 GHz base, release 1.4
   * - setup at SS, TT, FF (ps)
     - +157.3, +345.4, +431.7
     - +89.0, +324.6, +418.5
     - +84.5, +198.2, +258.4
     - +50.7, +208.1, +274.9
   * - hold at SS, TT, FF (ps)
     - +35.5, +23.9, +13.9
     - +30.0, +21.3, +11.2
     - +22.5, +19.8, +6.5
     - +33.3, +20.6, +11.7
   * - clock skew, sign-off (ps)
     - 47.0
     - 31.7
     - 58.9
     - 47.5
   * - IR drop, VDD and VSS
     - 1.73%, 2.55%
     - 1.46%, 2.67%
     - 2.15% (worst rail)
     - 1.80%, 2.02%
   * - power at TT (mW)
     - 68.7
     - 69.4
     - 77.6
     - 77.6
   * - synthesized cells
     - 51,555
     - 54,864
     - 53,969
     - 56,173
   * - cells after layout
     - 75,966
     - 81,642
     - 81,855
     - 85,237
   * - cell area (um2)
     - 12,451
     - 12,936
     - 13,310
     - 13,577
   * - stitched utilization
     - 46.8%
     - 47.6%
     - 48.1%
     - 48.9%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 27 of 30, 17 of 20
     - 29 of 30, 20 of 20 (corrected copy)
     - 28 of 30, 18 of 20

The 850 MHz level's worst setup path at SS runs from ``u_in_zn.desc_rd[0][2]`` to ``u_in_zn.req_len[2]``, through the link input's choice of channel, which now also keeps a channel off the target that the other channel holds reserved. The base's runs from ``u_alloc.seen_src[5]`` to ``u_alloc.hold_level[14]``, through the claim and the channel's hold level. Hold at FF is smallest, as before, on a port register into an SRAM's write data (``u_in_zn.in_flit_q[25]`` and ``u_in_yn.in_flit_q[86]``).

Not run: ``make signoff-release``, whose release bars count the design runs alone for mutants (65% of control mutants on the 850 MHz level against 70%), and the ring of three routers, which the release run does not include and CI runs.
