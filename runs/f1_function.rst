F1: bench, mutants and the result merge's queue depth
=====================================================

The first whole-top runs of the testbench (commit ``9d50f5c`` onwards) failed in five of
twelve runs. Three causes were in the RTL and none in the bench:

- ``res_tvalid`` fell inside a packet (workload, tap), because the merge forwarded a packet
  before all its beats had arrived and the partitions may pause inside one. The merge now
  starts a packet only once it is queued whole (``dbc76c0``).
- The west slices took one more beat after a frame's last centroid and after each pass end
  (mbist_pass, random_stalls, edges). The ports now close from registers on that handshake
  (``707ac5d``, ``9423ca4``). The second fault made random_stalls and edges apply the next
  record's configuration to a frame, which looked like a bench fault at first.
- An error frame could read an unwritten point-store word, which the four-state simulator
  showed as unknown result bits (errors). The dispatcher now sends an error frame's rows as
  empty (``27d9515``).

The merge's queues went to 12 beats a partition with the first fix, which put 12,300 of the
top's 20,500 registers in the merge and made the top's scan chains longer than the
partition's (run T6). Eight beats still leave room for six beats in flight and a whole
three-beat packet, and the workload figures did not move (``b1ff832``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 12-beat queues
     - 8-beat queues
   * - ``cycles_per_query`` (ideal 4.5686)
     - 4.7299
     - 4.7299
   * - ``cycles_per_point``
     - 1.0000
     - 1.0000
   * - ``latency_over_bound``
     - -1
     - -1
   * - Top registers after synthesis
     - 20,545
     - 16,637 (with the timing fixes)

The first mutant run of the partition (sign-off ``--only lock,design,bench,mutants``, 8
minutes at four cores) caught 23 of 30 mutants over all modules, under the bar of 26, and
passed the control-logic draw. The survivors were partial products and a square table in the
distance lanes, one query-queue bit, the rotator's valid and a reset value of the MBIST pass
bits. The bench gets better tests for them; the design is not changed.

With the sphere-boundary and past-row frames added to the edges run (``2ea697b``,
``22d8c7c``), the mutant check passes at both levels on commit ``2ec1ab9`` (sign-off
``--only lock,design,bench,mutants -j 4``):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Time
   * - ``bqu_partition``
     - 28 caught, 2 survived
     - 19 caught, 1 survived
     - 432 s
   * - ``bqu_top``
     - 26 caught, 4 survived
     - 17 caught, 3 survived
     - 808 s

Run F2 follows up the survivors. The ring node's commit stuck at 1 is caught by the ring run
since state ``abec3b3``, and the west port stage's drain count, which survived on state
``e2db86a``, by the workload run since state ``96d2580``. These survive the runs on ``96d2580``,
with the reasons given in F2:

- The partition's query queue lowers its ready one query early, which the flow control
  allows and the workload's figures do not show.
- A table macro's BIST clear stuck at 1, the wrapper reset of one partition macro, another
  macro's BIST read held off and the MBIST engine's drain flag in ``u_part1`` all hide a
  miscompare in a macro that carries no planted fault. Planting the fault in every macro
  catches them.
- A clock gate's scan enable inverted on the result data adds loads that are never read.
- In the partition, the rotator's ``in_valid`` and a bank's ``lane_used`` stuck at 1 only add
  lane valids and reads that reach no output. A reset value of the MBIST pass bits shows only
  for two cycles while ``done`` is low.

The states ``abec3b3``, ``e2db86a``, ``96d2580`` and ``d9d4faa`` were working states that did
not land in the history. Their objects are not in the repository, so their files can't be
compared with a landed commit. The changes described here reached the history together in
``d763725``: the ring run's third commit, the workload's check that each pass takes a point a
cycle, the port stages and the assertions' reset flag.

Random start states
-------------------

The sign-off gate-level runs start the netlists, and the RTL around them, from three random states
and from all ones. On state ``d9d4faa`` every run from the second random state except
resets_together, which turns the design's assertions off until its resets end, stopped at the
first core clock edge, with the synthesized and with the final netlist:

.. code-block:: text

   [10000] %Error: bqu_stream_slice.sv:269: Assertion failed in bqu_tb.dut.u_pts_slice.g_skid.g_staged.a_room: staged beat arrived with every slice register full

In that start state the TAP holds test mode, so the core clock comes from ``scan_clk`` and stands
still until the first ``tck`` edge resets the TAP at 10 ns. The first core edge then finds both
synchronizer flops and ``func_reset`` at a random 0 while ``rst_core_n`` is low, and the slice
registers full. The assertions were off only while the reset was unknown or high, so they judged a
state that no reset had reached. With RTL partitions in place of the netlists, the third random state
stops the same way on ``a_credit_range`` in a partition's walker.

Each module with such assertions now keeps a flag, ``reset_seen``, set at the first clock edge that
sees its reset at 1, and its assertions are disabled until then (``d763725``). The disable reads the
flag through ``$sampled``. A first version without it still failed in the four-state simulator where
a partition's reset register read a random 1 for a single edge, because a disable condition sees the
values after that edge while the property sees those before it. ``a_select`` and ``a_select_reset``
hold from any state and are unchanged. Synthesis drops every flag as unread, and both netlists are
the same as before, with 17,203 registers at the top and 12,591 in the partition.

The twelve testbench runs on the RTL alone, with the two-state simulator built for random initial
values as in the sign-off gate-level runs:

.. list-table::
   :header-rows: 1

   * - Start state
     - ``d9d4faa``
     - ``d763725``
   * - All ones
     - 12 pass
     - 12 pass
   * - Random 1
     - 12 pass
     - 12 pass
   * - Random 2
     - 1 pass, 11 stop on ``a_room``
     - 12 pass
   * - Random 3
     - 1 pass, 11 stop on ``a_credit_range``
     - 12 pass

In the four-state simulator the edges run from random images 1 to 3 of ``bqu_top`` failed on
``d9d4faa`` (``a_credit_range``, ``a_phases_exclusive`` and others at the first edges) and passes
from images 1 to 6 on ``d763725``. The normal runs pass 12 of 12 in both simulators. Three broken
copies showed that the gated assertions still fire, from a zero start and from random start 2:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Assertion
     - Time in workload
   * - Point and query port stages ignore the beat they hold when counting room
     - ``u_qry_slice`` ``a_room``
     - 6,505 ns
   * - Result port valid flag set only with both entries full
     - ``u_res_port`` ``a_count``
     - 6,374 ns
   * - Walker keeps one credit too many per query
     - ``u_part2.u_walker`` ``a_credit_range``
     - 6,392 ns

The sign-off gate-level group itself was not run again. A random 1 on a reset register at the first
edges still counts as a reset. Everything on that register is reset together, but a neighbour on
another reset register (the top and the partitions) can hold random state for a few edges more,
until the pin's reset has passed the synchronizer and the pipeline flops. No assertion fired that way
in the runs above.
