E1: equivalence of the top's final netlist
==========================================

Run E1 took the top's final netlist of run T18 and its synthesis stages, copied from the build
folder once the layout had written its GDS, and proved it against the RTL it was built from.
That RTL is the committed RTL with clock gates on the table macros' clocks in
``bqu_sram_128x64_2p.sv``; every file of the copy matched the hashes in T18's synthesis stamp.
The proof ran as ``make equivalence-top EQUIVALENCE_AS_PLACED=1`` with ``BUILD`` pointing at the
copies and ``RTL_FILES`` at the copy of the RTL. The partition stays a black box at the top, so
each run here checks the top's own logic, the table macros at their pins and the partitions'
pins. The equivalence jobs, their settings and the check's own lines are in ``tools/README.rst``
and ``tools/equivalence_e1.txt``.

Cause
-----

The dispatch reads its three-entry tables (``entry_data``, ``entry_rows``, the plan rows of each
group) with two-bit pointers, ``p_group`` and ``read_pointer``. Pointer value 3 reads past the
end, which the language leaves undefined, so the RTL reference holds x there. Synthesis picks
one value for each such read. The check lets the netlist's registers power up in any state, so
it has to cover a pointer at 3. As long as every x had to be matched for all of its values, no
netlist could agree there, and the check ended undecided without matching a single register of
the netlist to the RTL's. The diagnosis of the synthesized netlist named these registers
(``u_dispatch.table_ren`` fed by ``u_dispatch.p_group`` and the other ``p_*`` registers). The
scan swap, the inverted chains, the lockup latches, the clock gates and the clock muxes were
not the cause. The three lockup latches have no partner, and that does not matter while
``scan_en`` is held at 0.

Fix
---

The top's job now takes an x of the RTL reference as don't-care, so the value that synthesis
chose passes where the RTL leaves it open. This is how the RTL's meaning is defined for such
reads, and it only applies where the reference holds an x. Each run lists the x findings
(here two, a constant x and a read past an end, both in ``bqu_top``) and refuses the setting
for a reference without any. The partition keeps every x free. Nothing else in the job
changed: no reset, the same held input (``scan_en`` at 0), the same clocks, the same removed
outputs (``scan_out``) and ``bqu_partition`` as the only black box.

A fourth table row or a defined value past the end in ``bqu_dispatch.sv`` would take the x out
of the reference and let the top prove with every x free. The RTL is frozen, so that is left as
a possible change with its reason here.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL x
     - Reset
     - Result
     - Time (s)
   * - T18 synthesized
     - every value
     - none
     - undecided, registers unmatched
     - 96
   * - T18 synthesized
     - every value
     - three resets, 6 ticks
     - undecided, time budget spent
     - 874
   * - T18 synthesized
     - don't-care
     - none
     - proved
     - 17
   * - T18 final, through ``make equivalence-top``
     - don't-care
     - none
     - proved
     - 14 to 16
   * - T18 final
     - don't-care
     - three resets, 6 ticks (counted as held at power-up)
     - proved
     - 15
   * - Earlier final (21:10 build), without synthesis stages
     - don't-care
     - none
     - undecided, registers unmatched
     - 576
   * - Synthesized from this branch's RTL (no table clock gates)
     - don't-care
     - none
     - proved
     - 17
   * - Partition, rebuilt with clock gates at its SRAMs
     - every value
     - none
     - proved
     - 12

Before the fix the top's proof ended undecided on T17's netlist (769 s) and with the three
resets held (813 s). The earlier final netlist in the table was built at 21:10 from the
committed RTL, but its synthesis stages had been overwritten by T18's synthesis before they
could be copied, so it ran without them. That shows the proof needs the stages of the run
that made the netlist, which the make target always gives.

On the released layout
----------------------

The clock gates of T18 were taken out of the RTL again (``runs/t18_p8_macro_clock_gates.rst``),
and T17 and P7 were rebuilt from the committed files. On commit ``6860be4``, ``make
equivalence-top equivalence-partition equivalence-selftest-top EQUIVALENCE_AS_PLACED=1`` proved
T17's final netlist (15 s) and P7's final netlist (11 s) equal to the RTL, and the equivalence
check rejected T17's netlist with the inverted ``func_reset``. The targets' lines are in
``tools/equivalence_e1.txt``.

The dispatch counter's self-test was not run on T17 here; CI runs it.

Self-tests
----------

.. list-table::
   :header-rows: 1

   * - Changed netlist
     - Expected
     - Result
     - Time (s)
   * - Partition, inverter at ``bist_done``
     - rejected
     - rejected
     - 55
   * - Top, inverter at ``func_reset``
     - rejected
     - rejected
     - 57 to 72
   * - Top, inverter at ``u_dispatch.p_group[0]``
     - rejected
     - undecided, registers unmatched
     - 722
   * - The same, three resets held for 6 ticks
     - rejected
     - undecided, time budget spent
     - 1,030
   * - The same, both designs from the reset (the unchanged netlist passed so in 15 s)
     - rejected
     - undecided, time budget spent
     - 813
   * - Top, inverter at ``u_dispatch.table_ren[0]`` (probe, no target)
     - rejected
     - undecided, registers unmatched
     - 663

Both dispatch faults are real differences. With the group counter's low bit inverted the
counter stays at group 0 while it issues, so the table rows that it reads change, and the
inverted ``table_ren[0]`` drives a table macro's read enable wrongly in every cycle. The check
found no counterexample for either, and ended undecided. Neither changed netlist passed, so the
don't-care x did not let a fault through as a pass, but the check is not shown to reject a fault
in the dispatch either. The counter's case is listed in ``signoff/pending`` as
``equivalence_selftest_top_dispatch``, and CI runs its target with a 300 s budget.

Not checked
-----------

- That the pointers never reach 3 after a reset is not proved by any tool. It follows from the
  RTL (the group counter returns to 0 from 2, and both entry pointers wrap at 2), and the check
  leaves open what the netlist does at 3.
- A fault in the dispatch is not shown to be rejected (above). Only the inverted ``func_reset``
  was rejected at the top.
- As before, registers are not paired one to one, the reference may power up in any state,
  glitches and clock crossings are not judged, and the scan paths and ``scan_out`` are not
  compared.
- The whole CI flow was not run on this branch. The branch's own RTL was proved only as
  synthesized, not after layout.
