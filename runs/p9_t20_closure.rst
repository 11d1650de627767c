P9 and T20 to T27: the closure pass
===================================

This pass takes the design to the limits of its first revision: the macros charged their Liberty
power alone, the outline of 1.6:1 within 0.5%, the merge's slack in the partitions (run Q1), the
dispatch's reads defined (run E2), and a top supply grid rebuilt from the bumps. The partition
was laid out again as P9 and signed off; the top took eight layouts (T20 to T27) to find a grid
that the router could take.

Drop at the top with the new limits
-----------------------------------

Without the added estimates the top's load falls from 714.8 mW to 508 mW (113.5 mW of its own and
98.3 mW a partition). Two sign-off runs of ``--only power,ir`` on T17's layout and on T20 show where
the drop went:

.. list-table::
   :header-rows: 1

   * - Layout and partition power
     - VDD (%)
     - VSS (%)
     - Worst at
   * - T17, old limits, partitions 146.3 mW (whole run of the third pass)
     - 4.85
     - 5.53
     - table macros
   * - T17, new limits, partitions 0 mW
     - 3.27
     - 3.84
     - table macros
   * - T20, new limits, partitions 0 mW
     - 1.36
     - 1.39
     - table macro, clock buffer
   * - T20, new limits, partitions 98.3 mW (``power.macro_mw`` in a trial configuration)
     - 1.87
     - 1.75
     - table macro ``g_table[4]``, clock buffer at the spine's foot

In both runs with 0 mW the partitions were not charged at all: the top takes a partition's power
from that partition's own sign-off run, and only from a run that passed whole on the same GDS and
RTL. The power-only run of the partition that stood in the build folder did not qualify, so the
analysis charged the partitions nothing and said so only in a note. That is also the cause of the
two readings on T17's layout in the third pass: the first whole run of the top (4.01% and 4.66%)
found no passing partition run on the rebuilt GDS, which its levels check reported, and charged the
partitions nothing; the second (4.85% and 5.53%) followed the partition's whole run and charged
146.3 mW each.

The partition's own drop on P9 is 0.46% on VDD and 0.47% on VSS against its 0.8%.

Partition P9
------------

The partition's result queue holds ten beats (run Q1), and its aspect is 1.445 so that the top
comes out at 1.6:1. P9 (``make gds-partition`` on commit ``91c22e9``) has 55,380
cells, a die of 185.328 x 128.250 um (23,768 um2 against the goal of 24,000), six chains of 2,184 to
2,185 flops, flow slack +4.4 ps setup and +4.3 ps hold, and no router marker. Its whole sign-off run
(``signoff run signoff/bqu_partition.toml -j 6 --record``, 26 minutes) ends in SIGNOFF PASS with 28
checks: setup +3.8 ps (``cfg_radius_sq[3]`` to ``radius_sq_q[3]``), hold +4.5 ps, 98.5 mW, drop
0.46% and 0.47%, lines and branches 100%, mutants 28 of 30 and 19 of 20.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1271 s
   PASS  goals        die_area_um2 23768 (at most 24000)
   SIGNOFF PASS bqu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top grids T20 to T27
--------------------

T20 laid grid d6 of the estimates (``runs/ir/README.rst``) on the RTL of T17: bumps in a
checkerboard (23 VDD, 22 VSS), M9 in interleaved 2 um pairs on 6.25 um (an eighth of the bump
pitch, so that every pad sees three straps of its net), M7 pairs on 5.4 um, and M5 over the table
macros on 0.54 um. It routed with 737 router markers, of which the ECO stage left 33 (553 of the
first ones at the west mouth), setup +9.7 ps and hold -8.8 ps in the flow. Its drop is the
1.87% and 1.75% of the table above, every load close to the limit (logic 1.76% and 1.75%,
partition pins 1.74% and 1.64%, table macros 1.87% and 1.63%).

