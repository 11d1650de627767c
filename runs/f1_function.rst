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

The survivors still want better tests: the rotator's ``in_valid`` stuck at 1 and a point-store
bank's ``lane_used`` stuck at 1 (both only add reads that no output uses, but the proof did not
finish), a reset value of the partition's MBIST pass bits that shows only for a few cycles
while ``done`` is low, a query queue's ``received`` count (throughput only), a table macro's
BIST clear, the MBIST engine's drain flag and a wrapper's reset, a clock gate's scan enable
(scan mode, which no run enters), and the ring node's commit stuck at 1, which a shadow write
of ``ORIGIN_Y`` without commit would catch.
