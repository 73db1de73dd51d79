Release 1.3: the GIVEN_UP correction
====================================

Releases 1.1 and 1.2 add 7 less each slot count to ``GIVEN_UP`` when a restart marker arrives in ``run``. A marker that arrives while the neighbor's announcement is still being counted therefore also adds slots that the neighbor never announced. Release 1.3 corrects the count in the allocator. Its sources are release 1.2's copy with the series in ``meco_1g/``, which make applies under ``build/abacus_rtr_1g_meco/src``. The bench run that shows the fault was written first and run on release 1.2's RTL before the correction existed.

The bench run
-------------

``meco_1g/bench.patch`` adds the run ``announce_reset`` and changes the bench's oracle for ``GIVEN_UP`` to the definition in the interface document (Link restart, Slots given up). The bench counts the router's own packets per link and channel from the head at the pins, for the run of the link end in which the head left. Each entry of the neighbor model's queue keeps that run, and a slot return counts only against packets of the present run. A packet that was delivered but whose slot was still owed at the neighbor's reset is never returned, so it stays given up. Before the patch the oracle computed 7 less each count, as the RTL does.

The neighbor model resets itself a set number of cycles after it enters ``run``, so the reset falls at a known pulse of its announcement. ``GIVEN_UP`` is read through the register port after each case and compared exactly.

.. list-table::
   :header-rows: 1

   * - Cases
     - Link
     - Neighbor reset, cycles into its run
   * - full announcement, no packet of the router sent
     - ``yp``
     - 0 to 9
   * - 3 packets per channel waiting for the announcement, slots kept by the neighbor
     - ``zn``
     - 0 to 9
   * - 3 packets per channel waiting, slots returned after the announcement
     - ``xn``
     - 7 to 19, every second cycle
   * - neighbors that kept 3 and 1 (or 2 and 5) of the router's packets through a core reset of the router, so they announce 4 and 6 (or 5 and 2), with 2 packets per channel waiting
     - all six, one reset each
     - 0 to 11

Release 1.2's RTL
-----------------

With ``meco_1g/series`` holding only ``bench.patch`` (commit ``353e14d``), ``make meco-extra`` built the copy and gave::

    test=neighbor_reset      pass    0.32 s
    test=both_reset          pass    1.09 s
    test=drain_reset         pass    0.21 s
    test=enable_held         pass    0.19 s
    test=cut_packet          pass    0.11 s
    test=restart_workload    pass    0.18 s  restart_output_busy_min_pct 100.00
    test=model_traces        pass    1.52 s
    test=one_slot            pass    0.17 s
    test=long_link           pass    0.63 s
    test=announce_reset      FAIL    0.48 s
    all runs 5.09 s, 1 failed

The run stops at the bench's limit of 20 errors, in the short announcements. Its log begins::

    ERROR cycle 2308: yp reset 0 cycles into the neighbor's run, after 0 and 0 pulses, 0 and 0 packets sent, slots returned: GIVEN_UP read 14, expected 0
    ERROR cycle 2508: yp reset 1 cycles into the neighbor's run, after 1 and 1 pulses, 0 and 0 packets sent, slots returned: GIVEN_UP read 12, expected 0
    ...
    ERROR cycle 3508: yp reset 6 cycles into the neighbor's run, after 6 and 6 pulses, 0 and 0 packets sent, slots returned: GIVEN_UP read 2, expected 0
    yp reset 7 cycles into the neighbor's run, after 7 and 7 pulses, 0 and 0 packets sent, slots returned: GIVEN_UP 0
    ERROR cycle 4538: zn reset 1 cycles into the neighbor's run, after 1 and 1 pulses, 1 and 1 packets sent, slots held: GIVEN_UP read 14, expected 2
    ERROR cycle 5588: zn reset 6 cycles into the neighbor's run, after 6 and 6 pulses, 2 and 3 packets sent, slots held: GIVEN_UP read 7, expected 5
    zn reset 7 cycles into the neighbor's run, after 7 and 7 pulses, 3 and 3 packets sent, slots held: GIVEN_UP 6
    xn reset 19 cycles into the neighbor's run, after 9 and 10 pulses, 3 and 3 packets sent, slots returned: GIVEN_UP 1
    ERROR cycle 10148: xp reset 0 cycles into a run that announced 4 and 6, after 0 and 0 pulses, 2 own packets per channel: GIVEN_UP read 14, expected 0
    ERROR cycle 12628: xn reset 3 cycles into a run that announced 5 and 2, after 3 and 3 pulses, 2 own packets per channel: GIVEN_UP read 12, expected 4
    BENCH FAIL yp reset 0 cycles into the neighbor's run, after 0 and 0 pulses, 0 and 0 packets sent, slots returned: GIVEN_UP read 14, expected 0

