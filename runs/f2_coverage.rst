F2: coverage and mutant survivors
=================================

The sign-off coverage check runs the twelve bench runs on the RTL and counts lines and branches
(both arms of each ``if`` and ``?:``, every case item), with each module's instances taken as
one. Both levels were above the bar of 90% before this work. We ran each level alone with
``signoff run signoff/LEVEL.toml --only coverage -j 3``. The first runs were on state
``6ba8e9a`` with the west port stage of state ``ce35b9d`` not yet committed, and the second on
state ``e2db86a``.

The states named in this record (``6ba8e9a``, ``ce35b9d``, ``e2db86a``, ``96d2580`` and
``c304a90``) were working states that did not land in the history. Their objects are not in the
repository, so their files can't be compared with a landed commit. The port stage, the
workload's pace check, the ring run's third commit and the assertions' reset flag reached the
history together in ``d763725``.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``bqu_partition``
     - 99.52% (416 of 418)
     - 99.26% (134 of 135)
     - 100% (414 of 414)
     - 100% (133 of 133)
   * - ``bqu_top``
     - 99.53% (1,282 of 1,288)
     - 99.22% (510 of 514)
     - 99.85% (1,298 of 1,300)
     - 99.81% (522 of 523)

Four items were not reached in the first runs. The TAP never went from Capture-DR straight to
Exit1-DR. The tap run now does that with IDCODE loaded, passes Pause-DR and Exit2-DR, and
shifts the captured IDCODE out afterwards. Two items can't be reached by any input and are
excluded in both configurations with their reasons. The partition's clamp of K above 32 is
one, because the frame configuration already takes such values as 32 before ``cfg_k``. The
other is the binning phase decoder's ``default``, because the phase register is reset to the
clear phase and never takes one of the six unused codes. The last item is still open. The
table macros' wrapper never sees a miscompare (``end else if (mismatch)`` in
``bqu_sram_128x64_2p``), since the mbist_fault run plants its fault in ``u_part2`` only. The
verdict lines on ``e2db86a`` were these, for the partition and then the top::

    PASS  coverage     4 of 4 items passed, 87 s
    SIGNOFF PARTIAL bqu_partition (not signed off): 1 passed; not run: ...
    PASS  coverage     5 of 5 items passed, 87 s
    SIGNOFF PARTIAL bqu_top (not signed off): 1 passed; not run: ...

Mutants
-------

We ran ``signoff run signoff/LEVEL.toml --only mutants -j 3`` on exports of the states
below, one level at a time.

.. list-table::
   :header-rows: 1

   * - Level
     - State
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Time
     - Verdict
   * - ``bqu_partition``
     - ``e2db86a``
     - 28 caught, 2 survived
     - 19 caught, 1 survived
     - 454 s
     - PASS
   * - ``bqu_top``
     - ``e2db86a``
     - 25 caught, 5 survived
     - 18 caught, 2 survived
     - 932 s
     - FAIL
   * - ``bqu_top``
     - ``96d2580``
     - 26 caught, 4 survived
     - 18 caught, 2 survived
     - 910 s
     - PASS
   * - ``bqu_partition``
     - ``96d2580``
     - 28 caught, 2 survived
     - 19 caught, 1 survived
     - 499 s
     - PASS
   * - ``bqu_top``
     - ``c304a90``
     - 26 caught, 4 survived
     - 18 caught, 2 survived
     - 947 s
     - PASS

The verdict lines of the top on ``e2db86a`` and on ``96d2580`` were::

    FAIL  mutants      1 of 2 items passed, 932 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 910 s

The run on ``c304a90``, after the stream ports' select logic and the assertions' reset flag
were committed, left the same survivors as on ``96d2580``. The top meets its bar with no
mutant to spare.

The run on ``e2db86a`` failed the top's bar, because the west port stage brought a new
survivor, ``pts_drain`` inverted in ``bqu_top``. It let the port stage count the slice as
fuller than it was, so pass 1 of the workload took 5,461 cycles for 4,096 points and the bench
still passed. The workload run now fails unless both passes are taken one point a cycle, as the
interface specification asks, and the mutant is caught there on ``96d2580``.

The ring node's commit stuck at 1 for ``ORIGIN_Y`` survived the runs of F1. The ring run
now sends a third commit while the second is still being handed to the core, then writes
every shadow without a commit. The frame after it is built so that its result order changes
with any origin or cell size. That mutant is caught by the ring run at both commits above.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant (``96d2580``)
     - Why no run catches it
   * - ``u_part2``: ``bqu_query_queue`` ``received`` with ``in_valid`` stuck at 1
     - The queue lowers its ready one query earlier. That is still within the port's flow
       control, and the workload's figures did not move when we built the same change by hand
       (4.7299 cycles a query either way).
   * - ``g_table[4]``: ``test_clear`` stuck at 1
     - Shows only as a miscompare that is never flagged, and no run plants a fault in a table
       macro.
   * - ``u_part2.u_result_gate``: ``scan_en`` inverted
     - Opens the result data's clock gate in every cycle. The extra loads are never read, because
       the merge takes ``res_data`` only with ``res_valid``.
   * - ``u_part1`` bank 4 half 0: wrapper reset inverted (``test_active``). ``u_part1.u_mbist``:
       ``draining`` set after the first march element. ``u_part0`` bank 0 half 1: ``test_re``
       held at 0.
     - Each hides a miscompare in a partition other than ``u_part2``, where the fault is planted.
   * - Partition: ``bqu_rotator`` ``valid_next`` with ``in_valid`` stuck at 1
     - The compactor loads the lanes' hits only with the beat's own valid, so the extra lane
       valids reach no output.
   * - Partition: ``g_bank[5].lane_used`` stuck at 1
     - Adds reads of a bank that no lane uses.
   * - Partition: bit 6 of ``bist_pass`` reset to 1
     - Shows at the top only for about two cycles after a core reset, while ``done`` is low, and the
       TAP copies the pass bits only when the synchronized ``done`` rises.

Run F3 catches the four MBIST survivors and gives the reasons why the other five still survive.

The four MBIST survivors are caught when every macro carries the fault, and the table
wrapper's miscompare would then be reached too (no coverage run was made with it). We ran the top's mutant bench of ``96d2580`` by hand with ``+test=mbist_fault
+bqu_fault=u_macro``, which marks all 72 macros. Mutants 17, 28, 94 and 95 then fail with pass
bits read as 1 for faulted macros, and the bench without a mutant passes. The bench matches
the fault text against every macro's path, and the MBIST runs' frames keep clear of word 17,
so any fault text works. The run list of the design descriptions still names ``u_part2``. The
cost of marking every macro is that the pass bits are then all low, so a macro's own bit is no
longer told from its neighbours' in any run.

Not checked
-----------

Each new check was seen to fail once on the RTL with one change made by hand in a scratch
copy: the TAP's Capture-DR going to Update-DR on TMS high (tap run), the ``ORIGIN_Y`` current
copy loading in every ring cycle (ring run), ``pts_drain`` inverted (workload run, built without
the design's assertions, which catch it first) and every table wrapper's BIST clear stuck at 1
(mbist_fault run with ``+bqu_fault=g_table[4]``).

The partition's mutant checks see the partition only inside the top bench, so none of its
outputs is judged directly. The rotator and ``lane_used`` survivors were judged by reading the
RTL alone. The latency run gives ``FIGURE latency_over_bound 0`` since the west port
stage, which is the bound itself with no cycle to spare.
