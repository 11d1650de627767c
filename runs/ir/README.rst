Supply-grid estimates of the top
================================

Static drop estimates that chose the top's supply grid for run T15, made on the placed
database of run T14 (``4_place.odb``) with ``estimate.tcl``. Each variant's grid commands
(``grid_*.tcl``) replace the database's grid; each instance takes its power from the power
report of the sign-off run on T14 (99 mW of top logic and table macros, the table macros at
the 8.3 mW each that their Liberty view gives), and each partition 142 mW, its own sign-off
power on run P5. The bumps feed the grid as sources of the pad's size (``bumps_*.csv``: the
array of T14, columns at 25 um + 50 um steps; ``off16_*.csv``: the array centred on the die,
columns at 16 um + 50 um steps), VDD under even columns and VSS under odd ones. ``worst.py``
prints the worst drop, in percent of 0.7 V, at the standard cells, the table macros and the
partitions.

The estimate is the router-independent part of the analysis only; the sign-off command's own
drop analysis decides. On T14's own grid, fed at the bumps with the partitions drawing nothing,
the estimate read 11.9% on VDD and 11.0% on VSS; the sign-off run on T14, fed at the edges,
read 11.0% on both.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Logic VDD / VSS (%)
     - Table macros VDD / VSS (%)
     - Partitions VDD / VSS (%)
   * - ``grid_t14``
     - T14's grid, bumps at 25 um + 50 um
     - 16.3 / 31.5 (worst of all)
     - (included)
     - (included)
   * - ``grid_b1``
     - M8 2 um on a 6 um pitch (was 1.6 on 12), M9 in bands of 2 um straps under the bump
       columns (was one 1.6 um strap)
     - 2.4 / 3.3
     - 8.4 / 8.6
     - 2.2 / 3.8
   * - ``grid_b5``
     - b1, and M7 over the partitions on a 5.4 um pitch, M5 over the table macros 0.216 um on
       2.7 um, M6 and M7 straps of their own over the macros, wider core M5 and M6, 44 um bands
     - 1.45 / 1.56
     - 2.66 / 3.0
     - 1.81 / 3.23
   * - ``grid_b9``
     - b5 with M7 over the partitions on 2.7 um and table-macro M5 0.312 um on 5.4 um
     - 1.41 / 1.53
     - 2.7 / 3.03
     - 1.54 / 2.98
   * - ``grid_b10``
     - b9 with the bump array centred (``off16``)
     - 1.28 / 1.47
     - 2.54 / 2.71
     - 1.36 / 2.36
   * - ``grid_c1``
     - b10 without the table macros' own M6 and M7 straps and with core M6 of 0.288 um: the
       macros' M6 and M7 straps and wider M6 pairs left about 300 and 100 router faults around
       the macros and at the channel's mouths
     - 2.44 / 2.7
     - 4.66 / 4.81
     - 1.36 / 2.36
   * - ``grid_c2``
     - c1 with the logic's and the table macros' M5 straps at T14's 0.12 um (centred on the die):
       with 0.216 and 0.312 um the router left over 200 faults at the west mouth and about 190
       around the east table macros
     - 2.56 / 2.87
     - 8.06 / 7.98
     - 1.36 / 2.36
   * - ``grid_c3``
     - c2 without the M7 straps over the partitions, as laid in T15: with them global routing
       led the top's wires round the partitions and setup missed by 343 ps
     - 2.59 / 2.93
     - 8.08 / 8.04
     - 1.9 / 3.04

Causes seen: the thin M8 and single M9 straps of T14 could not spread a bump's current; the
table macros' current reaches their M4 supply pins through M5 straps that span 10.8 um between
M6 straps; and a net whose outer bump column lies 50 um in from the die's edge feeds that edge
region from one side only over M8, which is the partitions' worst drop on VSS. The limit of
1.6% for the top is not met by any variant, nor by one that routing could take.

Checkerboard study
------------------

