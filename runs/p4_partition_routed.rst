P4 and P5: the partition through the clock tree, routing and GDS
================================================================

P4 was the first run of ``bqu_partition`` through the stages after placement (``flow/cts.tcl``,
``grt.tcl``, ``route.tcl``, ``eco.tcl``, ``final.tcl`` and the GDS merge), and the first whole
sign-off run of a routed level. P5 is the same flow with the fixes that the sign-off run asked
for. Both use 8 threads; each whole flow from synthesis to views took under five minutes.

Clock tree
----------

The SRAM clock pins are taken off the tree while it is built, since the tree builder would put
the 16 macros on a branch of their own, clocked well ahead of the registers that feed them.
Hung straight on the nearest leaf, a macro's long clock wire took that leaf's slew to 190 ps
and clocked the macro 110 ps late. Each pin now gets a BUFx4 of its own beside it, fed from the
net above the nearest leaf. The tree is SLVT buffers estimated on M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4, SRAMs on leaves
     - P4, SRAM buffers
     - P5
   * - Insertion delay (slow corner, ps)
     - 197.6 to 217.3
     - 197.6 to 217.3
     - 218.1 to 236.4
   * - Tree skew (ps)
     - 19.7
     - 19.7
     - 18.4
   * - Hold-buffer share of cell area after the tree
     - 2.88%
     - 2.36%
     - 2.07%

Routing
-------

The first detailed route stopped at once: 2,224 SRAM pins had no access point. The pins are
as wide as an M4 wire, and the macros stood off the M4 track grid. Each macro is now moved by
less than a track pitch so that its pins' centres lie on tracks. The next route left 76
faults, all at the east edge, where port pins on M6 lay between the M6 supply straps. With the
ports on M4 alone the partition routes with no fault in four rounds.

The routed stages at first read no wires at all, because an extraction reaches the timer only
through SPEF. The ECO and final stages now write and read their SPEF. In P5 the route read
+11.7 ps of setup and -0.3 ps of hold at the slow and fast corners, and the ECO's routed
repair brought hold to +5.5 ps.

.. list-table::
   :header-rows: 1

   * - Stage (P5)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Hold buffers
   * - Placement
     - +19.0
     - -10.0 (ideal clock)
     - 46,799
     - 0.01%
   * - Clock tree
     - +11.7
     - +4.1
     - 49,823
     - 2.07%
   * - Global route
     - +8.8
     - +5.1
     - 51,435
     - 3.41%
   * - Final (extracted)
     - +11.7
     - +5.5
     - 52,544
     - 4.33%

The final router DRC check found no violation, global routing had 3.3% of the die above 100%
and no overflow, and the six scan chains are 2,098 to 2,099 flops long.

Sign-off run on P4
------------------

The whole run took 36 minutes. Apart from the pending rows that the routed layout now passes,
and the testbench, which picked up an unfinished change of the top's RTL from the working
tree, it found four real faults:

.. code-block:: text

   fail pins: 44 supply pins are on no net of their kind (global_connect ties cells that
     were added late): clkbuf_sram_0/VDD, ...
   fail wells: 624 n-wells reach no tap (fill every row): 152.037,117.99 um, ...
   fail port_buffers: 10 ports meet logic with no buffer or pad between: cfg_radius_sq[22], ...
   fail synth/test=workload: fails from seed2: Assertion failed in
     bqu_tb.dut.u_pts_slice.g_skid.g_staged.a_room

The lockup latches and the SRAM clock buffers are made after the grid's global connection, so
both stages now call ``global_connect`` after making them. The n-wells without taps are the
rows of the 10 um channels between SRAM pairs, which the tap step leaves bare, and
``flow/bare_rows.tcl`` now taps them. ``buffer_ports`` now runs before placement. The
assertion fires in runs from a random start state, before the first reset reaches the slice,
and stays listed in ``signoff/pending`` until the assertions wait for a reset.

Slack, corners, parasitics, crossings, equivalence, the RTL check, DRC, clocks and power passed
on P4. Its figures line read setup slack 17.4 ps, hold slack 2.2 ps and 142.5 mW.

P5 carries these fixes, and also buffers the six ``scan_out`` ports behind their end latches
and fills under the half-density strips beside the SRAM pins. The n-wells without a tap had
not been bare rows: the channel rows between SRAMs carry end taps, but the 2 um strips kept for
hold buffers took no filler, which cut each channel row's n-well into three. The final stage
now removes the placement blockages before filling.

``make routed-partition`` passes on P5 (constraints of four modes, macros, supplies, routing,
DRC and slack). Its flow timing after the routed repair is +4.0 ps of setup and +5.1 ps of
hold, with 1.83% of the cell area in hold buffers, a tree of 225 to 247 ps and 21.5 ps of
skew.

Sign-off run on P5
------------------

The whole run (``signoff run signoff/bqu_partition.toml --record``, 27 minutes) passed 25
groups, among them lvs, drc, ir, power, gatesim, equiv, rtl, crossings, coverage and mutants.
It failed two, each by less than a picosecond, and both are listed in ``signoff/pending``:

.. code-block:: text

   FAIL  slack        68 of 72 items passed
     fail hold/func/FF: -0.000428 ns (at least 0), wr_data[39] to wr_data_q[39]$_DFF_P_/D;
       4 of 26451 endpoints miss, by 0.001 ns in all
   FAIL  clocks       16 of 20 items passed
     fail slew/func/TT: 60.449 ps (at most 60), u_query_queue.g_entry[7].entry_q[25]$_DFF_P_/CLK;
       4 of 12597 pins over
   figures: ... setup_slack_ns=0.013287 hold_slack_ns=-0.000428 power_mw=142.13 ...

The flow's own hold margin of 5 ps at the routed repair was not enough at one input port, and
the tree's slew target at the slow corner leaves four leaves just over the typical-corner
limit. Both want a change at the clock tree stage (a tighter slew aim) and a larger hold margin
at the port registers; since the partition's views feed the top, that change waits for the
next pass. The figures of the run are in ``runs/signoff.csv``.
