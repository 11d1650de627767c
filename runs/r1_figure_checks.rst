R1: figure checks of the placed, clock-tree and routed databases
================================================================

The figure checks in ``checks/figures/`` read a level's saved DEF in OpenROAD with the kit's LEFs
and Liberty, print one line per figure and end in a PASS or FAIL verdict against the
specification's target. They never rebuild a stage, and a missing DEF fails. The stage is a make
variable, so the same targets run on ``4_place`` now and on ``6_final`` once both levels route.

.. list-table::
   :header-rows: 1

   * - Target
     - Figures and verdict
   * - ``figures-floorplan-LEVEL``
     - Utilization as the plan defines it, judged on ``2_floorplan`` (the scan-inserted netlist),
       66% within 1.5 points; the stage's own cell density beside it; at the top the plain
       channel (at most 10 um) and the spine's width and free width
   * - ``figures-slvt-LEVEL``
     - SLVT cells by count (under 35%) and by area, and at the top for the top with four
       partitions
   * - ``figures-hold-LEVEL``
     - Cells named ``hold*`` as a share of cell area (under 7%); fails while the database has no
       clock tree, because hold repair follows the tree
   * - ``figures-chains-LEVEL``
     - Chains traced from ``scan_in[i]`` to ``scan_out[i]``: count, ends, flops chained, balance
       (1%), and at the top no chain longer than the shortest partition chain
   * - ``figures-clocks-LEVEL``
     - Insertion delay and skew per clock in ``func`` and ``shift`` with propagated clocks at the
       slow corner, from the stage's SPEF where it exists; fails without a built tree
   * - ``figures-power-LEVEL``
     - Power in the workload run's query window and over the first MBIST run, and their ratio
       (MBIST must be lower)
   * - ``figures-partition``, ``figures-top``
     - Every check of the level, each to its own verdict
   * - ``figures-selftest``
     - Every check on a doctored input, which must fail on the doctored item

Logic cells are the standard cells less taps, end caps, fill and decaps. A clock tree counts as
built when no net that reaches a register's clock pin drives more than 100 sinks; before the
tree the root nets drive over 1,500. Skew is the timer's latency difference on timed paths less
CRPR, without the uncertainty that its report adds. The specification sets no skew or insertion
target, so the check holds skew to the 50 ps that the boundary budget of the constraints
document allows between two trees (``SKEW_TARGET_PS``), and insertion is reported only.

Power takes its activity from the RTL testbench. ``checks/figures/power_bench.sv`` instantiates
the testbench and writes a SAIF from the simulator over the query window, whose times come from
a first workload run (``FIGURE query_start_ns`` 6,573.720 to ``query_end_ns`` 7,984.974), or
over the first MBIST run (1,771.9 to 3,484.2 ns). ``activity.py`` maps the registers through the
synthesis register map onto the netlist's flops, and the macro outputs and inputs by name. The
timer propagates that activity through the logic at the typical corner. Every macro is charged
as active in both windows (3.0 mW a 256x64 macro, 2.0 mW a 128x64 two-port macro), as sign-off
power does, so the ratio compares logic power with equal macro charges. Partition 0 stands for
all four partitions.

Databases
---------

R1 ran on the databases below, named by the first 12 digits of the DEF's SHA-256. The checks
ran as in state ``7b3a705``, and the testbench and RTL behind the activity are those of state
``4fe3569``. These, and state ``f7bef8c`` below, were working states that did not land in the
history. Their objects are not in the repository, so their files can't be compared with a
landed commit. The figure checks, and the chain trace that passes inverters, first appear in
the history in ``a847254``.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - DEF
   * - ``bqu_partition``
     - ``2_floorplan``, ``4_place``
     - ``5ba80cce4652``, ``d3535b5f65d1``
   * - ``bqu_partition``
     - ``5_cts``, ``6_final``
     - ``373fec6c9a1d``, ``6bc339dda81a`` (with ``6_final.spef``)
   * - ``bqu_top``
     - ``2_floorplan``, ``4_place``
     - ``a05948c2ad2e``, ``26cb7f64fc56``

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - Partition ``4_place``
     - Partition ``5_cts``
     - Partition ``6_final``
     - Top ``4_place``
   * - Utilization, scan-inserted (66% +- 1.5)
     - 65.76%
     - 65.76%
     - 65.76%
     - 65.72%
   * - Cell density at the stage (reported)
     - 67.82%
     - 71.29%
     - 72.11%
     - 70.00%
   * - Plain channel (at most 10 um)
     -
     -
     -
     - 9.804 um
   * - Spine, width and free width (reported)
     -
     -
     -
     - 65.232 um, 44.512 um
   * - SLVT share of cells (under 35%)
     - 9.13%
     - 9.57%
     - 10.36%
     - 7.67%, design 8.78%
   * - SLVT share of area (reported)
     - 6.36%
     - 7.58%
     - 8.22%
     - 5.60%, design 6.18%
   * - Hold buffers, share of cell area (under 7%)
     - **FAIL**, no tree (22 cells, 0.022%)
     - 3.259% (3,390 cells)
     - 4.380% (4,730 cells)
     - **FAIL**, no tree (1 cell)
   * - Chains, flops (within 1%)
     - 2,098 to 2,099, 0.048%
     - 2,098 to 2,099
     - 2,098 to 2,099
     - 2,128 to 2,129, 0.047%
   * - Top chains against the partition's 2,098
     -
     -
     -
     - **FAIL**, 2,129
   * - ``clk_core`` insertion, skew (50 ps)
     - **FAIL**, no tree
     - 203.6 to 296.4 ps, **FAIL** 107.0 ps
     - 187.7 to 273.3 ps, **FAIL** 102.2 ps (SPEF)
     - **FAIL**, no tree
   * - Power, query and MBIST windows (MBIST lower)
     - 112.76 and 89.46 mW, ratio 0.793
     - 81.37 and 54.55 mW, ratio 0.670
     - 81.66 and 54.50 mW, ratio 0.667 (SPEF)
     - 48.77 and 26.50 mW, ratio 0.543, **FAIL** (activity on 91.4% of registers)

