T3 to T5: top placement
=======================

T3 placed ``bqu_top`` with the partitions as blocks from P1's abstract and slow-corner timing
model, the slices unfenced, and the top's flow SDC (``constraints/bqu_top/flow.sdc``). T4 is
the same flow with the hold-buffer strips at the macro pins, on the RTL of the checkout an
hour later (including edits of the binning unit that were not yet committed), against P2's
views. T5 routes signals from M2 up and keeps the lockup latches as made, against P3's views,
on the same RTL as T4.

Floorplan
---------

The die is 421.632 x 263.790 um (1.598:1). The partitions (183.168 x 126.900 um) stand in a
2x2, 1 and 3 mirrored, around a 55.3 um spine, with a 9.804 um channel between the rows, just
under 10 um so that the north partitions start on a common pitch of the M4 and M6 tracks. The
eight ``fakeregfile_128x64`` stand in two 2x2 groups 12 um north and south of the crossing,
on the spine's edges with their pins facing inwards. The stream ports are in the channel's
mouths on M4 and M6, and the ring, TAP, clock, reset and scan ports at the north end of the
spine. M7 straps cross the partitions, and M8 and M9 come down from a 50 um bump array with
VDD and VSS in alternate columns (``build/bqu_top/reports/bumps.txt``).

Utilization as the plan defines it: 8,341.7 um2 of cells and 78.6 um2 of taps over the spine
and the two mouths (15,035.5 um2) less the eight macros (2,247.2 um2), 65.84%.

Timing
------

.. list-table::
   :header-rows: 1

   * - ``clk_core``, slow corner
     - T3
     - T4
     - T5
   * - WNS (ps)
     - -74.2
     - -84.7
     - -51.7
   * - WNS between registers (ps)
     - -40.8
     - -84.7
     - -38.1
   * - WNS from inputs (ps)
     - -29.5
     - -69.0
     - -51.7
   * - WNS to outputs (ps)
     - -74.2
     - -48.4
     - -33.8
   * - TNS (ps), failing endpoints
     - -1,541, 91
     - -9,071, 373
     - -9,264, 445
   * - Hold WNS at the fast corner, ideal clocks (ps)
     - -3.0
     - +2.1
     - +1.3
   * - Cells, cell area (um2)
     - 50,186, 9,060
     - 49,754, 9,038
     - 49,945, 9,058
   * - Global route
     - no overflow, 2.0% of die over 100%
     - no overflow, 2.4% of die over 100%
     - no overflow, 3.8% of die over 100%

The failing paths come from the RTL and the constraints, not from the floorplan:

- Between registers the worst path is ``u_binning.waiting`` (or ``phase[1]``) through an
  operand choice and a 17-bit ripple subtraction of 16 full adders to ``u_binning.p1_diff_y``
  (``p1_diff_x``, ``p1_diff_z`` alike, and ``u_dispatch.i_diff_*``): 697 ps against 613 ps
  in T4, 658 against 620 in T5.
  Synthesis built ripple adders because it judged the top's clock out of reach, its longest
  path being ``u_frame_config.multiplicand[0]`` to ``u_frame_config.product[31]``, a 16 x 16
  product in one cycle (138 ps over by its estimate in T4, 345 ps in T3, where a 64-bit
  checksum in ``u_binning`` was over by as much). Pipelining those two would let synthesis build
  fast adders everywhere.
- ``pts_tready`` is gated by ``u_clock_reset.u_core_reset_sync.stage2_q`` at the north end of
  the spine, about 350 um from the west mouth, with 282 ps left after the 365 ps port budget.
  A copy of the reset register near each stream port would take the distance out.
- Inputs: ``res_tready`` (T5: -51.7 ps to ``u_res_slice.main_data_q[143]``) and
  ``pts_tvalid`` enable the slices' main and skid registers,
  which sit near the spine while unfenced (run T2 shows the other side of this choice).
- The group ``path delay`` reads -19.5 ns: a ``set_max_delay`` on the test-mode paths
  reaches the table macros' clock pins through the core clock mux, whose output drives the
  whole unbuffered clock net of 13,600 sinks before the tree is built. It is not a real path,
  and it fills the all-group WNS and TNS of the summary (-19,412 ps and -164,562 ps in T5).

Scan
----

Eight chains of 1,771 or 1,772 flops, shorter than the partition's 2,098, with three (T4) or four (T5)
lockup latches where a chain passes between ``clk_core`` and ``clk_ring``. The 12
synchronizer stages and the TAP's 162 registers stay plain.

Not checked
-----------

No clock tree, so hold is indicative only. The partitions' timing model is from placement with
ideal clocks. No routing and no DRC count. The picture is ``build/bqu_top/4_place.png``.