The estimates then gave two levers: M7 on 2.7 um for the partitions' pins and the spine's cells
(e1, e5, about 12% off), and M6 on 5.4 um for the table macros (e4, a third off). On the RTL of
Q1 and E2 the spine is 54.9 um wide, where T17's was 66.1 um, because the merge's queues left it;
the macro columns and the partitions' wires that cross them did not shrink. Every grid with dense
straps over the table macros overflowed global routing there:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid (beyond T20's)
     - Global route
     - Result
   * - T21
     - M6 on 5.4 um, M7 on 2.7 um
     - 38 M6 edges over, tightest 159% at the east table macros, setup -290.8 ps
     - stopped in detailed routing
   * - T22
     - M7 on 2.7 um
     - 22 M6 edges over, repair left 20,098, setup -251.6 ps, hold -97.9 ps
     - stopped in detailed routing
   * - T23
     - T22 without M7 straps in the corridors beside the table macros
     - 78 edges over, repair left 8,674, setup -233.8 ps
     - stopped
   * - T24
     - M7 on 5.4 um (T20's grid, corridors kept clear)
     - 30 edges over, tightest 140% over the west table macros, setup -163.0 ps
     - 3,921 router markers after six rounds, stopped
   * - T25a
     - T24 with M5 over the table macros on 5.4 um (T17's)
     - 4 edges over, tightest 125%
     - routed clean, setup -76.4 ps, hold +6.1 ps
   * - T27
     - T24 with M5 over the table macros on 1.08 um, setup margin 25 ps
     - repair left 2,292, setup -250.1 ps
     - stopped
   * - T26
     - T25a with a setup margin of 25 ps in the repairs
     - 80 edges over (west mouth 123%), setup -50.4 ps
     - routed clean, setup -12.1 ps at ``res_tdata[149]``, hold +6.1 ps

The dense M5 over the table macros is what the narrower spine could not take: with it (T24, T27)
the repairs after global routing piled buffers into the overflow and detailed routing did not
converge; without it (T25a, T26) routing was clean. The table macros then reach M6 only through
two M5 straps each, as in T17.

Port budgets and the mouths' supply
-----------------------------------

T26's last miss was the result bus: ``u_res_port.select1_q`` drives the 256-bit output mux, whose
wires run 185 um to the east pins. T28 clocked the eighteen ``u_res_port.select*`` registers from
the net above their leaf (``early_clock_registers``) and ended with setup +6.9 ps and hold +6.1 ps
in the flow and no router marker. Its drop, read on T26 (same grid) by ``--only power,ir``, showed
a fault of this pass's own making: both mouths' cells at 33.7% and 36.9%. T21 had added an M6
obstruction over the channel, which also removed the pair of M6 straps that runs along the
channel's middle. T17 had them, and they are the mouths' only path from their M5 straps to the
grid above. T29 took the obstruction out and got the straps back.

T29's west stream inputs then missed by 144.6 ps at global routing. Two causes were read off its
databases. The constraints are read before global routing, so the port budgets' reference
register (the register nearest the mean clock arrival) was picked on placement's estimate: a
result-slice register behind a clock gate, which sat at the mean there (239.3 against 238.8 ps)
and 13 ps after it once global routing's parasitics were in (403.9 against 391.1 ps). And the west
port stages were clocked about 30 ps before that mean. Reading the constraints again after each
stage's parasitics are in (``reread_constraints``, top only, since P9 was signed off without it)
is T31; it took the same placement from -144.6 to -76.8 ps at global routing, the rest being the
result bus again.

An alignment of the port stages' clock leaves to the mean at global routing was tried on T29's
placement (T30) and inserted no buffer: every port-stage leaf was within 8 ps of the mean on
global routing's parasitics when measured there. It was not kept.

T31 and its sign-off
--------------------

T31 is what the committed flow builds (CI's flow rebuilt it in 2,602 s). It has 60,760 cells
(9,727.8 um2), a die of 425.520 x 266.490 um (1.597, 113,398 um2), utilization 64.64% of the
spine and mouths, a channel of 9.798 um, and eight chains of 1,742 to 1,743 flops against the
partition's 2,184. The router left 29 markers, the ECO stage 17, 14 of them shorts at the west
mouth's inner edge (x 23.5 to 23.8 um, between stream inputs and their neighbours on M2 and M4),
and the flow read setup -41.4 ps and hold +6.1 ps.

A run of every sign-off check but the DRC deck (``signoff run signoff/bqu_top.toml --only
<all but drc> -j 6``, 36 minutes, on commit ``43cfe0f``) ends in SIGNOFF FAIL: 23 checks pass;
routing, lvs, slack, clocks and record fail; ir is open; drc was not run.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed: 14 shorts (_043881_ to pts_tdata[21], net19 to pts_tdata[33], ...)
   FAIL  slack        99 of 105 items passed
         fail setup/func/SS: -0.019491 ns, pts_tuser[0] to u_pts_port.ready_q$_DFF_P_/D; 11 of 30919 endpoints miss
         fail output_setup/func/SS: -0.015938 ns, u_res_port.select1_q[4]$_DFF_P_/QN to res_tdata[139]; 2 of 335 miss
   OPEN  ir           fail drop/VDD: 3.4524 % (at most 1.6), 24.2 mV at u_binning.g_table[0].u_ram.u_macro
                      fail drop/VSS: 2.677 % (at most 1.6), 18.7 mV at u_binning.g_table[6].u_ram.u_macro
   FAIL  routing      4 of 9 items passed: the shorts above, and end-of-line rules on M2
   FAIL  clocks       fail port_skew/func/SS/clk_core: 0.039785 ns (at most 0.033335),
                      u_res_port.select1_q[4]$_DFF_P_/CLK at 0.3211, mean 0.3609; 3 of 698 port registers over
   FAIL  record       11 of 21 items passed (runs/signoff.csv holds T17's top figures)
   SIGNOFF FAIL bqu_top (not signed off): 23 passed; failed: routing, lvs, slack, clocks, record; open: ir; not run: drc

The clocks failure is this pass's own: the result select's registers, clocked from the net above
their leaf so that the result outputs meet their budget (T28), stand 40 ps before the mean clock
arrival, where port registers may stand 33 ps off it. Every other check that ran passes, among them
goals (die area and aspect), equiv (the top's proof with every x free), the
bench, coverage, mutants, gatesim, crossings, clocks, electrical and power (508 mW in all, each
partition charged the 98.49 mW of its own run). The drop's make-up: table macros 3.45% and 2.68%,
logic 2.41% and 2.32%, partition pins 1.87% and 1.69%. Against T17 on the same limits the
checkerboard took VSS down by more than a point; the table macros, on T17's M5 straps, are where
the limit is missed.

T32 kept M7 off the west mouth to clear its shorts; global routing then led a query input round the
mouth and read -447.1 ps, so it was stopped.

What this pass leaves
---------------------

- The static drop at the top (``bqu_top:ir``). Three grids have been tried: the gated macros of
  T18 and P8 (timing and the clock slew limit missed), the checkerboard with dense straps over the
  table macros and the spine (T21 to T24 and T27, unroutable in the narrower spine), and T31's
  routable checkerboard (3.45%). The table macros need their M4 rails strapped densely, which the
  partitions' wires over the macros cannot share with M5 at this spine width; moving the table
  macros off the partitions' port edges, or widening the corridors, is the next step.
- Setup at the west stream inputs and the result outputs, and the west mouth's shorts. The port
  budgets follow the mean clock arrival, which moved by up to 70 ps between layouts that differed
  only in the grid, so each rebuild moved the port paths' slack by tens of picoseconds; T28 met
  both (sign-off setup +19.2 ps and hold +3.3 ps by ``--only slack``) with the channel's M6 straps
  missing, which cut the mouths off the grid.
- The result select's early clock breaks the port-skew rule (40 ps against 33 ps); without it the
  result outputs miss setup. The result bus needs its select registers placed nearer the east mouth,
  or a register stage there, which is an RTL change.
- The top's utilization is 64.32% by the targets check (66% +- 1.5): the narrower spine is snapped
  up to the next 0.432 um.
- The DRC deck was not run on T31, and no whole top run was recorded; ``runs/signoff.csv`` keeps
  T17's top figures.
- CI's top flow now takes 43 minutes, most of it the ECO stage's detailed routing at the west mouth.
