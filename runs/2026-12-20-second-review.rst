Second review
=============

A second reading of the plan raised five cases after the RTL freeze (design
review, Second review, S1 to S5). Each got a directed bench test, run first on
the frozen design. Four passed there and left the design alone. One failed and
changed the switch allocator.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - Frozen design
     - Outcome
   * - S1, sequence numbers at power-up
     - ``registers`` (SRAM filled with random words, firmware writes)
     - pass
     - already handled: firmware writes ``SEQ[D]``
   * - S2, a packet that needs two slots behind continuing packets
     - ``starve``
     - fail
     - fixed by reservations in the allocator
   * - S3, a local sender that pauses inside a packet
     - ``noc_in`` assertion in every run
     - pass
     - rule added to the interface document, bench driver held to it
   * - S4, a core reset that cuts packets on a neighbor's link
     - ``core_reset``
     - pass (as now specified)
     - still open: no restart of a single link
   * - S5, reset assertion sampled as data
     - ``reg_reset``, ``core_reset`` and RTL probes in ``make bench-local``
     - pass
     - already handled by the distribution register

The starve run on the frozen allocator, with the neighbor returning a slot at
most every 4 cycles on yp::

    ERROR cycle 680: turn into yp behind continuing packets: packet 60 not sent within 200 cycles
    ERROR cycle 680: turn into yp behind continuing packets: 39 continuing packets sent on yp vc 0 during its reservation

The ejection part failed on its bound in the same way.

The two hand-made failures that show the new checks work (neither is in the
list of runs): a ``noc_in`` driver that pauses inside a packet
(``+test=eject +noc_in_gaps``) gives ``ERROR cycle 445: noc_in_valid low inside
a packet, 1 flits still to come``, and the reset probes pointed at the reset
synchronizers' own outputs give ``distributed core reset changed at 1749.653
ns, between clk_core edges`` and the same for ``clk_reg``.

Fix
---

A request that waits 32 cycles without a grant reserves its output and channel
(the ejection output as a whole) for up to 64 cycles, and a reservation that
runs out is followed by 32 cycles without one (Abacus-RTR specification,
Switch allocator). The mask comes from registers and adds one AND ahead of the
slot multiplexer. The message model, with reservations that end by time,
passes every check (596,808 states), and its variant without the time limit
deadlocks in 9 steps, as the specification states.

The first mutant run on the new allocator left four survivors in its new
logic. Three are caught by new parts of ``starve`` and ``slots``. The fourth,
input yn's one-slot path into zp channel 0, is never selected, because a packet
from yn to zp always turns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design (``615d82b``, release run)
     - With reservations
   * - synthesized standard cells
     - 48,994
     - 51,555
   * - registers
     - 18,508
     - 18,815
   * - utilization of the stitched design over the L
     - 46.1%
     - 46.8%
   * - bench ``workload``, busiest output
     - 99.93%
     - 99.97%
   * - header latency
     - 7 cycles
     - 7 cycles
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (a different sample)
   * - line and branch coverage
     - 100%, 100%
     - 100% of 725 lines, 100% of 266 branches

The layout figures of the change are in the release runs record.

The placed layout of the change reaches 42 scan flops through 17 repeaters on
the scan enable, one more than the floorplan check followed, so the check
reported them as having no scan enable. The check now follows up to 64
repeaters, and a planted case that moves one flop's enable to the register
reset must be caught.

Not checked: reservations on outputs and channels other than yp and yn channel
0, xp channel 1 and the ejection output have no directed test. The rule that
continuing packets move in the 32 cycles after a reservation runs out is
checked in the bench, but not in the message model, whose liveness check has
no fairness.
