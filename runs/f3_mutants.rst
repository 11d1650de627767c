F3: MBIST sessions with moved faults, and the mutants that still survive
========================================================================

Four of the top's six survivors in F2 hid a miscompare in a macro that carried no planted fault,
because the mbist_fault run faulted ``u_part2`` alone. Faulting all 72 macros in one session
catches them, but then every pass bit reads 0 and a bit that copies its neighbour goes unseen.
We now give the macro models a second fault set that is armed while the run goes on. The models
take several fault texts separated by colons, and ``+bqu_fault_swap_ns=T`` inverts every model's
fault flag at ``T`` ns (``b63358d``). The mbist_fault run is now

.. code-block:: text

   +test=mbist_fault +bqu_fault=u_part2:g_half[1]:g_table[1]:g_table[4]:g_table[6] +bqu_fault_swap_ns=7000

Its first session faults 43 macros: all of ``u_part2``, every half-1 macro of the other
partitions and table macros 1, 4 and 6. It ends at about 5,250 ns. The bench then waits for the
swap, and every later session faults the other 29 macros (``ec13c03``). Each session's status is
compared bit by bit with the set that the bench works out from the same plusargs, so each of the
72 pass bits is read once low and once high, and in partitions 0, 1 and 3 every bit differs
from its neighbours in both sessions. Every wrapper's compare now meets a miscompare, which also
reaches the table wrapper's ``mismatch`` branch that F2 left uncovered. The bench fails if the
first session runs past the swap time. The run takes 6.8 s of the twelve runs' 21.7 s in
Verilator at one thread (``make bench-verilator`` on ``ec13c03``), against 6.3 s and 23.4 s
before, under the bench's limit of 40 s. The machine was shared with other runs, and on
``5837560`` the same target gave 7.4 s of 24.7 s.

Mutant runs
-----------

Both levels ran ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`` on
``ec13c03``, one level at a time, the top with ``-j 2`` and the partition with ``-j 3``. The top
ran again with ``-j 3`` on ``5837560``, which only moves one bench check (below), and the
partition ran ``--only lock,design,bench`` there. The runs before the change were made on an
export of ``644d81e`` with ``--only bench,mutants -j 2``.
The RTL is the same in both, so both draw the same mutants. Each partition run also had one
mutant proved equivalent and one set aside by the sign-off's rule and drawn again. None of the
partition's survivors hides a miscompare, so its figures do not move.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Time
   * - ``bqu_top``
     - ``644d81e``
     - 26 caught, 4 survived
     - 18 caught, 2 survived
     - 1,120 s
   * - ``bqu_top``
     - ``ec13c03``
     - 28 caught, 2 survived
     - 20 caught
     - 952 s
   * - ``bqu_top``
     - ``5837560``
     - 28 caught, 2 survived
     - 20 caught
     - 634 s
   * - ``bqu_partition``
     - ``644d81e``
     - 28 caught, 2 survived
     - 19 caught, 1 survived
     - 412 s
   * - ``bqu_partition``
     - ``ec13c03``
     - 28 caught, 2 survived
     - 19 caught, 1 survived
     - 331 s

The top's verdict lines on ``5837560`` were::

    PASS  bench        18 of 18 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 634 s
            note: survivor 10 (all): rtl/bqu_query_queue.sv:96: u_part2.qry_valid_q stuck at 1 in 'assign received = ...'
            note: survivor 20 (all): rtl/bqu_clock_gate.sv:9: ... inverted at pin SE of u_part2.u_result_gate.u_cell

Mutants 17 (``g_table[4]`` BIST clear stuck at 1), 28 (``test_active`` reset inverted in
``u_part1`` bank 4 half 0), 94 (``draining`` set after the first march element in
``u_part1.u_mbist``) and 95 (``test_re`` held at 0 in ``u_part0`` bank 0 half 1) are all
caught by the mbist_fault run. Before the sign-off runs, each was made by hand in a scratch copy
of the RTL, limited to its own instance. Each failed the new run and passed the old one with
``+bqu_fault=u_part2``. The BIST clear, the engine's drain and the BIST read fail the first
session, for example::

    BENCH FAIL: MBIST status with a planted fault: done 1 pass ad5555000055555557, expected done 1 pass ad5555000055555555

