Q1: the result merge's queues moved into the partitions
=======================================================

The top's eight scan chains must be no longer than the shortest partition chain (design
specification, section Scan). Before this change the top held 17,029 scan flops, which need
chains of 2,129 against the partition's 2,098, and 8,224 of those flops were the result
merge's eight-beat queues. This RTL change was made for that chain target alone. It moves the
merge's slack into the partitions' result queues and leaves the merge only what its flow control
across the channel needs.

Cause
-----

The merge raised a partition's ``res_ready`` only while its queue had room for six beats more than
it had received. Counted cycle by cycle, only three beats can still arrive beyond those received:
one on the ready in the partition's pin register, one on the ready at the pins and one on the
ready being decided. The rule therefore stopped the queue at five beats, and entries six to eight
were never written. We confirmed this in a scratch copy of the RTL with a counter of each queue's
highest count. Over the twelve bench runs no merge queue held more than five beats.

A freed entry can take a new beat five cycles later at the earliest (the loop is tabled in the
design specification, section Result merge), so five beats are exactly what one beat a cycle
needs.

Fix
---

- Each merge queue holds five beats (``DEPTH = 5``). The merge keeps a copy of its previous ready
  and raises the new one only while the beats received, the two readies in flight and the new
  one fit. After a stall a single free entry raises the ready, where a fixed margin of three
  beats would wait for three free entries.
- The head beat is read as one AND-OR over the twenty entries. A three-bit pointer can now
  point past the fifth entry, and the read gives 0 there, never x. On ``123cb81`` this
  synthesized 49 um2 smaller than a chain of compares and took the path from ``u_merge.turn``
  to ``u_dispatch.outstanding`` out of the synthesis estimate's worst paths, where it stood at
  -12 ps.
- The partition's result queue grows from 8 to 10 beats (``RESULT_DEPTH``). Its pointers now wrap
  at any depth, and its head read selects entry 0 for a pointer past the tenth entry.

The commits are ``344410a`` (queues and ready rule) and ``e74280f`` (the merge's head read), on
``da5fd25``. The work was first made on ``123cb81`` and moved onto ``da5fd25`` unchanged, and the
results below come from the moved commits unless they name another.

We chose ten beats from three depths, each tried on ``123cb81`` with the new merge:

.. list-table::
   :header-rows: 1

   * - Partition result queue
     - Cycles a query (workload)
     - Partition cells, synthesis (um2)
     - Partition outline (um2)
   * - 9 beats
     - 4.6250
     - 6,858.6
     - not run
   * - 10 beats
     - 4.6250
     - 6,938.9
     - 23,763
   * - 11 beats
     - 4.6250
     - 7,027.1
     - 23,924

Eleven beats would keep 16 entries for each partition, as before, but cost 394 um2 of cells and
leave 76 um2 of the partition's 24,000 um2 outline limit. Ten beats cost 306 um2 and leave 237
um2. With five beats at the top, a partition and its merge queue can now hold 15 beats against 13
before, because the old merge queue never used three of its eight entries.

Results
-------

Before is commit ``da5fd25``, synthesized in this run's own build folder, and the partition's
floorplan before is that of ``123cb81``, whose partition sources are the same. After is
``e74280f``. Register counts are from ``1_synth.registers.tsv``. The top's scan flops
are its registers less the 174 that stay plain (the twelve synchronizer stages and the TAP's 162
registers), and the partition's are the floorplan's scan swap count. Chain lengths are these
counts shared over eight and six chains. No chain was stitched in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Merge queue, beats a partition
     - 8
     - 5
   * - Partition result queue, beats
     - 8
     - 10
   * - Top registers, of them in ``u_merge``
     - 17,203, 9,579
     - 14,115, 6,491
   * - Top scan flops, eight chains
     - 17,029, 2,128 to 2,129
     - 13,941, 1,742 to 1,743
   * - Top area by synthesis, table macros included (um2)
     - 11,005.6
     - 9,235.0
   * - Partition scan flops, six chains
     - 12,591, 2,098 to 2,099
     - 13,107, 2,184 to 2,185
   * - Partition cells by synthesis, cells and area (um2)
     - 43,168, 6,632.9
     - 44,977, 6,938.9
   * - Partition cell area after the scan swap (um2)
     - 7,779.0
     - 8,122.6
   * - Partition outline at 66% (um)
     - 183.168 x 126.900 (23,244 um2)
     - 184.896 x 128.520 (23,763 um2)
   * - Workload, cycles a query against the ideal
     - 4.7299 / 4.5686 = 1.035
     - 4.6250 / 4.5686 = 1.012
   * - Cycles a point
     - 1.0000
     - 1.0000
   * - ``latency_over_bound``
     - 0
     - 0
   * - Mutants caught, partition (bars 26 of 30 and 14 of 20)
     - 28 and 19 (F3)
     - 28 and 19
   * - Mutants caught, top
     - 28 and 20 (F3)
     - 28 and 20
   * - Coverage, partition, lines and branches
     - 100% and 100% (F2)
     - 100% (437 of 437) and 100% (149 of 149)
   * - Coverage, top, lines and branches
     - 100% (1,366 of 1,366) and 100% (578 of 578) (F3, on ``ec13c03``)
     - 100% (1,400 of 1,400) and 100% (594 of 594)

The top now has 441 flops in hand against the shortest partition chain. Synthesis reports for the
two levels after the change::

    Note: [FLOW-040] 44977 cells, 13107 of them registers, area 18174.7; the clock of 667 ps is met with 1 ps to spare, ...
    Note: [FLOW-040] 42468 cells, 14115 of them registers, area 9235.0; the clock of 667 ps is missed by 39 ps, ...

The top's miss is the path from the result port's select copies to ``res_tdata``, as before the
change (-58 ps there).

The latency pipeline is unchanged. A list's first beat still bypasses an empty result queue,
and the merge keeps its pin register and output register.

Function runs
-------------

Each level ran ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants -j 4`` on
``1f3454f``, whose RTL is that of ``e74280f``, one level at a time and each with its own ``--out`` in the build folder, and then
``--only coverage -j 4``. All four groups and coverage passed at both levels::

    PASS  mutants      2 of 2 items passed, 290 s
    PASS  mutants      2 of 2 items passed, 492 s
    PASS  coverage     4 of 4 items passed, 69 s
    PASS  coverage     5 of 5 items passed, 72 s

The survivors are the five that F3 lists with their reasons: the partition's 18
(``u_rotator.valid_next``), 24 (bit 6 of ``bist_pass`` at reset) and 95 (``g_bank[5].lane_used``,
96 in F3), and the top's 11 (``u_part2`` query queue ``received``, 10 in F3) and 20
(``u_part2.u_result_gate`` ``scan_en``). No new survivor appeared, so no test was added. The
draws reached the changed logic six times, and each was caught: the merge's ready sum (top 2,
dense_k32), its storage write (top 97, latency), and the result queue's entry offset and write
enable (partition 10 and 104, top 8), its bypass (partition 101) and its write pointer (top 100).

