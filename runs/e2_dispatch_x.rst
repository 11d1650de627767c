E2: dispatch reads inside its tables
====================================

Run E1 found that the dispatch reads its three-entry tables with two-bit pointers, so the RTL
reference holds x wherever a pointer is 3, and the top's proof passed only with that x taken as
don't-care. Run E2 changes the RTL so that every such read is defined, builds the top again and
proves it with every x free.

Cause
-----

The plan rows of the current group were read as row ``3 * j + p_group``, which reaches row 9
of nine for ``p_group`` at 3, and the queue head was read as ``entry_complete[read_pointer]``,
``entry_data[read_pointer]`` and ``entry_rows[read_pointer]`` with three entries. Neither
pointer reaches 3 after a reset (the group counter returns to 0 from 2, and both queue pointers
wrap at 2), but the equivalence check lets the registers power up in any state. The
reference's findings named one read past an end and one constant x in ``bqu_top``. We went
through every variable index of the top's reference: all reads past an end were in these reads
of the dispatch. The partition's reference has none. The merge's reads of its storage, the binning's reads of the table words and the
dispatch's ``ready_copy`` read stay in range for every index value.

Fix
---

In ``bqu_dispatch.sv`` the high bit of each pointer alone now selects the last entry, and the
low bit picks between the first two otherwise. A group counter at 3 thus reads group 2, and a
read pointer at 3 reads entry 2. For pointer values 0 to 2 nothing changes. The rows of the
current group are gathered once (``group_row_valid`` and the like), and both the read requests
and the ``r1`` metadata take them from there. No entry or register was added.

After the change the reference's findings hold no read past an end. The constant x that
remains comes from if and else-if chains on registers in the ring node, the frame
configuration and the MBIST engine, where the x only stands in while the register's enable is
off. The partition has the same kind and has always proved with every x free.

Results
-------

Function, on commit ``747fd6e`` with the sign-off command's function groups at the top
(``--only lock,design,bench,mutants -j 4``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        18 of 18 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 504 s

The bench figures match ``runs/signoff.csv`` (4.7299 cycles per query), and the two survivors
are the top's survivors 10 and 20 of run F3.

Synthesis of the top, and of the dispatch alone with the same script and a 667 ps clock:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before (cells, um2)
     - After (cells, um2)
   * - ``bqu_top`` synthesized
     - 57,330, 10,895.0
     - 58,072, 11,005.6
   * - ``bqu_dispatch`` alone
     - 11,412, 1,669.7
     - 10,934, 1,652.3

The dispatch alone got smaller. The top grew by 1.0%, mostly in the merge's storage read,
which synthesis built from other cells this time. Changing only the queue head gave 57,389
cells at the top and changing only the group select gave 55,616, so the top's count moves by
about 1% for reasons outside the dispatch. The synthesis estimate names no dispatch path among
its worst, before or after.

The top was then laid out from this netlist in its own build folder, on the partition of P7,
through ``make final-top`` (21 minutes at 4 threads). Its final stage reads setup +3.6 ps,
hold +5.2 ps, 80,331 cells and 11,978.4 um2, against T17's +0.1 ps, +2.7 ps, 76,358 and
11,695.6 um2. The router left 38 DRC faults (23 shorts), where T17 has none.

Equivalence on that final netlist, through the make targets with the job as in run E1 but
every x free:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Expected
     - Result
     - Time (s)
   * - Final, unchanged
     - proved
     - proved
     - 16 to 18
   * - Inverter at ``func_reset``
     - rejected
     - rejected
     - 61
   * - Inverter at ``u_dispatch.p_group[0]``, 300 s budget as in CI
     - rejected
     - undecided, no register relation
     - 269
   * - Inverter at ``u_dispatch.table_ren[0]`` (probe), 300 s budget
     - rejected
     - undecided, no register relation
     - 267

The equivalence check's own lines are in the tools folder's notes and its ``equivalence_e2.txt``.

Why the dispatch fault stays undecided
--------------------------------------

Taking the x out did not change the outcome for the dispatch fault, so the x was not its cause.
The check's diagnosis reports that its own runs made paired registers differ but no top port
showed it, with 594 registers of the reference left unknown, and it lists 8,409 differing
points in ``res_tdata``, far from the dispatch, which is what a collapsed relation looks like.
A rejection needs a trace whose difference shows at a port for every power-up of the
reference. The dispatch only acts in the query phase. From a reset the binning unit takes over
1,200 cycles to get there (128 clear cycles and 1,024 prefix words), far deeper than the
check's traces, and without a reset the reference's phase, plan and queue registers stay
unknown. The inverted ``func_reset`` is different, because the reset inputs force the
reference's reset within a few cycles.

The top's proof passes with every x free, so the top now runs with every x free, as the
partition does, and ``equivalence_selftest_top_dispatch`` stays listed in ``signoff/pending``
with this reason.

Not checked
-----------

- The new top layout is a working build, not a release. Its 38 router DRC faults were not
  looked into, and the sign-off command was not run on it beyond the function groups.
  T17 and its sign-off were made from the RTL before this change.
- The partition's RTL did not change and its proof was not run again.
- Gate-level simulation, flat timing and the rest of CI were not run on this branch.
- That the pointers never reach 3 after a reset still rests on reading the RTL, as in run E1.
