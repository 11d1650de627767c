Release 1.0
===========

Release 1.0 is commit ``5db46b7``: the partition of run P9 and the top of run T40. It was built by
``make release`` from a clean checkout of that commit, with ``build/`` an empty folder, on
24 December 2026. ``make release`` builds both levels to GDS and their hand-off views, runs the
sign-off command with ``--release`` at the partition and then at the top, and runs the project's own
checks of the final layouts.

The partition is signed off. The top is not: its static drop is over its limit, and the release
bars fail an open item.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS bqu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   FAIL  ir           0 of 2 items passed, 918 s
           fail drop/VDD: 3.7574 % (at most 1.6), 26.3 mV at u_binning.g_table[1].u_ram.u_macro (231.26, 166.992)
           fail drop/VSS: 2.6851 % (at most 1.6), 18.8 mV at u_binning.g_table[6].u_ram.u_macro (193.828, 99.168)
   PASS  clocks       49 of 49 items passed, 1012 s
   PASS  drc          3 of 3 items passed, 1709 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL bqu_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - Figure
     - ``bqu_partition``
     - ``bqu_top``
   * - Setup slack, every mode (ps)
     - +3.8
     - +32.4
   * - Hold slack, every mode (ps)
     - +4.5
     - +2.2
   * - Power (mW)
     - 98.49
     - 502.2, four partitions included
   * - Static drop, VDD / VSS (%)
     - 0.46 / 0.47 (limit 0.8)
     - 3.76 / 2.69 (limit 1.6)
   * - Die (um2)
     - 23,768
     - 113,282, aspect 1.595
   * - Cell area (um2)
     - 9,104.2
     - 9,633.6
   * - Cycles per query, ideal
     - 4.625, 4.5686
     - 4.625, 4.5686 (ratio 1.012)

Both runs compare their figures with ``runs/signoff.csv`` (``record`` passes at both levels). The
figures there come from P9's whole run and T40's whole run with ``--record``.

Own checks
----------

All of them pass on the release layouts: the routed check at both levels (partition setup +4.4 ps,
hold +4.3 ps; top +8.8 ps and +6.0 ps, no router fault), the scan shift simulation through all 32
chains, the MBIST run with a passing pass, a planted macro fault at each level and in the offset
table, seven status signatures and a reset of each domain, the four-state X check, the figures of
both levels (floorplan, SLVT, hold buffers, chains, clocks, power), and flat timing across the
hierarchy (setup +5.6 ps at SS, hold +6.0 ps at FF). The listed miss of the top's proof, the
dispatch self-test that ends undecided, is not part of ``make release``; CI runs it.

Open
----

``signoff/pending`` lists the top's drop (``bqu_top:ir``) and the dispatch self-test of the top's
proof. The drop is worst at the offset-table macros, whose M4 supply rails meet two M5 straps each
(``runs/ir/README.rst``, ``runs/p9_t20_closure.rst``).

The same release steps on commit ``19f73f3`` (T38, before the result select's skew buffers) ended
with the partition in SIGNOFF PASS and the top failing ir, clocks (port skew 36.3 ps against
33.3 ps) and record (power 502.19 mW against T38's recorded 108.22 mW, which had no partition
charged; ``runs/t38_t40_signoff.rst``), and every own check passing.
