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
