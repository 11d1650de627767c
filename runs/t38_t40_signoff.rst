T38 to T40: the top's sign-off and the result select's port skew
==================================================================

T38 (commit ``42f5596``, the spine at 54.432 um) was the first top since T31 to reach GDS with no
router fault. Its whole sign-off run, with ``--record``, is the first on the current RTL, and its
figures replaced T17's in ``runs/signoff.csv``. Runs T39 and T40 then went after the one timing
miss that it left, the port skew of the early-clocked result select, by an ECO on T38's routed
database.

T38's sign-off
--------------

``signoff run signoff/bqu_top.toml --record -j 8`` on T38 with P9's views (50 minutes):

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 844 s
           fail pending/*: nothing fails under the pending row bqu_top:lvs: remove the row
   FAIL  slack        105 of 106 items passed, 859 s
           fail pending/*: nothing fails under the pending row bqu_top:slack: remove the row
   FAIL  routing      6 of 7 items passed, 1280 s
           fail pending/*: nothing fails under the pending row bqu_top:routing: remove the row
   OPEN  ir           0 of 2 items passed, 1548 s
           fail drop/VDD: 3.2674 % (at most 1.6), 22.9 mV at u_binning.g_table[1].u_ram.u_macro
           fail drop/VSS: 2.4799 % (at most 1.6), 17.4 mV at u_binning.g_table[6].u_ram.u_macro
   OPEN  clocks       46 of 49 items passed, 2060 s
           fail port_skew/func/SS/clk_core: 0.036292 ns (at most 0.033335),
             u_res_port.select0_q[1]$_DFF_P_/CLK at 0.3214, mean 0.3577; 9 of 698 port registers over
   FAIL  levels       0 of 1 items passed, 0 s
           fail bqu_partition: no run of its own has judged this GDS
   SIGNOFF FAIL bqu_top (not signed off): 23 passed; failed: routing, lvs, slack, levels, record;
     open: ir, clocks

So routing, LVS and slack now pass (setup +32.4 ps, hold +2.2 ps in every mode and corner), as
do the DRC deck, equivalence, crossings, bench, coverage and mutants. Their pending rows, and
``bqu_top:record``, were removed.

The partition's own run folder, ``build/signoff/bqu_partition``, was rewritten by a partition
run from 15:45 to 16:07 while this top run went on from 15:44 to 16:34 (it ended in PASS on P9's
GDS). The top run therefore found no finished partition run: ``levels`` failed, and the
partitions were charged nothing. Its power of 108.22 mW is the top's own logic and table macros
alone, and its drop below is too low. The release run on T38, with the partition's run finished
ahead of it, read 502.19 mW (four partitions of 98.49 mW more) and a drop of 3.76% on VDD and
2.69% on VSS, and failed ``record`` on that power against the 108.22 mW recorded here. This is
also the likely cause of the two different drops read on T17's layout (``runs/p9_t20_closure.rst``).
T38's record was replaced by T40's whole run below, made with the partition's run finished. The project's own checks on T38 pass: ``make routed-top``
(setup +18.7 ps, hold +6.0 ps, no router fault) and ``make flat-timing`` (setup +5.6 ps at SS,
hold +6.0 ps at FF, with the top's reference ``u_dispatch.entry_rows[2][83]`` at 357.4 ps), so
the ``routed_top`` and ``flat_timing`` rows left ``signoff/pending`` as well.

The drop of this run (partitions charged nothing), read on each class of supply pins in the
analysis' voltage files:

.. list-table::
   :header-rows: 1

   * - Pins
     - VDD (%)
     - VSS (%)
   * - table macros
     - 3.27 (``g_table[1]``)
     - 2.48 (``g_table[6]``)
   * - logic
     - 2.50
     - 1.86

The port skew
-------------

The flow clocks the 18 result-select registers from the net above their leaf, so that the result
outputs have the time for 190 um of repeated wire. Nine of them (eight on one net, and
``select0_q[1]``) came out 36.3 ps ahead of the mean arrival against the limit of 33.3 ps. In the
flow's late arrivals these read 40.3 to 42.8 ps ahead. The ECO stage now gives each early-clocked
register over ``skew_patch_ps`` ahead a buffer of its own on the net above, one buffer a net, and
chooses the hold buffers after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Select arrivals (late, ps)
     - Result outputs (ps)
     - Flow after the ECO (ps)
   * - T38
     - none
     - 344.1 to 345.5 (the nine)
     - passes (setup +32.4 at sign-off)
     - setup +18.7, hold +6.0
   * - T39
     - BUFx2 (SLVT) for those over 30 ps: three buffers, ten registers
     - 363.9 to 381.3
     - -11.9
     - setup -13.0, hold +5.2
   * - T40
     - BUFx6f (SLVT) for those over 36 ps: two buffers, the nine registers
     - 362.1 to 365.3
     - +8.4
     - setup +7.8, hold +6.0

Output slack and arrivals were read in a timing run of the final database with the flow's SPEF at
SS and ``constraints/bqu_top/func.sdc`` (not the sign-off command's). The weak BUFx2 on the
eight-register net took them 37 ps later, past the mean, and cost the outputs all of their margin.
T39 was reverted. T40 routes with no router fault, and ``make routed-top`` (setup +8.8 ps, hold
+6.0 ps) and ``make flat-timing`` (setup +5.6 ps, hold +6.0 ps) pass on it.

T40's sign-off
--------------

``signoff run signoff/bqu_top.toml --record -j 8`` on T40 (commit ``d476773``), with the
partition's finished PASS run of P9 in place (45 minutes):

.. code-block:: text

   PASS  slack        105 of 105 items passed, 721 s
   OPEN  ir           0 of 2 items passed, 1268 s
           fail drop/VDD: 3.7574 % (at most 1.6), 26.3 mV at u_binning.g_table[1].u_ram.u_macro
           fail drop/VSS: 2.6851 % (at most 1.6), 18.8 mV at u_binning.g_table[6].u_ram.u_macro
   FAIL  clocks       49 of 50 items passed, 1698 s
           fail pending/*: nothing fails under the pending row bqu_top:clocks: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL bqu_top (not signed off): 27 passed; failed: clocks; open: ir

Port skew now passes in every mode. Setup is +32.4 ps and hold +2.2 ps, as on T38, and power is
502.2 mW with the four partitions. The ``bqu_top:clocks`` row was removed, which leaves the drop
as the top's only open item. Its figures replaced T38's in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Pins (T40)
     - VDD (%)
     - VSS (%)
   * - table macros
     - 3.76 (``g_table[1]``)
     - 2.69 (``g_table[6]``)
   * - logic
     - 2.99
     - 2.18
   * - partition pins
     - 1.86
     - 1.64

A clean checkout of commit ``d476773`` (``build/`` an empty folder) rebuilt both levels with
final netlists, DEF and SPEF equal to those of the working build of P9 and T40, and one of
commit ``19f73f3`` those of P9 and T38.
