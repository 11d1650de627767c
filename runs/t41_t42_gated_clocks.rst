T41 and T42: gated table write clocks, gated top registers and the spine's grid
===============================================================================

Release 1.0 (partition P9, top T40) misses one sign-off check, the top's static drop. The limits now
share the drop 1.8% at the top and 0.6% in a partition. This record starts from T40's sign-off
reports, follows the RTL change that gates the table macros' write clocks and the top's own
registers, the grid that the drop estimates chose, and the two layouts built on them.

Where T40's power and drop go
-----------------------------

``runs/ir/units.py`` tables the top's own query-window power by unit from T40's sign-off power report
(``power/instances.tsv`` of the whole run), giving the unnamed cells of flat synthesis and repair to
the unit of the first named cells they drive. The partitions are charged apart, 98.49 mW each.

.. list-table:: T40, the top's own power (sign-off run of T40, query window, typical corner)
   :header-rows: 1

   * - Unit
     - Power (mW)
   * - Table macros (8)
     - 65.97
   * - Merge
     - 12.92
   * - Clock tree
     - 10.10
   * - Dispatcher
     - 8.70
   * - Binning unit
     - 5.67
   * - Port stages and slices
     - 3.75
   * - Frame configuration
     - 0.45
   * - TAP and MBIST
     - 0.41
   * - Ring
     - 0.23
   * - All
     - 108.2

.. list-table:: T40, worst drop by class of load (sign-off run of T40)
   :header-rows: 1

   * - Load
     - VDD (%)
     - VSS (%)
   * - Table macros
     - 3.76 (``g_table[1]``)
     - 2.69 (``g_table[6]``)
   * - Spine logic
     - 2.99 (east edge of the spine, y 81 um)
     - 2.18 (``u_merge.pin_data[827]``, north edge)
   * - Mouth logic
     - 0.97
     - 0.94
   * - Partition pins
     - 1.86 (``u_part2``)
     - 1.64 (``u_part2``)

Six tenths of the top's power is the table macros' clock pins, which the Liberty views charge
1.345 pJ an edge on each of the two ports in every cycle. That is why the write clocks are gated.

RTL
---

Commit ``d9710ba`` gates each table macro's write clock with the macro's own write enable as the next
edge takes it (or MBIST's write), and the core reset. The binning unit and the dispatcher got 19 and
21 gates on their register groups without a reset, each enabled by its group's load condition and
the core reset; valid bits and other registers with a reset stay on the free clock. Synthesis gave
39,385 cells against T40's 42,456, because the gated groups lost their enable multiplexers. The
twelve bench runs pass in both simulators, and the function groups of the top's sign-off
(``--only lock,design,bench,coverage,mutants``) pass with 28 of 30 and 19 of 20 mutants caught. The
survivors are the three of release 1.0's kind (a partition query-queue count, a clock gate's test
pin, a macro enable stuck at 1); none is in the new gating logic.

The partition's RTL did not change, but its bench runs the whole chip, so its whole sign-off was run
again against 0.6% with ``--record``: SIGNOFF PASS, 28 checks, drop 0.464% on VDD and 0.474% on VSS,
98.47 mW (P9, commit ``b984a4f``).

The grid
--------