Every reset before the seventh pulse reads 14 less the pulses counted plus the packets sent, the release's own rule, and every reset from the seventh pulse on matches the definition. The figure is too high by the missing pulses, which is the fault. ``make meco-bench`` on the same copy passed its 12 design runs (7.09 s), and the 9 restart runs above passed, so the oracle's new rule agrees with the old one wherever a restart follows the whole announcement. The sign-off command's bench group (``--only lock,design,bench``) also passed on this copy, since it runs the design runs alone and the extra runs count only for coverage and mutants.

The correction
--------------

``meco_1g/rtl.patch`` adds, per link and channel, the slots still missing from the first seven pulses after entering ``run`` (``missing``, 3 bits, 36 flops in all). They are set to 7 in every cycle in which the counts are held at 0 and fall by one with each pulse, down to 0. In the cycle of a restart marker in ``run`` the sum of both channels' missing slots, after that cycle's pulse, is subtracted from release 1.2's figure (``given_next``) on its way into the ``given_up`` registers. The new logic reads only ``slot_return``, ``restart_in`` and ``ready_in`` of each link input and ``link_down``, which comes from the link state register. Nothing behind ``given_next`` changes. The flops have no reset, since a core reset holds the counts at 0 and so sets them to 7.

The new run also needed one change to the bench. The check that the router's own announcement reaches the neighbor within 19 cycles of entering ``run`` outlived a run that the neighbor's reset ended after 11 cycles, and it then read the neighbor's count of its next run. The check is now dropped when the router's end leaves ``run``.

Before and after
----------------

Selected cases of ``announce_reset``, ``GIVEN_UP`` as read through the register port:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Release 1.2
     - Release 1.3
   * - ``yp``, reset before the first pulse, nothing sent
     - 0
     - 14
     - 0
   * - ``yp``, reset after 3 pulses per channel, nothing sent
     - 0
     - 8
     - 0
   * - ``yp``, reset after 7 pulses per channel
     - 0
     - 0
     - 0
   * - ``zn``, after 1 pulse, 1 packet per channel sent and held
     - 2
     - 14
     - 2
   * - ``zn``, after 6 pulses, 2 and 3 packets sent and held
     - 5
     - 7
     - 5
   * - ``xp``, announced 4 and 6, reset before the first pulse
     - 0
     - 14
     - 0
   * - ``xn``, announced 5 and 2, after 3 pulses, 2 packets per channel sent
     - 4
     - 12
     - 4
   * - the whole run
     -
     - fails at 20 errors
     - passes, 0.60 s

The run ends with 20 restarts on ``zp`` that give up 14 slots each, without a clearing write, and ``GIVEN_UP`` reads 238, 252, 255 and 255 over the last four.

Runs on the corrected copy
--------------------------

