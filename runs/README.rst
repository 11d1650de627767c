Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with the flow SDC's 5% derate and 20 ps setup uncertainty, before the
clock tree, so clocks are ideal and hold is only indicative. Overflow is the trial global
route that the placement stage runs after saving its database. No run has been routed yet,
so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P0
     - ``bqu_partition``
     - placement
     - +20.2
     - 0
     - -11.1
     - not recorded
     - n/a
     - 7,908
     - ``p1_partition_placement.rst``
   * - P1
     - ``bqu_partition``
     - placement
     - +18.7
     - 0
     - -9.8
     - 0 tracks, 1.5% of die over 100%
     - n/a
     - 8,020
     - ``p1_partition_placement.rst``
   * - P2
     - ``bqu_partition``
     - placement
     - +15.4
     - 0
     - -11.1
     - 0 tracks, 3.3% of die over 100%
     - n/a
     - 8,009
     - ``p1_partition_placement.rst``
   * - P3
     - ``bqu_partition``
     - placement
     - +16.3
     - 0
     - -11.5
     - 0 tracks, 3.0% of die over 100%
     - n/a
     - 8,040
     - ``p1_partition_placement.rst``
   * - T1
     - ``bqu_top``
     - placement
     - -41.9 (``clk_core``)
     - not recorded
     - -2,322 (all groups)
     - 2.6% of die over 100%
     - n/a
     - 8,977
     - ``t2_top_fenced_slices.rst``
   * - T2
     - ``bqu_top``
     - placement
     - -212.4 (``clk_core``)
     - -206,518 (all groups)
     - -2,377 (all groups)
     - 154,546 tracks, 27.7% of die over 100%
     - n/a
     - 9,130
     - ``t2_top_fenced_slices.rst``
   * - T3
     - ``bqu_top``
     - placement
     - -74.2 (``clk_core``), -40.8 between registers
     - -1,541 (``clk_core``)
     - -3.0 (``clk_core``)
     - 0 tracks, 2.0% of die over 100%
     - n/a
     - 9,060
     - ``t3_top_placement.rst``
   * - T4
     - ``bqu_top``
     - placement
     - -84.7 (``clk_core``)
     - -9,071 (``clk_core``)
     - +2.1 (``clk_core``)
     - 0 tracks, 2.4% of die over 100%
     - n/a
     - 9,038
     - ``t3_top_placement.rst``
   * - T5
     - ``bqu_top``
     - placement
     - -51.7 (``clk_core``)
     - -9,264 (``clk_core``)
     - +1.3 (``clk_core``)
     - 0 tracks, 3.8% of die over 100%
     - n/a
     - 9,058
     - ``t3_top_placement.rst``
   * - T6
     - ``bqu_top``
     - placement
     - -109.2 (``clk_core``)
     - -7,048 (``clk_core``)
     - +3.4 (``clk_core``)
     - 5 edges, 3.3% of die over 100%
     - n/a
     - 13,122
     - ``t6_top_merge_queues.rst``
   * - T7
     - ``bqu_top``
     - placement
     - -181.8 (``clk_core``)
     - -14,527 (``clk_core``)
     - -0.9 (``clk_core``)
     - 0 tracks, 2.2% of die over 100%
     - n/a
     - 13,104
     - ``t6_top_merge_queues.rst``
   * - T8
     - ``bqu_top``
     - placement
     - -121.0 (``clk_core``)
     - not recorded
     - not recorded
     - not recorded
     - n/a
     - not recorded
     - ``t8_top_ports.rst``
   * - T9
     - ``bqu_top``
     - placement
     - -124.0 (``clk_core``)
     - not recorded
     - not recorded
     - 36.2% of die over 100%
     - n/a
     - not recorded
     - ``t8_top_ports.rst``
   * - T10
     - ``bqu_top``
     - placement
     - -83.1 (``clk_core``)
     - not recorded
     - not recorded
     - 3.4% of die over 100%
     - n/a
     - 10,322
     - ``t8_top_ports.rst``

P3 and T10 are the latest runs of the flow as committed. Synthesis counts of both levels and of the partition at four lanes are in
``synthesis_counts.rst``.
