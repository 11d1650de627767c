T8 to T10: the top after the timing fixes of its RTL
====================================================

The RTL fixes after run T7 (commits ``8091cbb`` to ``2d1314e``, ``8ca17a1``) pipelined the
frame radius square and the pass checksum, moved the origin distances a stage later, gave
each stream port a reset copy of its own, and sent the result bus from a plain register.
Synthesis no longer judged the clock out of reach, and the top's registers fell from 20,545
to 16,637. All three runs use the flow as committed, with P3's partition views.

T8 (commit ``8ca17a1``) was short by 121 ps on ``clk_core``, from ``res_tready`` through 150
ps of repeaters to the enables of the east slice's 258-bit data registers. T9 fenced the east
slice into its mouth: global routing reached 700% of capacity there (36% of the die over 100%)
and the miss grew to 124 ps, because three 258-bit registers do not fit a 10 um strip. The fix
was in the RTL instead (``2ec1ab9``): the slice's data registers sit behind clock gates, so the
port's ready drives three gate enables, and the skid's data select no longer uses the ready.

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
     - T8
     - T9
     - T10
   * - ``clk_core`` WNS (ps)
     - -181.8
     - -121.0
     - -124.0
     - -83.1
   * - Worst path
     - reset gating, checksum
     - ``res_tready`` to the east slice
     - the same, fenced
     - ``pts_tuser[0]`` to the west slice's open level
   * - Die (um)
     - 444.5 x 263.8
     - 429.0 x 263.8
     - 429.0 x 263.8
     - 429.0 x 263.8
   * - Utilization as the plan defines it
     - 65.67%
     - 65.6%
     - 65.96%
     - 65.58% (65.31% by the target check)
   * - Global route, share of the die over 100%
     - 3.3%
     - not kept
     - 36.2%
     - 3.4%
   * - Top scan chains (partition's 2,098)
     - 2,547
     - not kept
     - not kept
     - 2,057 to 2,058

T10 still misses the target of -33 ps. Its failing ``clk_core`` paths start at the west
inputs, whose external delay of 365 ps (points) or 270 ps (queries) leaves about 280 ps, of
which the wire from the west pins to the slices in the spine takes 190 ps before any logic.
The cure is a plain register stage at the west mouth, as the result side has. It moves the
ports' one-cycle close after ``pts_tlast`` and the last centroid by a cycle, so the phase
control has to decide a cycle earlier; that change is not made yet. The all-group figures in
``build/bqu_top/reports/place_summary.txt`` (-21 ns) come from a test-mode bound through the
ideal clock network before the tree and are not core paths.

``make targets-top`` passes on T10 (``checks/placed_targets.tcl``): pins by edge, result
pins on M4 and M6, partitions 1 and 3 mirrored, a 9.804 um plain channel, four table macros
on each side of the crossing, eight chains of 2,057 to 2,058 flops, every scan flop chained.
The early sign-off run passes its constraint part on the top's synthesized netlist.