The series is ``bench.patch``, ``rtl.patch`` and ``unit.patch`` (commit ``91f988e``). Every bench runs at 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make meco-unit``
     - 4 of 4 unit benches pass: ``alloc`` 17 passed, ``link_input`` 16 tests, ``injection`` 260,665 checks, ``reg_block`` 2,932 passed
   * - ``make meco-bench``
     - 12 of 12 design runs pass, 7.61 s together
   * - ``make meco-extra``
     - 10 of 10 restart runs pass (``one_slot``, ``long_link`` and ``announce_reset`` included), 5.43 s together
   * - ``make meco-ring``
     - 6 of 6 ring runs pass, 5.18 s together
   * - ``make meco-function``
     - lock, design, bench, coverage and mutants pass (``SIGNOFF PARTIAL``, as the groups were limited), 586 s with four jobs

The design runs give the figures of release 1.2's copy (``output_busy_min_pct`` 99.97, ``header_latency_cycles`` 7).

The register block's unit bench now holds ``GIVEN_UP`` at 255 under 300 more slots after it saturates, and puts a clearing write of ``LINK[3]`` one cycle before a restart of 6 and 1 slots, in its first cycle, in its second and one cycle after it. The write keeps 7, 7, 1 and 0, as the interface document gives. The restart is started in the cycle in which the request enters the core's synchronizer, two cycles before the write is performed, and the bench checks that it was placed. With the clearing write made to drop an event of its own cycle, the first and second cycle's checks failed (1 and 0 kept), and with the count made to wrap instead of saturating, the new check failed (``GIVEN_UP`` read 52 where 255 stays). Both faults were planted in a scratch copy and are not in the series.

Faults planted in the correction in a scratch copy, against ``announce_reset``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - the missing slots wrap below 0
     - caught, ``zn`` after 1 pulse reads 8 for 2
   * - channel 1's missing slots not subtracted
     - caught, ``yp`` before the first pulse reads 7 for 0
   * - the missing slots set to 0 where they should be 7
     - caught, release 1.2's figure
   * - the missing slots set to 7 only while the link is not in ``run``, not on a marker
     - not caught
   * - the subtraction takes the registers, not their value after the pulse of the marker's cycle
     - not caught

The last two differ from the RTL only when a pulse comes with a marker, or a ready marker follows pulses in ``run``. The link protocol has neither, since a link end sends no pulse in ``restart`` or ``ready`` and announces only after its last ready marker, so no bench run can show them.

Coverage and mutants
--------------------

``make meco-function`` on the corrected copy reached 100% of lines (848 of 848) and of branches (326 of 326) over all runs, and 100% and 99.7% with the design runs alone. Before ``announce_reset`` reached the saturation of ``GIVEN_UP``, a first run left that branch of the register block (``reg_core.sv``, the saturating sum) as the only one uncovered, 325 of 326. Of the mutants, 29 of 30 drawn over all modules were caught (2 more proved equivalent) and 20 of 20 in control logic (1 more proved equivalent). No drawn mutant falls in the correction's logic.

The survivor is mutant 21 in the allocator: ``~barred[2 * o + v][i]`` stuck at 1 in ``open_one``, for input ``yn`` and output ``zp`` on channel 0, so that a reservation of ``zp`` channel 0 would not bar a one-slot request from ``yn``. A packet from ``yn`` to ``zp`` always turns into a new dimension, so its request always needs two slots and takes ``open_two``, and ``open_one`` of that input and output is never selected. The mutant therefore changes no output in any reachable state, and no bench run can catch it. The proof from a start of zeros did not settle it within its time, as it would need the invariant between ``req_port`` and ``req_two`` that the input's descriptors keep. The correction does not touch this logic, which is release 1.2's, and the survivor is left as it is.

Not run
-------

The gate-level simulation, synthesis, equivalence and every layout check of the corrected copy were not run here. The sign-off command's bench group runs the 12 design runs alone, so ``announce_reset`` enters sign-off only through coverage and mutants. The restart runs were not run at 1.176 ns. A neighbor reset inside its announcement on a link with a delay was not run, and the ring's benches do not check ``GIVEN_UP``. The clearing write in each cycle of a restart is placed in the register block's unit bench only, since the register port is asynchronous to the core and the top-level bench cannot place a write in a given core cycle.