The same estimate on T17's placement (``4_place.odb``), with ``grid_d.tcl`` and its environment
settings for each variant, the instance powers of T17's sign-off power report (table macros at
their Liberty 8.2 mW, no added estimate) and each partition at 98.3 mW (P7's 146.3 mW less the
48 mW that the old limits added to its 16 SRAMs). The sources are 2 um squares at the sign-off
configuration's feed points (``feed.py``: five points along each strap of the bump's net under
its 20 um pad), and every layer takes the resistance that the sign-off analysis logged (M1
1.268 to M9 0.401 ohm a square, vias 6.3 to 17.2 ohm), so that the figures can be held against
the sign-off run. On T17's own routed database at T17's sign-off powers the estimate read
3.65% / 4.16% at the logic, 10.0% / 10.1% at the table macros and 2.1% / 3.3% at the partitions,
where the sign-off analysis read 3.90% / 4.57%, 4.85% / 5.53% and 3.35% / 3.91%: the estimate
overstates the table macros by about two and understates the partitions by a third, so it ranks
grids and does not replace the sign-off figure.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Logic VDD / VSS (%)
     - Table macros VDD / VSS (%)
     - Partitions VDD / VSS (%)
   * - ``d0``
     - T17's grid and bump columns
     - 2.51 / 2.91
     - 7.93 / 8.07
     - 1.41 / 2.21
   * - ``d1``
     - checkerboard bumps, M9 interleaved (2 um straps, pairs on 6.25 um)
     - 2.56 / 2.60
     - 7.95 / 7.95
     - 1.34 / 1.64
   * - ``d2``
     - d1, M5 over the table macros on 1.08 um (was 5.4)
     - 2.26 / 2.32
     - 4.03 / 3.68
     - 1.34 / 1.64
   * - ``d3``
     - d2, M7 straps of the table macros' own on 2.7 um
     - 7.29 / 7.33
     - 8.53 / 8.39
     - 1.35 / 1.64
   * - ``d4``
     - d2, M7 pairs on 5.4 um over the whole die (was 10.8)
     - 1.24 / 1.29
     - 3.13 / 2.96
     - 1.05 / 1.41
   * - ``d5``
     - d1, M5 over the table macros on 0.54 um
     - 2.21 / 2.17
     - 3.31 / 3.13
     - 1.34 / 1.64
   * - ``d6``
     - d4 with M5 over the table macros on 0.54 um
     - 1.25 / 1.27
     - 2.48 / 2.43
     - 1.05 / 1.41
   * - ``d6a``
     - d6 with T17's bump columns
     - 1.49 / 1.79
     - 2.57 / 2.65
     - 1.20 / 1.92
   * - ``d6b``
     - d6 with T17's bump columns and M9 bands
     - 1.42 / 1.56
     - 2.49 / 2.51
     - 1.17 / 1.85

The macros' own M7 straps (d3) made things worse. Their macro grid has no M7 to M8 connection,
which is the likely cause; it was not looked into further. The table macros' drop is mostly local: their M4
rails met one or two M5 straps each on the 5.4 um pitch, and the 10.8 um M7 pitch left most
macros without an M7 pair over them. The checkerboard takes about half a point off VSS at the
logic and the partitions (d6 against d6a). Grid d6 is laid in run T20.

Levers of the gated top
-----------------------

``lever_signoff.tcl`` reads a database the way the sign-off drop analysis does: the layers'
resistances that it logs, each instance's power, the supply pins turned into plain wires, and a
2 um source at each bump feed point (``flow/bump_sources.py``, written out as ``net x y`` lines).
On the database of T40's sign-off run, with that run's power report and each partition at its
98.49 mW, it reads the sign-off figures exactly (2.99%, 3.76% and 1.86% on VDD, 2.18%, 2.69% and
1.64% on VSS at the logic, the table macros and the partition pins). ``estimate.tcl`` and
``lever.tcl`` above also feed the grid through the top's supply pins, which is why they read the
table macros high and the partitions low. ``grid_levers.tcl`` is the grid of ``flow/pdn_top.tcl``
with its levers taken from the environment, and ``lever_grid.tcl`` lays it on a placed top and
writes the DEF that ``lever_signoff.tcl`` then reads. ``units.py`` tables a sign-off run's power by
unit and its worst drop by class of load. The figures are in the run record of T41 and T42. These scripts run at commit
``dfd5a75``, the grid of T41: ``grid_levers.tcl`` takes one mouth clearance for both sides of the
edge, where the grid now takes one inside the mouth and one outside it.
