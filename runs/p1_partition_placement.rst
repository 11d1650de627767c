P1: partition placement
=======================

Runs P1 and P2 took ``bqu_partition`` (``LANES=8``) from synthesis through scan swap, floorplan,
power grid, global placement, scan stitching and timing repair, with the partition's flow
SDC (``constraints/bqu_partition/flow.sdc``) at the slow and fast corners.

Floorplan
---------

The outline is sized from the scan-inserted netlist. The sixteen ``fakeram_256x64`` stand in
mirrored pairs along the north and south edges, with their pin edges facing each other
across a 10 um channel, and read data towards the middle rows where the lanes sit. All 711
ports are on the east edge on M4 and M6.

.. list-table::
   :header-rows: 1

   * - Figure
     - P0
     - P1
   * - Outline (um)
     - 187.056 x 123.120
     - 183.168 x 126.900
   * - Aspect
     - 1.52
     - 1.44
   * - Standard cells and taps (um2)
     - 7,657.4 + 115.3
     - 7,779.0 + 117.6
   * - Core less macros (um2)
     - 11,794.5
     - 12,008.2
   * - Utilization as the plan defines it
     - 65.90%
     - 65.76%

P0 gave a top die of 432 x 256 um (1.68:1). The partition's aspect was lowered to 1.44 so that
two partitions and the spine make the 1.6:1 die; the macro rows (173.76 um) still fit.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - P0
     - P1
     - P2
     - P3
   * - Setup WNS, slow (ps)
     - +20.2
     - +18.7
     - +15.4
     - +16.3
   * - Setup TNS (ps)
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS, fast, ideal clocks (ps)
     - -11.1
     - -9.8
     - -11.1
     - -11.5
   * - Placed cells
     - 44,876
     - 45,929
     - 46,036
     - 46,008
   * - Cell area (um2)
     - 7,907.9
     - 8,019.9
     - 8,009.1
     - 8,040.0
   * - Cells RVT / LVT / SLVT
     - 71.2 / 19.1 / 9.7%
     - 76.7 / 16.4 / 6.9%
     - 73.1 / 17.9 / 9.0%
     - 73.6 / 18.3 / 8.1%
   * - Die over 100% of routing capacity
     - not recorded
     - 1.5%
     - 3.3%
     - 3.0%

The worst path of P1 is inside a distance lane, from ``g_lane[7].u_lane.sum4[2]`` through
a 14-gate compare to ``g_lane[7].u_lane.hit`` (595 ps of 615 ps). The hold misses are shift
paths into ``SI`` pins, which hold repair after the clock tree will mend.

P2 adds a strip of 2 um along each macro's pin edge, past the halo and the row-end caps,
that placement fills to half at most, so that hold repair after the clock tree finds room
for about five buffers an input next to the pins. P2 ran on the same synthesized netlist.
P3 routes signals from M2 up (M1 holds the cells' pins) and keeps the lockup latches as
``DLLx1``, which repair had grown to ``DLLx2``.
Its crowding rose to 3.3% of the die, the worst next to the north-east pair's pins, with no
overflow. P1's trial global route (not kept in the database), M2 to M6::

    Total          2598823        578435           22.25%             0 /  0 /  0

No gcell edge overflows, and 1.5% of the die is over what detailed routing can fill, the
worst at the channel mouth of the south-west macro pair.

Scan
----

Six chains of 2,098 and 2,099 flops (imbalance 0.05%), each ending in a ``DLLx1`` lockup
latch before its ``scan_out`` port. The scan enable drives a buffer tree. The order of each
chain is in ``build/bqu_partition/scan_chains.tsv``.

Not checked
-----------

Clocks are ideal, so hold and the macros' 50 ps hold need are not judged yet. No routing, so
no DRC count. The picture is ``build/bqu_partition/4_place.png``.