The twelve bench runs passed in Verilator (``make bench-verilator``) and in the four-state
simulator (its target in ``tools/bench.mk``) on ``7568142``, with the same figures in both. In a scratch copy of the new
merge that left the previous ready out of its sum, a merge queue overran in the workload, dense_k32 and tap
runs. The design's own overrun assertion fired there::

    %Error: bqu_result_merge.sv:186: Assertion failed in bqu_tb.dut.u_merge.g_check[2].a_no_overrun: result queue 2 overrun

and with assertions compiled out the bench's result compare failed in the same three runs, for
example::

    BENCH FAIL: result 90 (record 0): saw tag 089f count 3 error 0 beats 1 ..., expected tag 005a count 29 ...

The power testbench traces the merge's storage word by word, and the activity step maps the words
back by words a partition. Both named eight and now name five (``b11c131``). The top's activity
step then finds 14,115 of its 14,115 registers, where the old list finds 12,573. The partition's
finds 13,106 of 13,107, without ``u_walker.pending[8]``, as it found 12,590 of 12,591 on
``123cb81``.

Not checked
-----------

No layout was made. Timing at sign-off, stitched chains, gate-level simulation and the
equivalence of netlists with the RTL were not run on this RTL. Neither queue's depth is now a
power of two, and both reads give a set value past the last entry, so that the partition's proof
with every x free meets no x there, but no proof was run. The top's outline was not built,
because that needs the partition's layout. By arithmetic from T17's die (114,071 um2, 263.8 um tall) the spine
narrows by about 12 um, and the die comes to about 424 x 267 um, an aspect of about 1.59 against
the goal of 1.592 to 1.608 (T17 itself is at about 1.64).

``runs/signoff.csv`` still holds the figures of P7 and T17. The workload's 4.6250 cycles a
query is 2.2% under its 4.7299, and the partition's outline of 23,763 um2 is 2.2% over its
23,244 um2, so the sign-off record check will report both until the next whole sign-off runs
replace them.

Two weak points remain. The merge's queues hold no beat beyond the loop, so a register stage
added later on ``res_ready`` or on the result bus across the channel lengthens the loop to six
cycles. The ready rule must then count one more beat in flight, which the overrun assertion and
the bench's result compare would show if it were missed. ``DEPTH`` must also grow to six to keep
one beat a cycle, and only the workload figure would show that. The partition's query queue keeps
its rule of room for six queries beyond those received, which this run did not look into.
