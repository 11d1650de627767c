Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) and hold at the fast corner, with the flow SDC's 5% derate and 20 ps setup
uncertainty. Up to T11 the rows stop at placement, where clocks are ideal and hold is only
indicative, and overflow is the trial global route that the placement stage runs after saving
its database. Later rows give the stage reached, the slack of the last timed stage and the
router's fault count.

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

   * - T11
     - ``bqu_top``
     - placement
     - -17.3 (``clk_core``); +11.0 on P4's routed views
     - not recorded
     - not recorded
     - 2.2% of die over 100%
     - n/a
     - not recorded
     - ``t11_top_routed.rst``
   * - P4
     - ``bqu_partition``
     - GDS, whole sign-off
     - +12.6
     - 0
     - +0.7
     - 0 tracks, 3.3% of die over 100%
     - 0
     - 8,541
     - ``p4_partition_routed.rst``
   * - P5
     - ``bqu_partition``
     - GDS, whole sign-off
     - +4.0 (sign-off +13.3)
     - 0
     - +5.1 (sign-off -0.43)
     - 0 tracks, 3.3% of die over 100%
     - 0
     - 8,344
     - ``p4_partition_routed.rst``
   * - T12
     - ``bqu_top``
     - detailed route
     - -97.0 at global route
     - -7,638
     - +5.0
     - 42 gcell edges
     - 12,754
     - not recorded
     - ``t11_top_routed.rst``
   * - T13
     - ``bqu_top``
     - detailed route
     - +12.1 after the tree
     - 0
     - +5.3
     - 64 gcell edges
     - 13
     - not recorded
     - ``t11_top_routed.rst``

   * - T14
     - ``bqu_top``
     - GDS, whole sign-off
     - +1.0 (flat -11.6)
     - 0
     - +5.3 (flat -46.7)
     - 2.0% of die over 100%
     - 13
     - 11,843
     - ``t11_top_routed.rst``
   * - P6
     - ``bqu_partition``
     - GDS, whole sign-off
     - +2.5 (sign-off +2.4)
     - 0
     - +2.4 (sign-off +3.2)
     - not recorded
     - 0
     - 8,716
     - ``p6_t15_second_pass.rst``
   * - P7
     - ``bqu_partition``
     - GDS, whole sign-off: SIGNOFF PASS
     - +14.8 (sign-off +21.1)
     - 0
     - +2.2 (sign-off +5.1)
     - not recorded
     - 0
     - 8,791
     - ``p6_t15_second_pass.rst``
   * - T15
     - ``bqu_top``
     - GDS, sign-off without the DRC deck
     - +0.2
     - 0
     - +4.2
     - not recorded
     - 5
     - 11,746
     - ``p6_t15_second_pass.rst``
   * - T16
     - ``bqu_top``
     - detailed routing, stopped in the ECO stage
     - -160.9 at global routing
     - not recorded
     - +5.6 at global routing
     - not recorded
     - 13
     - not recorded
     - ``t16_t17_third_pass.rst``
   * - T17
     - ``bqu_top``
     - GDS, whole sign-off: all but ir met
     - +0.1 (sign-off +10.8)
     - 0
     - +2.7 (sign-off +3.3)
     - not recorded
     - 0
     - 11,696
     - ``t16_t17_third_pass.rst``
   * - T18
     - ``bqu_top``
     - GDS, power and drop only: table macros gated
     - -8.5
     - -28.6
     - +2.4
     - not recorded
     - not recorded
     - 11,757
     - ``t18_p8_macro_clock_gates.rst``
   * - P8
     - ``bqu_partition``
     - GDS, whole sign-off: SIGNOFF FAIL (slack, electrical)
     - +0.7 (sign-off -14.7)
     - 0
     - +4.8 (sign-off +4.0)
     - not recorded
     - 0
     - 8,961
     - ``t18_p8_macro_clock_gates.rst``
   * - T19a
     - ``bqu_top``
     - global routing, stopped in the ECO stage
     - -197.1 at global routing
     - -3,953.3
     - -127.1 at global routing
     - not recorded
     - not recorded
     - 11,808
     - ``t18_p8_macro_clock_gates.rst``
   * - T19b
     - ``bqu_top``
     - GDS, M7 straps on 5.4 um
     - -58.8
     - -385.0
     - -94.2
     - not recorded
     - 30
     - 11,982
     - ``t18_p8_macro_clock_gates.rst``
   * - P9
     - ``bqu_partition``
     - GDS, result queue of ten beats, aspect 1.445, whole sign-off PASS
     - +4.4
     - 0
     - +4.3
     - not recorded
     - 0
     - 9,165.7
     - ``p9_t20_closure.rst``
   * - T20
     - ``bqu_top``
     - GDS on T17's RTL, checkerboard grid d6
     - +9.7
     - 0
     - -8.8
     - 6 edges
     - 33
     - 11,680.6
     - ``p9_t20_closure.rst``
   * - T21
     - ``bqu_top``
     - global route, M6 on 5.4 um and M7 on 2.7 um
     - -290.8
     - -27,815.0
     - -56.8
     - 38 M6 edges
     - not run
     - not recorded
     - ``p9_t20_closure.rst``
   * - T22
     - ``bqu_top``
     - global route, M7 on 2.7 um
     - -251.6
     - -662,995.1
     - -97.9
     - 174 edges
     - not run
     - not recorded
     - ``p9_t20_closure.rst``
   * - T23
     - ``bqu_top``
     - global route, T22 with clear corridors
     - -233.8
     - -29,539.8
     - -142.4
     - 78 edges
     - not run
     - not recorded
     - ``p9_t20_closure.rst``
   * - T24
     - ``bqu_top``
     - detailed route, M7 on 5.4 um, M5 over the table macros on 0.54 um
     - -163.0
     - -13,757.5
     - -51.9
     - 30 edges
     - 3,921
     - not recorded
     - ``p9_t20_closure.rst``
   * - T25a
     - ``bqu_top``
     - GDS, M5 over the table macros on 5.4 um
     - -76.4
     - -1,945.8
     - +6.1
     - 4 edges
     - 0
     - 9,796.1
     - ``p9_t20_closure.rst``
   * - T26
     - ``bqu_top``
     - GDS, setup margin 25 ps
     - -12.1
     - -12.1
     - +6.1
     - 80 edges
     - 0
     - not recorded
     - ``p9_t20_closure.rst``
   * - T27
     - ``bqu_top``
     - global route, M5 over the table macros on 1.08 um
     - -250.1
     - -24,542.0
     - -71.2
     - 7 edges
     - not run
     - not recorded
     - ``p9_t20_closure.rst``
   * - T28
     - ``bqu_top``
     - GDS, result select clocked above its leaf, no M6 along the channel
     - +6.9
     - 0
     - +6.1
     - not recorded
     - 0
     - not recorded
     - ``p9_t20_closure.rst``
   * - T29
     - ``bqu_top``
     - GDS, M6 along the channel again
     - -160.6
     - -1,582.2
     - +6.2
     - not recorded
     - 419
     - not recorded
     - ``p9_t20_closure.rst``
   * - T30
     - ``bqu_top``
     - global route, port stages aligned to the mean clock arrival (no buffer inserted)
     - -144.6
     - -2,616.1
     - +5.0
     - not recorded
     - not run
     - not recorded
     - ``p9_t20_closure.rst``
   * - T31
     - ``bqu_top``
     - GDS, constraints read again on each stage's parasitics; sign-off of every check but DRC
     - -41.4
     - -436.5
     - +6.1
     - 4.1% of the die over 100%
     - 17
     - 9,727.8
     - ``p9_t20_closure.rst``
   * - T32
     - ``bqu_top``
     - global route, no M7 over the west mouth
     - -447.1
     - -15,317.9
     - +5.3
     - 4.2% of the die over 100%
     - not run
     - not recorded
     - ``p9_t20_closure.rst``
   * - T33
     - ``bqu_top``
     - GDS, no early clock, port nets on M4 to M7, repair at a higher area price, spine 54.432 um
     - -97.1
     - not recorded
     - not recorded
     - 4.3% of the die over 100%
     - 3,053
     - not recorded
     - ``t33_t38_result_port.rst``
   * - T34
     - ``bqu_top``
     - detailed route, as T33 with spine 54.864 um and the result port's registers nearer the mean
     - -77.7
     - -2,276.2
     - +5.1
     - not recorded
     - 10,631
     - not recorded
     - ``t33_t38_result_port.rst``
   * - T35
     - ``bqu_top``
     - detailed route, as T34 with spine 54.432 um and the layers held outside the spine only
     - -71.7
     - -592.5
     - +1.4
     - 4.6% of the die over 100%
     - 2,539
     - not recorded
     - ``t33_t38_result_port.rst``
   * - T36
     - ``bqu_top``
     - detailed route, no early clock, result port's registers nearer the mean, spine 54.432 um
     - -57.4
     - -1,711.1
     - +5.2
     - 4.5% of the die over 100%
     - 2,573
     - not recorded
     - ``t33_t38_result_port.rst``
   * - T37
     - ``bqu_top``
     - detailed route's first pass, T31's commit again
     - -76.8
     - as T31
     - as T31
     - 4.1% of the die over 100%
     - not run to the end
     - not recorded
     - ``t33_t38_result_port.rst``
   * - T38
     - ``bqu_top``
     - GDS, spine 54.432 um; whole sign-off: drop and port skew open
     - +18.7
     - 0
     - +6.0
     - 4.1% of the die over 100%
     - 0
     - 9,632.0
     - ``t33_t38_result_port.rst``, ``t38_t40_signoff.rst``
   * - T39
     - ``bqu_top``
     - GDS, T38 with a BUFx2 of their own for the early result-select registers in the ECO stage
     - -12.0
     - -158.7
     - +5.2
     - as T38
     - 0
     - 9,632.6
     - ``t38_t40_signoff.rst``
   * - T40
     - ``bqu_top``
     - GDS, T38 with a BUFx6f of their own for the nine early result-select registers; whole sign-off: drop open
     - +8.8
     - 0
     - +6.0
     - as T38
     - 0
     - 9,632.6
     - ``t38_t40_signoff.rst``
   * - R1
     - both levels
     - release 1.0: ``make release`` on a clean checkout of ``5db46b7`` (P9 and T40)
     - +3.8 and +32.4 at sign-off
     - 0
     - +4.5 and +2.2 at sign-off
     - n/a
     - 0
     - 9,104.2 and 9,633.6
     - ``r1_release.rst``
   * - P9b
     - ``bqu_partition``
     - P9 signed off again against 0.6% of drop, with the gated top's bench (commit ``b984a4f``)
     - +3.8 at sign-off
     - 0
     - +4.5 at sign-off
     - n/a
     - 0
     - 9,104.2
     - ``t41_t42_gated_clocks.rst``
   * - T41
     - ``bqu_top``
     - GDS: gated table write clocks and top registers (``d9710ba``), M6 on 5.4 um, the partitions' own M7 on 2.7 um
     - -46.0
     - -586.1
     - +6.1
     - 9 edges short after repair
     - 73
     - 9,575.3
     - ``t41_t42_gated_clocks.rst``
   * - T42
     - ``bqu_top``
     - ECO, stopped: T41 with the table macros' pins fed from register leaves
     - -23.9 after routing
     - not recorded
     - -9.4 after routing
     - tightest 135%
     - not converging
     - 9,599.8 at global route
     - ``t41_t42_gated_clocks.rst``
   * - P10
     - ``bqu_partition``
     - GDS: RTL of ``4327b9b``
     - +18.8
     - 0
     - +5.3; -1.2 at sign-off
     - not recorded
     - 0
     - 9,200.6
     - ``t43_t47_mbist_mends.rst``
   * - P11
     - ``bqu_partition``
     - GDS: P10 with a slower driver at ``wr_slot[3]``; SIGNOFF PASS
     - +25.3 at sign-off
     - 0
     - +0.02 at sign-off
     - not recorded
     - 0
     - 9,200.6
     - ``t43_t47_mbist_mends.rst``
   * - T43
     - ``bqu_top``
     - global route, stopped: no rows and no M5 straps in the corridors beside the table macros
     - -2,239.1
     - -13,241,238
     - -802.3
     - 4,004% at the channel's east entrance
     - n/a
     - 12,416.2
     - ``t43_t47_mbist_mends.rst``
   * - T43a
     - ``bqu_top``
     - global route: rows and straps kept, mouth clearance 3 um
     - -119.3
     - -10,243.5
     - +5.6
     - not recorded
     - n/a
     - 9,650.3
     - ``t43_t47_mbist_mends.rst``
   * - T43b
     - ``bqu_top``
     - global route: no rows in the corridors, straps kept
     - -42.6
     - -1,230.5
     - +5.0
     - none
     - n/a
     - 9,591.0
     - ``t43_t47_mbist_mends.rst``
   * - T44
     - ``bqu_top``
     - GDS: T43b with P11
     - -317.1
     - -256,471.3
     - +0.3
     - not recorded
     - 46,848
     - 9,668.3
     - ``t43_t47_mbist_mends.rst``
   * - T45
     - ``bqu_top``
     - global route, stopped: T44 with delay cells for hold repair alone
     - -1,824
     - not recorded
     - not recorded
     - rows over full
     - n/a
     - n/a
     - ``t43_t47_mbist_mends.rst``
   * - T45b
     - ``bqu_top``
     - GDS: T45 with the corridors' rows kept
     - -22.8; -18.0 at sign-off
     - -955.9
     - +6.2
     - none
     - 0
     - 9,588.8
     - ``t43_t47_mbist_mends.rst``
   * - T46
     - ``bqu_top``
     - routing, stopped: T45b with the routed repair's price at 20%
     - -14.2 at placement
     - not recorded
     - not recorded
     - not reached
     - n/a
     - n/a
     - ``t43_t47_mbist_mends.rst``
   * - T47
     - ``bqu_top``
     - GDS: T46 with the mouths' clearance 3.0 um inside, 1.8 um outside
     - +12.1; +22.9 at sign-off
     - 0
     - +4.8; +5.3 at sign-off
     - none
     - 0
     - 9,605.3
     - ``t43_t47_mbist_mends.rst``
   * - T48
     - ``bqu_top``
     - ECO stage, stopped: the RTL of ``4c6e3a9`` on T47's flow
     - -21.2 after the routed repair (-59.2 routed)
     - not recorded
     - -14.4 routed
     - 20 edges short of tracks at global routing
     - 55 after routing, over 2,400 in the ECO stage
     - not recorded
     - ``t48_t49_mbist_ack.rst``
   * - T49
     - ``bqu_top``
     - GDS: T48's tree with M6 at 0.3 over the east table macros' bands, reset synchronizers exempt from the hold patch's setup room
     - +7.0 (``clk_core``), -26.7 on the reset pins' maximum delay in the flow SDC; +13.1 at sign-off
     - -26.7
     - +6.4; -11.9 at sign-off (capture, ``scan_en``)
     - none
     - 0
     - 9,487.5
     - ``t48_t49_mbist_ack.rst``
   * - T50
     - ``bqu_top``
     - routing, stopped: the reset pins' maximum input delay without a reference pin
     - not recorded
     - not recorded
     - -398.8 after the tree
     - not reached
     - not reached
     - not recorded
     - ``t48_t49_mbist_ack.rst``
   * - T49b
     - ``bqu_top``
     - GDS: T49's routed database, ECO stage with ``scan_en``'s test-mode hold
     - +7.0 (``clk_core``), -26.5 on the reset pins' maximum delay in the flow SDC; +13.4 at sign-off
     - -26.5
     - +6.5; +6.6 at sign-off
     - none
     - 0
     - 9,487.9
     - ``t48_t49_mbist_ack.rst``
   * - R2
     - both levels
     - release 1.1: ``make release`` on a clean checkout of ``47f0aa3`` (P11 and T49b)
     - +25.3 and +13.4 at sign-off
     - 0
     - +0.02 and +6.6 at sign-off
     - n/a
     - 0
     - 9,200.6 and 9,490.2
     - ``r2_release.rst``
   * - F3
     - both levels
     - RTL: bench and mutants, coverage at the top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``f3_mutants.rst``
   * - E1
     - ``bqu_top``
     - equivalence of T18's and T17's final netlists with their RTL: proved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``e1_top_equivalence.rst``
   * - E2
     - ``bqu_top``
     - dispatch reads defined at pointer 3; GDS, proved with every x free
     - +3.6
     - 0
     - +5.2
     - not recorded
     - 38
     - 11,978
     - ``e2_dispatch_x.rst``
   * - E3
     - ``bqu_top``
     - equivalence of T31's final netlist with registers paired by name: proved in 8 to 10 s; dispatch self-test still undecided
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``e3_dispatch_relation.rst``
   * - Q1
     - both levels
     - RTL: merge queues of five beats and partition result queues of ten, bench, mutants, synthesis and the partition's floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``q1_merge_queues.rst``

