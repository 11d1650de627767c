T6: the top with deeper merge queues
====================================

T6 is the flow of T5 on the RTL of commit ``a0ed67f`` plus uncommitted edits of the binning
unit, the dispatcher and the top that were in the checkout at the time. The result merge now
holds a 12-beat queue for each partition, so the top grew from 42,081 to 72,044 cells and
from 14,346 to 20,544 registers (13,699 of them in ``u_merge``). The partition did not
change, and P3 stands for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - Spine width (um)
     - 55.3
     - 78.2
   * - Die (um), aspect
     - 421.6 x 263.8, 1.598
     - 444.5 x 263.8, 1.685
   * - Utilization as the plan defines it
     - 65.84%
     - 65.67%
   * - ``clk_core`` WNS (ps)
     - -51.7
     - -109.2
   * - WNS between registers (ps)
     - -38.1
     - -102.3
   * - ``clk_core`` TNS (ps), failing endpoints
     - -9,264, 445
     - -7,048, 220
   * - Placed cells, cell area (um2)
     - 49,945, 9,058
     - 81,083, 13,122
   * - Global route
     - no overflow, 3.8% over 100%
     - 5 edges over, 3.3% over 100%
   * - Longest top scan chain
     - 1,772
     - 2,547

Two things fail that the flow can't mend:

- Eight top chains of 2,547 flops are longer than the partition's chains of 2,099, which the
  test plan forbids. With 20,370 scanned flops at the top, eight chains can't be shorter
  than 2,099 unless the top has fewer flops (the merge queues in an SRAM or shallower) or
  more scan ports.
- Synthesis judged the clock out of reach again, now by the reset gating of the stream
  ports: ``rst_core_n`` to ``qry_tready``, ``pts_tready`` and ``res_tvalid``, 147 ps over
  by its estimate. After placement the worst paths are ``pts_tready`` from the reset
  synchronizer (-109.2 ps), ``u_binning.p1_scatter`` through 30 cells to
  ``u_binning.checksum_high[31]`` (-102.3 ps) and ``pts_tvalid`` to
  ``u_pts_slice.main_data_q`` (-91.1 ps).

The die's aspect of 1.685 no longer meets 1.6:1. The partition's aspect of 1.44 was chosen
for a 55 um spine; with a 78 um spine it would have to be about 1.35, which the macro rows
(173.8 um wide) still allow.

T7 is the same flow on the RTL of commit ``9423ca4`` with the partition's views written from
its own views SDC. The top's count barely moved (72,148 cells), but the result slice was
placed away from the east mouth, and ``res_tready`` now reaches
``u_res_slice.main_data_q[168]`` through 14 buffers at 804 ps (-181.8 ps). The other worst
paths are ``pts_tready`` from the reset synchronizer (-84.4 ps) and the 16 x 16 product
into ``u_frame_config.product[31]`` (-95.4 ps). With the slices unfenced their place
follows the merge's bulk from run to run, and with them fenced (T2) the channel overflowed
with the repeaters of the 256-bit result bus. Either way the 10 um channel has to carry
that bus, repeated, over 180 um; a register stage at the spine end of each stream bus, and
fewer, stronger repeaters on M4 and M6, are the next fixes to try.

