P6, P7 and T15: the second pass on both levels
==============================================

The items that the whole sign-off runs on P5 and T14 left, and the runs that addressed them.
Figures of the flow come from its own extraction; sign-off figures name their run.

Partition views without wires (found in this pass)
--------------------------------------------------

Flat timing on T14 read 46.7 ps of hold missing from ``u_binning.wr_slot`` into ``u_part3``,
where the top's timing on the partition's views read none. The views' log showed why: the views
stage extracted the routed partition but never read the extraction back, and timing sees
extracted wires only through SPEF. The fast view gave the partition's clock tree 74 to 115 ps
(``min_clock_tree_path`` and ``max_clock_tree_path``); flat timing traced about 150 ps from the
partition's clock pin to its registers. The views stage now reads the final stage's SPEF. On P7
the fast view gives 148 to 158 ps (minimum) and 191 to 201 ps (maximum), and the top's tree and
repair see the partition's real insertion.

Partition (P6, P7)
------------------

Changes: the views as above; the tree aims at 30 ps of clock-pin slew in the layout constraints
(``set_max_transition -clock_path``, the tree builder's aim then read 23.1 ps), since an aim of
37.5 ps gave 60.45 ps at the typical corner after routing on P5; the ECO stage puts a buffer
before each endpoint left under 6 ps of hold, if its setup slack is over 100 ps (on P6 a buffer
on a port input with a slow driver took 79 ps and missed setup by 38 ps, so that limit came in);
the grid builder feeds rail ends.

P6's whole sign-off (``-j 4``, 60 min) passed slack and clocks, and failed ir: 1.21% of static
drop on VDD against 0.8%, at two SRAM clock buffers on a 4 um rail stub beside an SRAM at
(112.3, 0.27) um, with no strap over the stub. The grid builder's option to feed rail ends
(hook ``pdngen_options.tcl``) put a short M5 strap there for P7.

P7 (make ``gds-partition views-partition``, 8 threads): 52,707 cells, 8,790.9 um2, hold
buffers 4.10% of cell area (P5: 1.83%; the deeper tree and the patch), SLVT 16.8%, tree 265.3 to
284.2 ps with 19.0 ps of skew and 23.1 ps of slew at the registers (flow estimate), six chains of
2,098 to 2,099 flops, utilization 65.76%. After the ECO stage: setup +14.8 ps, hold +2.2 ps; the
patch put 5 buffers in, and 4 endpoints under 6 ps had under 100 ps of setup slack and took none.

T15 (top)
---------

Changes, each from a T14 sign-off item:

- Layout constraints: the scan pins at functional mode's idle budget (a tenth of the period at
  ``clk_core``), which T14's flow did not read, so that ``scan_in[19]`` into ``u_part3`` missed
  by 40.9 ps and ``scan_out[31]`` by 149 ps; reset pins timed for hold against ``scan_clk``
  (T14: -81 ps in shift and capture), the synchronizer bypass false for setup only.
- Scan chains as loops cut beside their pins (``scan_chain_loop``): chain 31 now starts at
  ``u_merge.storage[3][0][120]`` and ends at ``u_merge.storage[3][1][120]``, beside its pins;
  port buffers are no longer held from repair (T14: 438 ps of slew at ``scan_out_buffer_31``).
- North pins keep clear of the M5 straps' vias (T14: 3 shorts to VDD at y = 263.78 um, and the
  only rule of T14's DRC run beyond a stock block's, M3.W.1 at (200.25, 263.78) um).
- HB delay cells freed for hold repair at the top.
- Supply: M9 in bands under the bump columns, M8 2 um on 6 um, the bump array centred on the
  die, feed points under 20 um pads for the drop analysis (``signoff/bqu_top_bumps.toml``, made
  by ``flow/bump_sources.py``). The estimates that chose the grid, and the variants that the
  router could not take, are in ``runs/ir/README.rst``.

Three top runs were stopped in this pass. The first, with wider M5 and M6 straps and M6 and M7
straps over the table macros, left 777 router faults (at the mouths and around the east table
macros; an M6 pair of 0.544 um crossed the channel's top edge). The second, with those narrowed,
left 692, and the logic's M5 straps at 0.216 um still crowded the west mouth. The third, with
M7 straps on 2.7 um over the partitions, read -343 ps at global route: global routing led the
top's wires round the partitions. T15 keeps M5 to M7 as in T14.

T15 (make ``gds-top``, 8 threads, 46 min): placed ``clk_core`` +19.1 ps, after the tree +0.3 ps
(tree 165.8 to 405.7 ps, the partitions' clock pins now seen with their real insertion),
-14.0 ps at global route, and after the ECO stage's routed repair setup +0.2 ps and hold +4.2
ps. 77,109 cells, 11,746 um2, hold buffers 1.85%, SLVT 12.8%, utilization 65.05%, channel
9.804 um, eight chains of 2,128 to 2,129 flops. The detailed route stopped after 4 rounds at
385 faults; the routed repair's reroutes left 5 shorts on M2 and M4 at the west mouth (x 24.4
to 25.9 um), against 13 on T14. The north pins no longer meet VDD.

Sign-off of P7 (whole run, ``-j 6``, 51 min, ``--record``): **SIGNOFF PASS**, 27 checks: setup
+21.1 ps, hold +5.1 ps, power 146.3 mW, ir and clocks pass.

Sign-off of T15 (every check but drc, ``--only``, 32 min): 21 groups pass, levels (P7's passing
run judged the GDS that the top reads), electrical (the scan-out slew of T14 is gone) and clocks
among them. Misses, all in ``signoff/pending``:

.. code-block:: text

   slack   setup -3.1 ps (SS) pts_tdata[32] -> u_pts_port.beat_q[32], 2 endpoints
           hold -67 ps (SS, shift and capture) ring_in_addr[0] -> u_ring.ring_out_addr[0],
           51 endpoints in shift, 316 in capture: the tester budget of the ring inputs
   ir      drop/VDD 4.85%, drop/VSS 5.53% (at most 1.6), at u_binning.g_table[1] and [7]
   lvs     5 shorts; routing: 5 shorts on M2/M4 at the west mouth
   crossings  u_ring.shadow_radius[12] (clk_ring) ends chain 24 at scan_out[24]

The crossing is listed in the configuration since (``u_ring.*`` to ``scan_out*``, static) and
was not run again. The DRC deck was not run on T15; on T14 it ran on 238 of the die's 1188
windows (61 min) and found one rule beyond a stock block's, M3.W.1 at the north-pin clash that
T15 removes.

Flat timing on T15 with P7 (``make flat-timing``, 18 min): -9.7 ps setup and -36.8 ps hold,
the worst hold now inside ``u_part0`` into an SRAM from its request register, which the
partition's own sign-off passes; the cause was not found in this pass.

Next: the ring inputs' and the stream inputs' scan-mode budgets in the layout constraints;
the west mouth's last shorts beside the M5 pair at x = 24.4 um; the table macros' supply (their
Liberty power is 8.3 mW against the 2.0 mW of the specification, and the wider straps that
halved the drop left router faults); the flat hold inside u_part0; the DRC deck on T15.
