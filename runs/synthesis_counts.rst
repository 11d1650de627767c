Synthesis counts
================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) from the RTL as of
commit ``2198bb9`` (the inputs' hashes of each run are in ``build/<level>/stamps/synth``), with RVT, LVT and SLVT cells available and the flow SDC of each level.
Registers are kept as written, so the counts are those of the RTL. The partition was also
synthesized at ``LANES=4`` by a parameter override of the partition alone
(``make synth-partition-lanes4``), for the count only.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area with macros (um2)
     - Standard-cell area (um2)
     - SLVT share of cells
   * - ``bqu_partition``, ``LANES=8``
     - 43,168
     - 12,591
     - 17,868.7
     - 6,632.9
     - 11.7%
   * - ``bqu_partition``, ``LANES=4``
     - 30,570
     - 10,016
     - 16,007.4
     - 4,771.6
     - 6.8%
   * - ``bqu_top`` (partitions as black boxes)
     - 41,986
     - 14,340
     - 9,497.6
     - 7,250.4
     - 1.4%

The macros count 702.2 um2 for each ``fakeram_256x64`` (16 in a partition) and 280.9 um2 for
each ``fakeregfile_128x64`` (8 at the top). The partition at eight lanes is the nearer to the
plan's 65,000 cells, though both are well under it.

``LANES`` therefore stays at 8, the plan's value and the largest the plan accepts. The
partition comes out 34% under the estimate of 65,000 cells because the estimate's 0.13 um2 a
cell does not hold here: the lanes' squarers map to fewer, larger cells. No logic was added to
reach the estimate. The top is 20% over its estimate of
35,000 cells, mostly in the result merge's storage. With 12-beat merge queues (run T6,
commit ``a0ed67f``) the top holds 72,044 cells and 20,544 registers, twice its estimate.

After placement, with scan flops, lockup latches, the scan enable's buffer tree and timing
repair, the partition holds 45,929 cells (8,020 um2) and the top 50,186 cells (9,060 um2),
runs P1 and T3.

The top's netlist is almost all RVT because synthesis judged its clock out of reach. Two
register paths in the RTL are about 345 ps longer than the period by the synthesis estimate,
and with them the whole clock is relaxed:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Logic
     - Slack by estimate
   * - ``u_pts_slice.main_data_q[65]``
     - ``u_binning.checksum_carry``
     - about 40 levels, a 64-bit running sum carried through in one cycle
     - -345 ps
   * - ``u_frame_config.product[1]``
     - ``u_frame_config.product[31]``
     - a 16 x 16 product in one cycle
     - -344 ps

Placement repair rebuilt both (they are not among T3's failing paths), but they keep the
top's synthesis from using faster cells elsewhere, so they should be pipelined in the RTL.

Registers that are not scanned
------------------------------

The scan swap leaves a register plain when it is a synchronizer stage or when it has no scan
twin. The partition has none. At the top:

- the twelve synchronizer stages ``u_clock_reset.u_core_reset_sync.stage{1,2}_q``,
  ``u_clock_reset.u_ring_reset_sync.stage{1,2}_q``, ``u_mbist.u_run_sync.stage{1,2}_q``,
  ``u_ring.u_ack_sync.stage{1,2}_q``, ``u_ring.u_request_sync.stage{1,2}_q`` and
  ``u_tap.u_done_sync.stage{1,2}_q``;
- the 162 registers of ``u_tap``, all on ``tck`` with the asynchronous reset ``trst_n``
  (``dr_shift`` 73, ``status_pass`` 72, ``state`` 4, ``ir_shift`` 4, ``ir`` 4, and
  ``test_mode``, ``tdo``, ``status_done``, ``mbist_run``, ``done_tck_q``).

The full list of each run stands in ``build/<level>/reports/scan_swap.txt``.
