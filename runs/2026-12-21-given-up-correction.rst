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
