Release 1.1
===========

Release 1.1 is commit ``47f0aa3``: the partition of run P11 and the top of run T49b. It was built by
``make release`` from a clean checkout of that commit, with ``build/`` an empty folder and an empty
``HOME``, on 25 December 2026, in 92 minutes. ``make release`` builds both levels to GDS and
their hand-off views, runs the sign-off command with ``--release`` at the partition and then at the
top, and runs the project's own checks of the final layouts.

Both levels end in SIGNOFF PASS under the release bars. ``make release`` itself exits with an error,
because two of the project's own checks fail on items that ``signoff/pending`` lists (below).

Sign-off verdicts
-----------------

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bqu_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  slack        105 of 105 items passed, 694 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1790 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bqu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``lock`` check is not applicable in a checkout that stands alone, since it compares the locked
limits with a copy outside the repository. It passed in the runs of P11 and T49b in the working
build folder.

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - Figure
     - ``bqu_partition``
     - ``bqu_top``
   * - Setup slack, every mode (ps)
     - +25.3
     - +13.4
   * - Hold slack, every mode (ps)
     - +0.02
     - +6.6
   * - Power (mW)
     - 99.13
     - 462.1, four partitions included
   * - Static drop, VDD / VSS (%)
     - 0.509 / 0.526 (limit 0.6)
     - 1.461 / 1.531 (limit 1.8)
   * - Die (um2)
     - 23,768
     - 113,282, aspect 1.595
   * - Cell area (um2)
     - 9,200.6
     - 9,490.2
   * - Cycles per query, ideal
     - 4.625, 4.5686
     - 4.625, 4.5686 (ratio 1.012)

Both runs compare their figures with ``runs/signoff.csv`` (``record`` passes at both levels). The
figures there come from P11's and T49b's whole runs with ``--record``, which the release runs
repeat exactly.

Own checks
----------

They pass on the release layouts but for two listed items: the routed check at the partition passes,
and at the top fails only its setup item (-26.5 ps, the flow's own slack on the reset pins' maximum
delay, ``routed_top.setup``); the gate-level scan shift through all 32 chains, the MBIST runs (done
2,578 core cycles after the request on every run that lets it finish, 4,088 after a core reset at
1 us) and the four-state X check pass; the figures of the partition pass, and those of the top fail
only the utilization of the frozen outline (62.23%, ``targets_top.utilization``); flat timing across
the hierarchy passes (setup +6.9 ps at SS, hold +6.0 ps at FF). The dispatch self-test of the top's
proof, also listed, is not part of ``make release``; CI runs it.