Some lines from the reports::

  pass hold_buffers   3390 cells named hold*, 275.2 of 8443.4 um2, 3.259% of cell area (under 7.0%)
  FAIL clk_core       12613 register clock pins, insertion 203.6 to 296.4 ps, spread 88.5 ps,
                      skew on paths 104.1 ps setup and 107.0 ps hold (at most 50.0)
  FAIL chain_vs_partition   longest top chain 2129, shortest partition chain 2098
  pass mbist_below_query    MBIST 54.548 mW against query 81.373 mW, ratio 0.670 (below 1)

What fails
----------

The placed databases have no clock tree, so the clock and hold checks fail on both levels at
``4_place``, as they must. On the partition's tree (``5_cts``) the skew misses 50 ps. The worst
hold pair ends at an SRAM's clock pin, which the tree reaches about 85 ps after the registers
that feed it (latest arrival 290.9 ps at ``u_store.g_bank[1].g_half[0].u_sram.u_macro/clk``),
and the worst setup pair ends at a clock gate's clock pin, which sits early in the tree. Whether
50 ps is the right bound at gates and macros is open, since the specification names no skew
target.

The current top has 17,029 scan flops in eight chains of 2,128 and 2,129, which are longer than
the partition's shortest chain of 2,098, so the test time would be set by the top. Eight chains of
2,098 hold at most 16,784 flops, 245 fewer than the top has.

The first run of the chain check stopped every partition chain short, because repair had put
inverters on the scan paths of the ``4_place`` database and the trace only passed buffers. The
trace now passes inverters too (state ``f7bef8c``, in the history from ``a847254``), as the
routed partition also needs.

Power
-----

Before the tree, each root net drives over 1,500 clock pins, and at that net's slow slew the
flops' internal power dominates (51 mW of sequential power in the query window). On the
partition's tree this falls to 15.5 mW, and the logic takes 33.4 mW in the query window against
6.5 mW during MBIST, so the MBIST run is the lower one by a wide margin.

At the top, 15,719 of the 17,203 registers of the placed netlist have activity (91.4%, below the
95% that the check asks), because the placed top was synthesized from RTL that the testbench at
state ``4fe3569`` does not hold yet (``u_pts_slice.g_skid.g_staged.spare_data_q`` and the
like). The check therefore fails there, although its figures come out: the top's logic takes
32.8 mW in the query window and 10.5 mW during MBIST, and the top with four placed partitions
499.8 mW against 384.4 mW (ratio 0.769). The partitions' outputs at the top are set from their
port nets, but their views carry no power, so the nets that they drive add nothing.

Self-tests
----------

``make figures-selftest STAGE=4_place`` ran every check on a doctored input, and each failed on
the doctored item: the north partitions 10 um further north (channel 19.804 um), the partition's
die 20% wider (utilization 47.41%), every RVT cell swapped for its SLVT twin (81.93%), 10,000
extra buffers named ``hold*`` (11.300%), one scan input cut from its chain (chain 5 open after
1,950 flops), a skew target below zero, and the query and MBIST activity swapped (ratio 1.260).
The clock self-test fails on the placed partition, which has no tree, so the skew bound itself
has been seen to fail only on the partition's tree (107.0 ps against 50 ps above).

Not checked
-----------

- Hold buffers are found by name (``hold*``, as the repair names them). Buffers that hold repair
  names otherwise would be missed, and a zero would pass once a tree exists.
- The tree test is a fanout bound, not a trace of the tree.
- Power activity comes from the RTL at the registers, macro outputs and inputs. The timer's
  propagation through the logic counts no glitches, and one partition's activity stands for four.
  The SAIF counts every net as low before the window, so the low time is corrected and a net that
  is high when the window opens gains one toggle. The partition's views hold no power, so the top's
  figure covers the top's own logic, and the design figure adds four partitions.
- The top has not been run on a clock tree or routed database, since none existed.
- Clocks are judged at the slow corner only.
