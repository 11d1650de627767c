T18, P8 and T19: SRAM clock gates against the top's static drop
================================================================

The top's only open sign-off item is its static drop (1.6% allowed). We first read where the
drop comes from, then tried clock gates on the SRAM macros, which cut the design's power by a
quarter. The trial layouts missed timing and the partition's clock slew, so the gates were
taken out again (``8db121e``) and the design stays at P7 and T17. The work is recorded here
because it shows what the drop needs.

Where the drop comes from
-------------------------

T17 and P7 were rebuilt from the committed files on a new machine with the same results as
before (T17: 76,358 cells, flow setup +0.1 ps and hold +2.7 ps). ``signoff run
signoff/bqu_top.toml --only power,ir -j 4`` on it read 714.8 mW and a drop of 4.85% on VDD and
5.53% on VSS, the figures of T17's second whole run. Of the 714.8 mW, 667.2 mW is macros: each
partition counts with its own run's 146.3 mW, of which 115.0 mW is its 16 SRAMs, and each table
macro draws 10.3 mW (8.3 mW of Liberty power and the 2.0 mW that the configuration adds).
Nearly all of a macro's Liberty power is its clock pins, 1.345 pJ an edge on each, so a macro
clocked in every cycle draws about 4 mW a clock pin whether it is accessed or not.

The sign-off run's voltage files put the worst drop at each kind of load as follows:

.. list-table::
   :header-rows: 1

   * - Load
     - VDD drop (%)
     - VSS drop (%)
   * - Table macros
     - 4.85 (``g_table[1]``)
     - 5.53 (``g_table[7]``)
   * - Top cells
     - 3.90 (clock leaf buffer at x 246.4 um, the spine's east edge)
     - 4.57
   * - Partition pins
     - 3.01 to 3.35
     - 2.81 to 3.91

The table macros are the worst, but every load is well over 1.6%.

The gates
---------

Commit ``9789197`` put an integrated clock gate (ICGx1) in front of each macro clock pin, which
is enabled by the macro's own enable. The two-port table macros got one gate on each port. The
clock tree step held each gate's clock input off the tree and hung it beside the macro pin on
the net above the nearest leaf, where the macro's own clock buffer used to stand. The twelve
bench runs passed in both simulators.

- T18 was the top with its table macros gated, built on P7's views. Its flow figures were setup
  -8.5 ps and hold +2.4 ps, with hold buffers at 2.24% of cell area. ``--only power,ir`` read
  664.2 mW, 1.93 mW of Liberty power in each table macro (8.3 mW before), and a drop of 3.27% on
  VDD at ``u_part3`` and 3.89% on VSS at ``u_part2``.
- P8 was the partition with its SRAMs gated: 55,654 cells, setup +0.7 ps, hold +4.8 ps and hold
  buffers at 6.81% of cell area (just under their 7% bar). Its whole sign-off run ended in
  SIGNOFF FAIL, with 25 checks passed. Power fell to 107.1 mW (115.0 mW of macros became 76.3 mW)
  and its own drop was 0.59%. Two checks failed, and both verdict lines follow::

      fail slew/func/SS: 16 pins over; worst u_store.g_bank[4].g_half[1].u_sram.u_access_gate.u_cell/GCLK 0.4104 ns (at most 0.32)
      fail setup/func/SS: -0.014729 ns (at least 0), cfg_radius_sq[6] to radius_sq_q[6]$_DFF_P_/D; 5 of 26467 endpoints miss

  An ICGx1 alone is too weak for a macro clock pin. The setup miss is an input port path that
  moved with the placement.
- T19a was the top with both levels gated (P8's views). It read -197.1 ps of setup at global
  routing (``u_pts_port.beat_q[61]``, a west stream input) and -127.1 ps of hold, and was
  stopped in the ECO stage.
- T19b was T19a with the top's M7 straps on a 5.4 um pitch in place of 10.8 um. It reached GDS
  with setup -58.8 ps, hold -94.2 ps and 30 router markers. The markers were on M2 and M4 at
  the west mouth (x 23.9 to 26.6 um). The worst setup path runs from a table macro's read to
  its BIST compare register (``g_table[2].mismatch``, -49.7 ps), where the gated clock reaches
  the macro late. The worst hold path ends on the ring reset synchronizer in ``scan_clk``.

Drop estimates
--------------

These come from the open layout tool's drop analysis on the routed databases of the sign-off
runs above, with the same sources and layer resistances. They are estimates for planning, not
sign-off figures. With T17's grid and the table macros at 4 mW (gated), the drop was 3.27% on
VDD and 3.89% on VSS. That is the figure the sign-off run later gave on T18. With the partitions
at 100 mW as well it was 2.28% and 2.68%. Powers at the requirements' estimates alone (2.0 mW a
table macro, 79 mW a partition, with no Liberty macro power) gave 1.79% and 2.11%. We then
rebuilt T18's grid in the database (signal wires removed) with the partitions at 107 mW, and
read VDD only, since the rebuilt VSS grid left the first row's rails at the spine's east edge
unconnected:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop (%)
   * - T17's grid
     - 2.42
   * - M7 straps on a 5.4 um pitch
     - 1.85
   * - M7 straps 1.088 um wide on 10.8 um
     - 2.18
   * - Pads taken as 30 um, not 20 um
     - 2.09

So the top's 1.6% needs gated macros and more M7 over the partitions and the spine. The
gates need a stronger drive at the macro pin, or a buffer after them. The top's timing must
then be closed again, at the west mouth and at the table macros' BIST compare.

Not checked
-----------

VSS was not estimated on the rebuilt grids. T19a was not routed. Neither the sign-off timing of
T18 nor that of T19b was run. Equivalence was not run on the gated netlists, and the gated RTL
was not run through the mutant check.