``runs/ir/lever_signoff.tcl`` computes the drop as the sign-off analysis does: the layers'
resistances that it logs, instance powers, the supply pins turned into plain wires, and 2 um
sources at the bump feed points of ``flow/bump_sources.py``. On T40's sign-off database and T40's
power report it reads 2.99%, 3.76% and 1.86% on VDD and 2.18%, 2.69% and 1.64% on VSS at the
logic, the table macros and the partition pins, the sign-off figures exactly. The levers were then
laid by ``runs/ir/grid_levers.tcl`` on the placed top of T41 (gated RTL, T40's grid), and charged
with each table macro at 4.1 mW (its read port alone), 37 mW of other top logic spread by cell
type from T40's report, and each partition at 98.49 mW. The two drop-estimate scripts of earlier
studies (``estimate.tcl``, ``lever.tcl``) feed the grid through the top's supply pins as well as the
bumps, and read the macros about twice and the partitions about half the sign-off figure; they
were not used here.

.. list-table:: Drop estimates on T41's placed top, worst in percent (logic / table macros / partition pins)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - T40's grid
     - 1.93 / 2.18 / 1.83
     - 2.07 / 1.51 / 1.62
   * - bump array shifted half a pitch (columns at the spine's edges)
     - 2.26 / 2.03 / 1.83
     - 1.95 / 1.63 / 1.56
   * - M6 pairs on 5.4 um (was 10.8)
     - 1.35 / 1.52 / 1.82
     - 1.26 / 1.02 / 1.62
   * - M6 on 5.4 um, array shifted
     - 1.48 / 1.38 / 1.83
     - 1.17 / 1.10 / 1.56
   * - M6 on 5.4 um, M5 over the table macros on 2.7 um
     - 1.27 / 1.31 / 1.82
     - 1.26 / 0.91 / 1.62
   * - M6 on 5.4 um, M7 on 2.7 um over the whole die
     - 1.18 / 1.36 / 1.35
     - 1.31 / 1.05 / 1.35
   * - M6 on 5.4 um, M7 on 2.7 um over the partitions only (laid)
     - 1.25 / 1.46 / 1.38
     - 1.35 / 1.09 / 1.35
   * - T40's M6, M7 on 2.7 um over the partitions, M5 on 2.7 um over the macros and the logic
     - 1.46 / 1.69 / 1.38
     - 1.53 / 1.37 / 1.35

The gates alone leave the logic and the table macros near 2%. The partition pins do not move with
the spine's load at all: they need M7 over the partitions. M7 carries almost none of the top's wires
there (under 100 um in each 25 um column on T40), so the partitions got M7 grids of their own on
2.7 um, in step with the core's pairs, which the grid builder stops over a macro whose grid lays M7.
The shifted bump array helps VSS at the partitions but moves the logic's worst point to the spine's
south end, and was not taken.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - After routing and ECO
   * - T41
     - gated RTL, M6 on 5.4 um, partition M7 on 2.7 um, outline of T40 kept
     - setup -50.6 ps, hold +4.8 ps, tightest 133% (west mouth), 9 edges short after repair
     - setup -46.0 ps (``u_part1/res_data[1]`` to ``u_merge.pin_data[257]``, through a hold delay
       cell), hold +6.1 ps, 73 router faults (40 at the west mouth, 33 on M6 beside the north-east
       table macros)
   * - T42
     - T41 with the table macros' pin buffers and gates fed from register leaves
     - setup -50.4 ps, hold +5.0 ps, tightest 135% (west mouth)
     - ECO stopped after 15 minutes, its hold patches reopening 1,100 to 3,300 nets a round

T41's clock tree hung five table macros 40 to 210 ps ahead of their neighbours: the step that hangs
a macro pin's buffer (now also its write gate) on the net above the nearest leaf took, as leaves,
the high nets that feed the binning unit's clock gates and the partitions. Their read data then
needed hold buffers into ``table_rdata``. T42 counts only nets that clock registers as leaves
(setting ``clock_leaf_registers_only``); its macro pins come back to the leaves' arrival, but hold
repair grew from 605 buffers at global routing (T41) to 2,440, 3.0% of the cell area, and the ECO
stage's routing did not converge.

The write gates themselves behave as planned: each sits beside its macro's write pin as an
ICGx4 in SLVT, and the write pin is clocked within 10 ps of the read pin of the same macro (T41,
slow corner: 189 to 418 ps on both pins, pairwise within 6 to 10 ps).

The gated groups' hold: on T41 the hold buffers' endpoints moved into the gated groups. The
dispatcher's ``part_qry_data`` took 348 (the dispatcher 96 in all on T40), the binning unit's
``wr_data`` 124 and ``table_rdata`` 90. The tree builder reports that it balances branches behind
gates against the rest of the tree (``-balance_levels`` changes nothing), yet the gates' own clock
pins arrive 40 to 120 ps ahead of the leaves, so the gated groups' arrivals scatter more than the
free ones'.

The outline
-----------

The gates removed about 2,900 enable multiplexers. Sized at 66% the spine would narrow from 54.432
to 52.704 um, and the die's aspect would fall to 1.589, under the locked 1.592. The outline of T40 is
kept (setting ``spine_width``), and the top's utilization falls to 62.49% against 66% +- 1.5
(``make targets-top`` on T41's floorplan). No outline meets both: 64.5% needs a spine of about
53.0 um, an aspect of 1.590.

T41's whole sign-off run
------------------------

``signoff run signoff/bqu_top.toml`` on T41, with P9's run finished before it. The drop passes; the
layout is not closed. The verdict lines of the failing checks::

    fail slack setup/func/SS: -0.03139 ns (at least 0), scan_in[20] to u_part3/scan_in[2]; 8 of 30938 endpoints miss
    fail slack output_setup/func/SS: -0.010592 ns (at least 0), u_res_port.select1_q[0]$_DFF_P_/QN to res_tdata[16]; 4 of 335 endpoints miss
    fail clocks port_skew/func/SS/clk_core: 0.033356 ns (at most 0.033335), u_res_port.select1_q[5]$_DFF_P_/CLK at 0.3266, mean 0.3599
    fail electrical slew/func/SS: 1 pins over; worst load_slew15258/A 0.3266 ns (at most 0.32)
    fail lvs shorts: 43 shorts: net22845 to pts_tdata[1], pts_tdata[23] to qry_tdata[17], ...
    ERROR rtl: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

``runs/ir/units.py`` on the run's reports:

.. list-table:: T41, sign-off run: the top's own power and the worst drop by class of load
   :header-rows: 1

   * - Item
     - T40 (release 1.0)
     - T41
   * - Table macros (mW)
     - 65.97
     - 33.54
   * - Merge (mW)
     - 12.92
     - 13.00
   * - Clock tree (mW)
     - 10.10
     - 7.97
   * - Dispatcher (mW)
     - 8.70
     - 4.28
   * - Binning unit (mW)
     - 5.67
     - 2.23
   * - Other top logic (mW)
     - 4.84
     - 4.87
   * - Top's own power (mW)
     - 108.2
     - 65.9
   * - Drop at the table macros, VDD / VSS (%)
     - 3.76 / 2.69
     - 1.44 / 1.08
   * - Drop at the spine's logic, VDD / VSS (%)
     - 2.99 / 2.18
     - 1.71 / 1.63 (``u_merge.pin_data`` at the spine's west edge, y 222 um)
   * - Drop at the partition pins, VDD / VSS (%)
     - 1.86 / 1.64
     - 1.37 / 1.34

Each partition is charged 98.47 mW (P9's run). The sign-off figure (1.71%, 1.63%) is close to what
``lever_signoff.tcl`` read on T42's routed layout with the power of a ``--only power`` run (1.48%
and 1.67%); a ``--only power,ir`` run itself charges the partitions nothing, as it did on T38.

The RTL check fails on the gated dispatcher: its entries, each now written by a process of its own
under its own gate, are read as memories (``$mem_v2``), which the check's reader cannot map, and its
second reader stops on the SystemVerilog of ``rtl/bqu_point_store.sv``. Packed entry arrays should
avoid that; it needs another synthesis and layout and was not done.

Not done or not checked
-----------------------

- T41 is not closed (the failures above and 73 router faults, 40 of them at the west mouth and 33 on
  M6 beside the north-east table macros), so flat timing, the figure checks and release 1.1 were not
  made on it. Scan, MBIST and X runs (``make gatesim``), the top's equivalence and the early
  constraint check pass on T41; ``make routed-top`` and ``make flat-timing`` fail.
- Why the gated groups took more hold buffers (605 at T41's global routing, 340 on T40) was not
  settled; the fast-corner arrivals of the gated and free groups agree within 20 ps on T42.
- No bench run covers a frame right after an MBIST run cut by a core reset.
- The port-skew ECO now selects registers by the sign-off's arrival, 31.3 ps ahead at most; on
  T41 it patched one register, and sign-off still found one at 33.356 ps against 33.335.