and the wrapper reset fails the session after the swap::

    BENCH FAIL: MBIST status with the fault moved to every other macro: done 1 pass 52aaaaffffabaaaaaa, expected done 1 pass 52aaaaffffaaaaaaaa

On ``ec13c03`` the check that the first session ends before the swap stood after that
session's status compare, which a swap at 5,000 ns failed first with an inverted expectation, so
the check itself could never fire. It now stands ahead of the compare (``5837560``) and fails
with its own message with the swap at 5,000 ns::

    BENCH FAIL: the first MBIST run and its status read ended after the fault moved [mbist_fault, cycle 7881, 5249.000 ns]

What still survives
-------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - Top 10: ``u_part2`` query queue, ``received`` counting ``in_valid`` as 1
     - The partition's ready falls one query earlier while no query arrives. That still keeps
       the partition port's rule (ready only while six more beats fit than were received), and
       F2 found the workload's 4.7299 cycles a query unchanged with it. The only other effect
       at the ports is on how many centroids the unit buffers with ``res_tready`` low, and only
       when the dispatcher is waiting on ``u_part2`` at that moment. In a scratch bench with the
       workload's frame (K = 32), ``res_tready`` held low and none to three queries answered
       first, the unit took 46 to 48 centroids with and without the mutant, and the dispatcher
       was always waiting on partition 3 or 0. We did not write a test that arranges the deal
       so that it waits on ``u_part2``. Its figure would be this design's buffering in one
       arranged case, which the interface specification does not promise.
   * - Top 20: ``u_part2.u_result_gate`` ``scan_en`` inverted
     - The result data register of the partition loads in every cycle. The partition's
       ``res_data`` then changes while ``res_valid`` is low, and the merge takes it only with
       ``res_valid``, so no top port changes.
   * - Partition 18: ``bqu_rotator`` ``valid_next`` with ``in_valid`` stuck at 1
     - Lanes are marked valid in cycles with no beat. The compactor loads hits only with the
       beat's own valid, so nothing reaches a port.
   * - Partition 96: ``g_bank[5].lane_used`` stuck at 1
     - Bank 5 is read in every beat, also when no lane takes its word. The word is dropped by
       the lane valids, and reads never meet scatter writes, which belong to another phase.
   * - Partition 24: bit 6 of ``bist_pass`` reset to 1
     - The bit reads 1 only while the partition is in reset and for one cycle after. The top's
       ``done`` is reset in the same cycles and rises only after a whole run, and the TAP copies
       the pass bits only when the synchronized ``done`` rises, so the value never reaches the
       status register.

Each of the last four is seen only inside the design. The design specification gives the pass
bits' reset value (section Crossings), and an assertion on it, or on lane valids and bank reads
that follow the beat, would rest on the design's intent. It can't be part of the bench, however. The
sign-off bench rules forbid a bench that reaches inside ``dut``, and the mutant check simulates
the design as one flattened module (``mutated.v`` holds ``bqu_top`` alone), so neither a
hierarchical reference nor a ``bind`` to ``bqu_rotator`` would find its signals. The design's
own assertions are removed there as well. We leave these four, and mutant 10, as survivors, and
both levels meet their bars with them.

Coverage
--------

The top's coverage check still passes on ``ec13c03`` (``signoff run signoff/bqu_top.toml --only
coverage -j 3``, 63 s). Lines and branches are both at 100% (1,366 of 1,366 and 578 of 578), with
the two exclusions of F2 matching as before. The table wrapper's miscompare, open in F2, is now
reached::

    PASS  coverage     5 of 5 items passed, 63 s

The partition's coverage was not run again, and neither was coverage on ``5837560``.

Not checked
-----------

The partition's mutant check was not run on ``5837560``. That commit moves a check that fires
only when the first session ends after 7,000 ns. The four partition mutants that the mbist_fault
run catches on ``ec13c03`` (14, 15, 19 and 100, in the wrappers' compare and requests) change pass
bits and not the engines' timing, so we expect them to fail the same status compares there.
The gate-level check (``gatesim``) was not run, since this build holds no netlists. The models'
fault swap is a delay from the start of simulation, so it falls at the same time on a netlist, and
the table and partition macros keep their instance paths in the netlists (run G1 planted faults
there by the same texts). The four-state simulator ran all twelve runs of ``ec13c03``
(the bench's four-state make target, ``tools/bench.mk``), and each ended in ``BENCH PASS``.