P5 and T14 are the first full pass; P7 is the partition as signed off in the second pass and T15
the top built on its views. T17 is the top of the third pass, on P7 rebuilt unchanged. T18, P8
and T19 tried clock gates on the SRAM macros and were not kept. Slack
figures of P4 and later stages come from the flow's own extraction after routing; the
sign-off command's own figures are in ``runs/signoff.csv`` and the run records.

Short hashes in the run records name the commit that a run was made on. The work of the first
and second full passes was gathered into the history as the commits from ``a6ae5e6`` onwards,
with all its RTL in ``d763725``. The hashes ``4fe3569``, ``6ba8e9a``, ``7b3a705``, ``96d2580``,
``abec3b3``, ``c304a90``, ``ce35b9d``, ``d9d4faa``, ``e2db86a`` and ``f7bef8c`` in F1, F2 and R1
name working states of that work that did not land. Their objects were not kept, so no landed
commit can be shown to hold the same files. The records call them states, say what each held
where it matters, and name the landed commit that carries its change where one is known.

Synthesis counts of both levels and of the partition at four lanes are in
``synthesis_counts.rst``. Function runs are in ``f1_function.rst``, ``f2_coverage.rst`` and
``f3_mutants.rst``, the gate-level checks in ``g1_gate_checks.rst``, the figure checks in
``r1_figure_checks.rst``, the top's equivalence proof in ``e1_top_equivalence.rst``,
``e2_dispatch_x.rst`` and ``e3_dispatch_relation.rst``, flat timing with the top's own port references and clock skew across the
hierarchy in ``c1_flat_timing_and_skew.rst``, and the move of the merge's slack into the
partitions in ``q1_merge_queues.rst``.

RTL freeze
----------

The RTL is frozen at commit ``d763725``, the last RTL change of the first full pass (runs P5
and T14). Every later RTL change needs a reason from a report, a review or a failing test,
written in its commit and in its run record.
