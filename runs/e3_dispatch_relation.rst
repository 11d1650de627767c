E3: registers paired by name for the dispatch self-test
=======================================================

The top's equivalence check relates the registers of the final netlist to those of the RTL by
its own search, and the reference may power up in whatever state serves. Runs E1 and E2 showed
that this search loses the relation when the dispatch group counter is changed: the dispatch
only acts in the query phase, over 1,200 cycles after a reset, so the check finds neither a
relation nor a trace and ends undecided. Run E3 gives the check the register correspondence by
name instead, so that every register is compared with its own partner from the first cycle.

E3 ran on T31's final netlist, its synthesis stages and stamps, copied from T31's build folder
into a build folder of its own, through the make targets with ``EQUIVALENCE_AS_PLACED=1`` (no
layout stage ran). The RTL matched every hash in T31's synthesis stamp. The partition is a
black box at the top, as before. The check's own lines are in ``tools/equivalence_e3.txt``.

Register names
--------------

Synthesis keeps every register bit of the RTL as one flip-flop named after it, and the layout
keeps the name (``1_synth.registers.tsv`` lists 14,115 bits kept and 11 unread bits removed).
Three things stood between these names and a pairing:

- The reference names its registers by internal cell numbers, and the netlist adds a cell suffix
  to each bit (``u_dispatch.p_group[0]$_SDFFE_PP0P_``). With the names as they were, 17,515
  registers of the two designs had no partner (138 s).
- Every flip-flop of the ASAP7 library stores the complement of its D input, while the reference
  stores the value itself. With the names matched, 17,505 registers still had no partner. The
  check can pair a register with the complement of its partner only where every clock comes
  straight from a clock input through buffers and clock gates, and the top's clock muxes (the
  functional or scan clock, selected by ``test_mode``) rule that out.
- The three lockup latches in the top's scan chains have no register in the RTL.

``EQUIVALENCE_REGISTERS=paired`` now deals with all three in the check's inputs. The reference
names each register after the wire it drives and stores it inverted between two inverters,
which leaves its function unchanged. The netlist copy drops the cell suffixes and takes each
lockup latch as a buffer, after checking that the latch drives nothing but scan inputs and scan
outputs, which are not compared while ``scan_en`` is held at 0. The job then compares register
by register. The targets still run the search of runs E1 and E2 by default.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers
     - Expected
     - Result
     - Time (s)
   * - T31 final, unchanged
     - related by search
     - proved
     - proved
     - 11 to 13
   * - T31 final, unchanged
     - paired by name
     - proved
     - proved, register by register
     - 8 to 10
   * - Inverter at ``func_reset``
     - related by search
     - rejected
     - rejected
     - 45
   * - Inverter at ``func_reset``
     - paired by name
     - rejected
     - rejected
     - 43
   * - Inverter at ``u_dispatch.p_group[0]``, 300 s budget as in CI
     - related by search
     - rejected
     - undecided, no register relation
     - 268
   * - Inverter at ``u_dispatch.p_group[0]``
     - paired by name
     - rejected
     - undecided, the counter's D input differs
     - 48 to 55
   * - Inverter at ``u_dispatch.table_ren[0]`` (probe)
     - paired by name
     - rejected
     - undecided, the read enable's D input differs
     - 34
   * - P9 final, unchanged (partition)
     - paired by name
     - proved
     - undecided, 4,645 register inputs not decided
     - 35

With the registers paired, the good netlist proves faster and under a stricter claim than
before. For the dispatch fault the check now finds the difference at once: the D input of
``u_dispatch.p_group[0]`` is the only point that differs, and the check names the inserted
inverter and the gate before it as the change that would mend it. It still does not reject
the netlist. It declares a difference only with a trace from power-up that reaches a port or a
macro pin, or with its own proof that the designs part whatever state they power up in. Its
trace search held the resets for 20 cycles and found no run into the query phase, and it gave
up the proof for the size of the top. A small design of the same kind (a phase flag set 300
cycles after reset and a group counter that only moves in the phase, with the same inverter) was
rejected by that proof in 1 s, so it is the size of the top, and not the depth alone, that
leaves the case open. A budget of 1,200 s gave the same answer after 48 s.

Not checked
-----------

- The dispatch self-test still fails. ``equivalence_selftest_top_dispatch`` stays in
  ``signoff/pending`` with runs E1 to E3, and its target is unchanged.
- Paired registers are an option, not the default. At the partition every register paired
  (13,188 on each side), but 4,645 register inputs were left undecided within 35 s, so the
  partition's proof would fail under it.
- The rewritten reference was checked only by the proof itself: a register named wrongly would
  make the proof fail, not pass. No other netlist than T31's and P9's was tried.
- As before, the scan paths and ``scan_out`` are not compared, and glitches and clock crossings
  are not judged at the top. CI was not run on this branch.
