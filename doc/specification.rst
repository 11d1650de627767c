Crestview-BQU design specification
==================================

Crestview-BQU is the ball-query unit of a lidar point-cloud accelerator. For each centroid it is given, it
returns the indices of up to K points of the current frame that lie within a programmed radius, searching
only the 3x3x3 grid cells around the centroid's cell. The unit is built in ASAP7 for a 1.5 GHz core clock,
as a top (``bqu_top``) and four copies of one hardened partition (``bqu_partition``). By the estimates
below it has about 295,000 placed cells and 72 SRAM macros. It has full scan, memory BIST on every macro
and an IEEE 1149.1 TAP.

What is seen at the ports and registers, including formats, ordering and resets, is specified in the
interface specification (*Crestview-BQU interface*). This document describes how the design meets it, and
where the two differ, the interface specification applies.

Operation
---------

A frame of up to 4,096 points arrives twice on the point stream. Each point is a signed 16-bit x, y and z
and a 16-bit index. The first pass counts the points of each cell of a 16x16x16 grid, a prefix sum turns
the counts into start offsets, and the second pass writes each point to its slot in grid order. Every
partition receives every write, so each holds the whole sorted frame. Centroids then arrive on the query
stream. The dispatcher reads the nine row ranges of the centroid's neighbourhood from the offset table and
deals the query to the next partition in turn. The partition walks the rows, tests every candidate against
the radius and returns the first K hits. The result merge collects the partitions' results in the same
order, so results leave in query order.

.. list-table:: Phases of a frame
   :header-rows: 1

   * - Phase
     - Cycles
     - Work
   * - clear
     - 128
     - The offset table is zeroed, all eight macros in parallel
   * - histogram
     - one a point
     - Pass 1. Each point's cell count is incremented.
   * - prefix
     - about 1,030
     - Exclusive prefix sum over the 1,024 table words, one word a cycle
   * - scatter
     - one a point
     - Pass 2. Each point takes its cell's pointer as its slot, and the write goes to all four partitions.
   * - query
     - about 4.5 a centroid (nine rows of 11)
     - Centroids are answered until the frame's last one has its result out

A full frame of 4,096 points and 1,024 centroids therefore takes about 128 + 4,096 + 1,030 + 4,096 +
1,024 x 4.5 = 13,960 cycles, or 9.3 us. This is an estimate from the throughput below.

Every point and query beat carries a 4-bit frame number, and every point beat its pass. With these the unit
falls back into step with its producers after a reset, and centroids left over from a frame that a reset
cut short are discarded. A second pass that differs from the first in length or in an order-independent
checksum sets the error flag in every result of the frame. The interface specification gives these rules
in full (sections Frame sequence and Where requests meet).

Cells and rows
~~~~~~~~~~~~~~

The cell of a point is ``256 c_z + 16 c_y + c_x``, with each coordinate found as
``clamp((v - origin) >>> CELL_SHIFT, 0, 15)`` from a 17-bit difference. After the scatter, table entry
``c`` holds the end of cell ``c``, which is also the start of cell ``c + 1``. A neighbourhood row is the
run of cells ``first`` to ``last`` along x for one ``(dy, dz)``, so its range is ``end[first - 1]`` (0 for
cell 0) to ``end[last]``. The dispatcher compares the two at full width, 13 bits, and sends a row whose end
is not above its start as empty, with start = end = 0. A row whose y or z lies outside the grid is empty
and needs no read.

Units
-----

.. list-table:: Top (``bqu_top``)
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - ``bqu_port_stage``
     - ``u_pts_port``, ``u_qry_port``
     - Register stages at the west pins. Each registers the beat, drives its port's ready from one
       register and closes the port after a beat that may end a pass or the query phase.
   * - ``bqu_stream_slice``
     - ``u_pts_slice``, ``u_qry_slice``, ``u_res_slice``
     - Full skid buffers, so every stream ready and valid leaves from a register. The west slices sit in
       the spine behind the port stages. The result slice, also in the spine, holds the two result
       entries and a two-beat skid ahead of them.
   * - ``bqu_res_port``
     - ``u_res_port``
     - Register stage at the east pins. Holds the read pointer, the count of full entries and
       ``res_tvalid``, the only registers that ``res_tready`` reaches, and selects the entry to send.
   * - ``bqu_binning``
     - ``u_binning``
     - Cell index, histogram read-modify-write with forwarding, prefix sum, scatter, write broadcast, table
       clear and the pass checks (length, checksum, frame number). Owns the offset table in eight
       ``bqu_sram_128x64_2p`` (``g_table[m].u_ram``).
   * - ``bqu_dispatch``
     - ``u_dispatch``
     - Centroid cell, up to 18 table reads in at most 3 cycles, nine row ranges, round-robin deal to
       partitions 0, 1, 2, 3, 0 and so on
   * - ``bqu_result_merge``
     - ``u_merge``
     - A five-beat queue for each partition, read in the dealing order a whole packet at a time, so
       results leave in query order
   * - ``bqu_ring_node``
     - ``u_ring``
     - Ring registers with shadows and commit, in ``clk_ring``, and the hand-over into ``clk_core``
   * - ``bqu_tap``
     - ``u_tap``
     - IEEE 1149.1 TAP in ``tck`` with IDCODE, SCAN, MBIST_RUN, MBIST_STATUS and BYPASS
   * - ``bqu_mbist_seq``
     - ``u_mbist``
     - Starts every engine at once, collects done and the 72 pass bits. Its own ``bqu_mbist_engine``
       (``u_engine``) tests the eight table macros.
   * - ``bqu_clock_reset``
     - ``u_clock_reset``
     - Scan clock muxes at both clock roots, reset synchronizers and the test-mode buffer
   * - ``bqu_partition``
     - ``u_part0`` to ``u_part3``
     - Four copies of the partition, with no parameter override

.. list-table:: Partition (``bqu_partition``)
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - ``bqu_point_store``
     - ``u_store``
     - LANES banks of 4,096/LANES points, 16 ``bqu_sram_256x64`` in all (``g_bank[b].g_half[h].u_sram``).
       Slot ``s`` is in bank ``s mod 8``, half ``s >> 11``, address ``(s >> 3) & 255`` at 8 lanes.
   * - ``bqu_query_queue``
     - ``u_query_queue``
     - Queue of partition queries
   * - ``bqu_range_walker``
     - ``u_walker``
     - Walks the nine rows of a query, LANES consecutive slots a beat, starting at any slot, with no bubble
       between rows or queries and no cycle on an empty row
   * - ``bqu_rotator``
     - ``u_rotator``
     - Rotates the bank outputs so that lane ``i`` holds slot ``s + i``
   * - ``bqu_distance_lane``
     - ``g_lane[i].u_lane``
     - Subtract, square in two stages, sum and compare with the squared radius, carrying the point index
   * - ``bqu_compactor``
     - ``u_compactor``
     - Prefix count of the hit mask and append to the list, with the count saturating at K
   * - ``bqu_result_queue``
     - ``u_result_queue``
     - Finished lists as 256-bit beats, ten beats deep
   * - ``bqu_mbist_engine``
     - ``u_mbist``
     - March C- on the partition's 16 macros, a pass bit each

Clock gates, clock muxes, synchronizers and SRAMs are used only through their wrappers
(``bqu_clock_gate``, ``bqu_clock_mux``, ``bqu_sync``, ``bqu_reset_sync``, ``bqu_sram_256x64`` and
``bqu_sram_128x64_2p``). The SRAM wrappers hold the BIST muxes and the BIST compare.

Sizing parameter
~~~~~~~~~~~~~~~~

``LANES`` is a parameter of ``bqu_partition`` with default 8, and 4 is also allowed. It is a power of two,
so the bank is the low slot bits. The default is chosen after the first synthesis to bring the partition
nearest 65,000 cells, and the macro count stays 16 either way. At 4 lanes the latency bound is missed (see
below), and that miss would stand as a listed miss.

Points in one cell
~~~~~~~~~~~~~~~~~~

Both passes take one point a cycle, including a run of points in one cell. The table's read-modify-write
takes several cycles from read to write, so a point whose cell matches a point still in flight takes the
in-flight count instead of the stale table word. The count then increments exactly once per point, and in
the scatter consecutive points of one cell get consecutive slots in arrival order.

Offset table interleave
~~~~~~~~~~~~~~~~~~~~~~~

The table holds 4,096 16-bit entries, four to a 64-bit word, so 1,024 words over eight 128-word macros.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Word
     - ``w = cell >> 2``
   * - Field in the word
     - ``cell & 3`` (written with a 16-bit mask)
   * - Macro
     - ``(w + 2 * (w >> 6)) mod 8``
   * - Address in the macro
     - ``w >> 3``

The eight words at one address share ``w >> 6``, so they fall on eight different macros. Since
``w >> 6 = c_z``, a step of one in ``dz`` moves a row's words by 64 and its macro by 2, and a step in
``dy`` moves the words by 4 and the macro by 4. The nine rows of a neighbourhood therefore spread over the
even macros as 1, 3, 2 and 3 rows, and a row's second word, where it has one, spills onto the odd macro
beside. Each macro has one read port, so the reads of a query take as many cycles as the busiest macro has
different addresses. We counted this exhaustively over all 4,096 centroid cells. The interleave never needs
more than 3 read cycles, while plain ``w mod 8`` needs 6, because rows ``dy = -1`` and ``dy = +1`` of all
three z planes then land on one macro.

As an example, take a centroid in cell ``(5, 7, 3)``. Each row covers x = 4 to 6 and reads entries
``first - 1`` (x = 3) and ``last`` (x = 6), which lie in adjacent words.

.. list-table::
   :header-rows: 1

   * - Row (dz, dy)
     - Entries
     - Words
     - Address
     - Macros, interleaved
     - Macros, ``w mod 8``
   * - (-1, -1)
     - 611, 614
     - 152, 153
     - 19
     - 4, 5
     - 0, 1
   * - (-1, 0)
     - 627, 630
     - 156, 157
     - 19
     - 0, 1
     - 4, 5
   * - (-1, +1)
     - 643, 646
     - 160, 161
     - 20
     - 4, 5
     - 0, 1
   * - (0, -1)
     - 867, 870
     - 216, 217
     - 27
     - 6, 7
     - 0, 1
   * - (0, 0)
     - 883, 886
     - 220, 221
     - 27
     - 2, 3
     - 4, 5
   * - (0, +1)
     - 899, 902
     - 224, 225
     - 28
     - 6, 7
     - 0, 1
   * - (+1, -1)
     - 1123, 1126
     - 280, 281
     - 35
     - 0, 1
     - 0, 1
   * - (+1, 0)
     - 1139, 1142
     - 284, 285
     - 35
     - 4, 5
     - 4, 5
   * - (+1, +1)
     - 1155, 1158
     - 288, 289
     - 36
     - 0, 1
     - 0, 1

With the interleave, macros 0 and 4 are the busiest, each with three addresses (19, 35, 36 and 19, 20, 35),
so the reads take 3 cycles. With ``w mod 8``, macro 0 is read at six addresses (19, 20, 27, 28, 35, 36) and
the reads take 6 cycles.

Pipeline and latency
--------------------

The first result beat of a query must leave within ``42 + floor(N/8)`` cycles of the centroid handshake,
with idle partitions and ``res_tready`` high, where N is the number of candidates over the nine rows. The
walk takes ``W = sum of ceil(n/LANES)`` beats over the rows, one row per beat. At 8 lanes each row rounds
up by less than one beat, so ``W <= floor((N + 63)/8) <= floor(N/8) + 8``. Nine rows of 9 candidates
reach this (N = 81, W = 18), and so do nine rows of 1. The merge starts a packet only once all its beats
are queued, so the first beat of a two- or three-beat list leaves one or two cycles later than that of a
one-beat list. The fixed part of the pipeline must therefore stay at 32 cycles or less.

.. list-table:: Latency budget
   :header-rows: 1

   * - Stage
     - Cycles
   * - West port stage, slice and transfer to the spine
     - 3
   * - Centroid cell
     - 1
   * - Table reads (3 issue cycles, macro, register)
     - 5
   * - Range resolution
     - 2
   * - Deal
     - 2
   * - Partition input and query queue
     - 2
   * - Walker
     - 1
   * - Bank read and register
     - 2
   * - Rotator
     - 1
   * - Distance lane
     - 5
   * - Compactor
     - 2
   * - List to beat
     - 1
   * - Result queue
     - 1
   * - Partition output
     - 1
   * - Merge
     - 2
   * - Result entry
     - 1
   * - Fixed part
     - 32
   * - Walk
     - W
   * - Rest of the packet, waited for in the merge
     - 0 to 2

The worst case is ``32 + floor(N/8) + 8 + 2 = 42 + floor(N/8)``, which meets the bound with no margin. The
latency run reaches it with nine rows of 33 candidates at K = 32 (N = 297, W = 45, a three-beat list),
whose first beat leaves after 79 cycles against a bound of 79. A one-beat list keeps a margin of 2 cycles.
A query with no candidates leaves after 33 cycles in the same run. Every register stage added later must be
entered in this table, and with the fixed part at 32 it breaks the bound unless the merge starts a packet
on its first beat.

At 4 lanes the same pipeline misses the bound. Nine rows of 32 candidates walk in 72 beats, so the first
beat leaves after 104 cycles, or 106 when the list takes three beats, against 42 + 36 = 78. The walk is at
least ``ceil(N/4)`` beats, so every neighbourhood of more than 80 candidates misses, and of more than 64 when
every candidate is a hit. Smaller ones can miss where rows round up. The smallest has 29 candidates (eight
rows of 1 and one of 21, W = 14, 46 cycles against 45), or 21 when every candidate is a hit (eight rows of
1 and one of 13, W = 12, a two-beat list, 45 cycles against 44). ``model/latency_four_lanes.py`` finds
these by trying every split of N over the nine rows.

The bench's latency run measures ``FIGURE latency_over_bound``, the worst first-beat latency less
``42 + floor(N/8)``, on isolated queries that include rows of 1 and of 9 candidates. It must not be
positive.

Throughput
----------

A partition walks one beat a cycle. Nine rows of 11 candidates take 18 beats at 8 lanes, so four
partitions finish a query every 4.5 cycles. The dispatcher must deliver a query at least every 4 cycles to
keep them busy, and its table reads take at most 3 of those 4 cycles. The result port carries one beat a cycle, so lists of 31 or 32 indices (three beats) limit the
unit to a query every 3 cycles whatever the walk. Points are taken one a cycle in both passes, and each
partition's store takes one scatter write a cycle.

Each west port stage drives its ready from a register at the pins, and the beat reaches the spine slice
a cycle after its handshake. The stage lets a beat in only while the slice's three registers can hold it
together with the beat in the stage and the one being taken. The point stage counts the binning's drain,
which it can because the binning's ready is a register, and so keeps one beat a cycle. The query stage
counts no drain and takes at most three beats in four, more than the dispatcher's one centroid in three
cycles. The point stage closes the port for three cycles after a beat with ``pts_tlast`` or the other
pass bit, because the binning judges the beat two cycles later and its open level follows a cycle after
that. Pass-2 leftovers drained while the unit waits for a frame close the port in this way, so they are
taken one every four cycles. The query stage shuts its port at the edge that takes the frame's last
centroid or end marker, until the query phase is over. The port inputs arrive late in the cycle, so the
candidates for the next ready, hold and shut values (no beat, a beat that keeps the port open, a beat
that closes it) are made from registers alone. The port's valid, last and user bits then only select
among them, after the frame compare at the query stage.

Result merge
~~~~~~~~~~~~

Results must leave in query order, so the merge reads the partitions' queues in the order the queries
were dealt and takes one whole packet from a partition before it moves on. When one partition's list
takes longer than the lists dealt after it, the other partitions keep walking and their lists wait. That
slack is held in each partition's own result queue of ten beats (see Result queue reservation). The
merge's queue for each partition holds only what the flow control across the channel needs to move one
beat a cycle, which is five beats.

A partition's ``res_ready`` is a level that crosses two register stages each way, as the interface
specification describes (section Partition ports). An entry that the merge frees can take a new beat
five cycles later at the earliest:

.. list-table:: Result flow-control loop
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - The merge reads a beat and decides the next ready with that entry free
   * - 1
     - The ready is at the partition's ``res_ready`` pin
   * - 2
     - The ready is in the partition's pin register, and the result queue sends a beat
   * - 3
     - The beat is in the partition's output registers (``res_valid``, ``res_data``)
   * - 4
     - The beat is in the merge's pin registers
   * - 5
     - The beat is in the queue, and a packet that it completes can be read

A queue of five beats therefore keeps one beat a cycle coming from a partition, and a queue of four
would let only four beats through in five cycles. A whole packet of three beats also fits.

When the merge decides a ready, it counts as received the beats that its queue will hold after the edge,
the one in its pin register included, and the beat now at its pins. Beyond those, the partition can still send one beat on each of the two readies already on
their way and one on the new ready. The merge keeps a copy of the ready it sent in the previous cycle and
raises the new ready only while

.. code-block:: text

   received + ready + previous ready + 1 <= 5

so a queue never overflows. In steady flow both readies are high and the ready stays high with two beats
received, as in the loop above. After a stall, with both readies low, a single free entry raises the ready
again. For example, a full queue that gives up one beat asks for one more at once, where a rule with a
fixed margin of three would wait until only two beats were left.

Result port
~~~~~~~~~~~

Result beats leave from two entries in the spine, read in turn by the result port stage at the east
pins. The stage holds the read pointer, the count of full entries (0 to 2) and the valid flag, and
``res_tready`` reaches only these, each through a single select. The output is a two-way select of the
entries. Its selects are copies of the pointer, one pair for every 32 bits, so no deep buffer tree stands
between the pointer and the data. The floorplan keeps the select and its copies out of the east mouth's
fence, so that they stand by the entries in the spine and a single bus of 258 wires runs along the channel.
With the select fenced at the pins, global routing counted 528 nets across a boundary of 515 tracks (run
T11). The layout of run T17 routed this arrangement with no router marker, and its sign-off met setup in
every mode and corner, the result outputs with their 270 ps external delay included.

The result slice writes the merge's beat into the free entry at the edge after it arrives, so the beat
leaves a cycle after the merge sent it. The slice knows an entry is free only from the stage's count,
which is a cycle old when it reaches the spine, and it never sees ``res_tready``. The stage makes the same
write decision from the count and the slice's beat-waiting signal, so both sides agree on the count
without a round trip. A beat that finds both entries full waits in the skid (head, then tail) and goes
to an entry before any newer beat.

.. list-table:: Result port registers
   :header-rows: 1

   * - Register
     - Unit
     - Next value
   * - ``pointer_q``
     - ``u_res_port``
     - Toggles on each beat taken
   * - ``count_q``
     - ``u_res_port``
     - Count plus the entry written, less the beat taken
   * - ``valid_q``
     - ``u_res_port``
     - Next count not zero. ``res_tvalid`` is this flag while the port gate is open.
   * - ``select1_q``, ``select0_q``
     - ``u_res_port``
     - The next pointer and its complement, one copy of each for every 32 bits
   * - ``closed_q``
     - ``u_res_port``
     - Port gate, set from the synchronized reset so that ``res_tvalid`` drops at the edge the logic
       enters reset
   * - ``entry0_q``, ``entry1_q``
     - ``u_res_slice``
     - Head of the skid, else the merge's beat, written only into a free entry
   * - ``head_data_q``, ``tail_data_q``
     - ``u_res_slice``
     - Skid
   * - ``ready_q``
     - ``u_res_slice``
     - Ready to the merge, high while the beats counted below come to three or less

The merge sends a beat the cycle after it sees the slice's ready, and the slice learns of a read a cycle
late. The ready must therefore allow for four beats: the full entries as counted, the skid, the beat
arriving and the one that the current ready may still let in. It stays high while these add up to three
or less, so the entries and the skid never overflow. With ``res_tready`` high the count stays at 1 (the
entry being read), one beat arrives and one more is let in, which keeps the ready high and the port at
one beat a cycle. If ``res_tready`` falls in that state, the two entries fill, the next two beats wait in
the skid, and the ready stays low until a read is counted. Four 258-bit beats are stored in all. That is
one more than the staged slice of runs T8 to T10, whose output register saw ``res_tready`` directly. It
needed three registers (output, skid and spare), because the merge's beat arrives a cycle after the ready
that let it in, and in run T8 the path from ``res_tready`` to its 258 enables missed by 121 ps.

The bench's workload run gives ``FIGURE cycles_per_query`` over the steady query phase, with partitions
busy and ``res_tready`` high, against ``FIGURE ideal_cycles_per_query``, the mean W of its queries divided
by four. It also gives ``FIGURE cycles_per_point`` for pass 2 with ``pts_tvalid`` held high.

Result queue reservation
~~~~~~~~~~~~~~~~~~~~~~~~

The result queue must be at least six beats deep. When the walker starts a query it reserves three beats,
the longest list, and it starts a query only when three unreserved beats are free. When the list is
finished, the beats it did not use are returned. A list still in the pipeline therefore always has room,
even when ``res_tready`` stalls while dense queries are in flight.

The queue holds ten beats, so at K = 32 three lists can be reserved at once. The beats beyond six carry
the merge's slack, so a partition goes on walking while the merge waits on another partition. Run Q1 measured the workload at 4.6250 cycles per query
against an ideal of 4.5686, a ratio of 1.012, where eight beats here and eight in each merge queue gave
4.7299 (1.035). Nine beats give the same 4.6250. We keep ten, one beat in hand, which puts the
partition's outline at 184.9 x 128.5 um (23,763 um2) against its limit of 24,000 um2. Eleven beats
would leave 76 um2 of that limit.

Floorplan
---------

The die is a 1.6:1 rectangle. The four partitions stand in a 2x2 on either side of a vertical spine that
holds all the top logic, and each partition's port edge faces the spine. Partitions 0 (north-west) and 2
(south-west) are placed as drawn, and 1 (north-east) and 3 (south-east) are mirrored about the y axis.

.. code-block:: text

                 north: clocks, resets, ring, TAP, scan
     +------------------+-----------+------------------+
     |                  | clock     |                  |
     |                  | roots,    |                  |
     |  u_part0         | TAP, ring |         u_part1  |
     |  as drawn     ports  node    ports    mirrored  |
     |                  | 2x2 macros|                  |
     |                  | dispatch, |                  |
     +------------------+ binning,  +------------------+
   west: pts, qry  ====== merge ======  res: east    (10 um channel)
     +------------------+ 2x2 macros+------------------+
     |                  |           |                  |
     |  u_part2      ports          ports    u_part3   |
     |  as drawn        |           |        mirrored  |
     |                  |           |                  |
     +------------------+-----------+------------------+

The horizontal channel between the two partition rows is plain and 10 um wide. It carries the point and
query streams from the west edge to the spine and the results from the spine to the east edge, with the
west port stages and the result port stage at its two mouths. The spine holds, north to south, the clock
roots, the TAP and the ring node, then dispatch and binning around the eight two-port macros, and the
result merge at the channel crossing. The macros stand in two 2x2 groups, each 16.7 um wide and 67.2 um
tall, one on each side of the crossing, in two columns with their pins facing the logic. A single 2x4
stack would be 134.4 um tall and does not fit the 126 um north of the channel. The write broadcast leaves
the middle of the spine at equal length to the four partitions.

.. list-table:: Top pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - North, top of the spine
     - clocks, resets, ring, TAP, scan
     - 157
     - M5 and M7 (729 M5 tracks in about 35 um)
   * - West, channel mouth
     - ``pts_``, ``qry_``
     - 144
     - M4 (208 tracks in 10 um)
   * - East, channel mouth
     - ``res_``
     - 260
     - M4 and M6 together (208 + 156 = 364 tracks in 10 um)

Inside a partition, the functional ports sit on the port edge with their pin registers beside them. The
partition has 709 pins on its 126 um edge, which has 2,625 M4 tracks. The 16 macros stand in rows facing
the lanes, flush with the partition's edge, in mirrored pairs so that the left-edge M4 pins of the two
macros of a pair share one channel.

Partitions route on M1 to M6 and bring their supply pins out on M6. The top routes signals on M1 to M7,
with M7 crossing the partitions north to south. M8 and M9 carry the supply from a bump array on a 50 um
pitch, with VDD and VSS alternating.

Utilization is the scan-inserted netlist's standard-cell area, taps included, over the core area less the
macro outlines. For the top, the denominator is the top's logic regions, which are the spine and the
fenced areas at the channel mouths. Halos and pin channels stay in the denominator, so the real placement
density is higher (see Sizes and margins).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 0.6667 ns
     - Every partition, binning, dispatch, merge, the slices and MBIST
   * - ``clk_ring``
     - 5 ns, asynchronous
     - The ring node
   * - ``tck``
     - 20 ns, asynchronous
     - The TAP, which is not scanned
   * - ``scan_clk``
     - 10 ns
     - Replaces ``clk_core`` and ``clk_ring`` at their roots in test mode

Both functional clocks have their root at the north of the spine, in ``u_clock_reset``. Each passes a
``bqu_clock_mux`` (``u_core_clock_mux``, ``u_ring_clock_mux``) that selects ``scan_clk`` when
``test_mode`` is high. ``test_mode`` comes from the TAP's SCAN instruction through one buffer
(``u_test_mode_buf``), whose output is the only ``test_mode`` net. The core tree reaches the top's
registers and the four partitions' ``clk_core`` pins, and each partition builds its own tree from that
pin. Clock gates are ``bqu_clock_gate`` cells with ``scan_en`` on SE, so every gated register is clocked
during shift.

The muxes are plain AND-OR cells and not glitch-free. A change of ``test_mode`` while the clocks run can
give a short pulse on either root, so the state in ``clk_core`` and ``clk_ring`` is undefined after test
mode is entered or left. Scan loads that state anyway. After test mode is left, both resets must be applied
before functional use.

Clock skew
~~~~~~~~~~

The top's tree reaches each partition's ``clk_core`` pin well before its own registers, because
the partition's own tree takes about as long again to reach the partition's registers. The skew
that matters is therefore the one between the launching and the capturing register of a timed path, with the
partition's internal latency included, and it is measured on the flat design of the top and its
four partitions.

The bound comes from the boundary hop, the one path that two trees share. Its top side has 400 ps
outside the partition (timing constraints, section Partition budgets), of which clock to output (65 ps),
the channel wire with two buffers (120 ps) and the 5% derate (10 ps) take 195 ps. That leaves
205 ps for skew between the launching register in the spine and the partition's mean clock
arrival. The budget planned 50 ps of it and keeps the other 155 ps as margin. The output hop is
the mirror case, with the channel, the top register's setup and the uncertainty outside, and leaves
more. Setup skew, where the launching register is clocked later than the capturing one, must stay
within 205 ps on every timed path. Paths inside one level are closed by that level's own timing,
and the bound applies to them as well, so that no two trees in the hierarchy drift further apart
than the boundary can take.

Hold skew has no bound of its own in the budgets. With minimum delays of 0 and the register's
29 ps of clock to output at FF against 9 to 13 ps of hold time and 8 ps of uncertainty, a hop
absorbs only about 8 ps before hold buffers are needed. The hold buffers have their own limit
(under 7% of cell area), and hold itself is met by the flat timing at the fast corner, so the
hold skew is reported but not judged.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``rst_core_n`` and ``rst_ring_n`` each pass a ``bqu_reset_sync`` (``u_core_reset_sync``,
``u_ring_reset_sync``) of two flops in their own clock, with no asynchronous reset. Assertion and release
are both synchronized, so the ready and valid outputs drop from registers of their clock and never change
inside a neighbour's setup window. Every register behind them is reset synchronously. The partitions get
the core reset from the top's synchronizer through two pipeline flops. In test mode the synchronizer is
bypassed and its output follows the pin, so the tester controls the reset directly.

A core reset of 4 ``clk_core`` cycles spans at least three clean rising edges, since only one of the edges
at its two ends can fall in the setup and hold window. The synchronizer output is therefore high for at
least three cycles. It reaches the top's registers after two cycles and the partitions after two more, and
one cycle of it clears every pipeline, queue and handshake in the domain. A beat can still be taken at
each of the first three rising edges after the pin falls, or four when the fall meets the synchronizer's
setup window, and the ports are closed after the last of them. They reopen only after the clear phase. The
ring reset has the same length in ``clk_ring`` cycles for the same reason. ``trst_n`` resets the TAP
asynchronously and needs one ``tck`` period (20 ns).

Crossings
~~~~~~~~~

The clocks are asynchronous to each other. Every path between them goes through one of the structures
below, and the data paths of the qualified crossings are bounded by a maximum delay of one ``clk_core``
period, so their data is stable before the qualifier arrives through its synchronizer.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - How it is made safe
   * - Configuration
     - ``clk_ring`` to ``clk_core``
     - The committed values are held steady in ``clk_ring`` registers while a request passes a
       ``bqu_sync``. The core copies them and acknowledges through a ``bqu_sync`` back. A second commit
       waits for the transfer in progress. The handshake recovers from a reset of either side alone.
   * - MBIST request
     - ``tck`` to ``clk_core``
     - Two levels, each through a ``bqu_sync``: the request, high while MBIST_RUN is current, and a
       restart toggle that changes at each load of MBIST_RUN. A change of the toggle drops the engines'
       run for one core cycle, while the request keeps the functional logic in reset.
   * - MBIST done and pass bits
     - ``clk_core`` to ``tck``
     - ``done`` and a restart acknowledge each pass a ``bqu_sync``. From the cycle after a change of the
       restart toggle, the sequencer holds ``done`` low for 15 cycles, longer than the engines take to
       clear a finished run's ``done``, and only then sets the acknowledge to the toggle. The pass bits
       are steady from before ``done`` rises until the next restart reaches the core. The TAP copies
       them when the synchronized ``done`` rises after an MBIST_RUN loaded since the last ``trst_n``,
       while the synchronized acknowledge equals its latest restart toggle, so it takes only a ``done``
       of the run that the latest MBIST_RUN requested. The synchronizers have no reset, and ``done``
       stays high after a run, so an unqualified copy would take a power-up state, an earlier run's
       ``done``, or one crossing when MBIST_RUN is loaded again, as the end of the requested run.
   * - ``test_mode``
     - ``tck`` to all
     - Static in each mode and taken as a constant by the timing of every mode. It changes only with the
       resets applied, as above.
   * - ``rst_core_n``, ``rst_ring_n``
     - pin to ``clk_core``, ``clk_ring``
     - Two-flop synchronizer on assertion and release
   * - ``trst_n``
     - pin to ``tck``
     - Asynchronous reset of the TAP. It is released with TMS high, which keeps the controller in
       Test-Logic-Reset whatever the release time.

A pass bit is reset to 0 and set only when its engine finishes without a miscompare. A copy cut short by a
core reset therefore reads as a failure and never as a pass.

Timing modes
~~~~~~~~~~~~

The top is timed in ``func``, ``shift``, ``capture``, ``mbist`` and ``tap``, and the partition in
``func``, ``shift``, ``capture`` and ``mbist``. ``shift`` and ``capture`` clock every scanned register from
``scan_clk`` at 100 MHz. ``mbist`` runs the engines at 1.5 GHz. ``tap`` times the TAP's instruction and
mode registers with no case analysis on them. Setup uncertainty is 20 ps and hold uncertainty 8 ps in
every mode. Setup is checked at SS 0.63 V 100 C and hold at both SS and FF, with 5% OCV on the cells and
10% on the SRAMs, which have only a typical view. Figures that rest on that SRAM view are estimates.

Every functional partition port is registered at the pin on both sides of the boundary, so a boundary path
is one register-to-register hop from the partition's edge to the spine. Clock, reset and test ports are
not registered. ``scan_en`` is a buffered tree timed at ``scan_clk``, and scan data goes straight to the
chains. The partition's port budgets are the project's own and are not locked.

Test
----

Scan
~~~~

Every register in ``clk_core`` and ``clk_ring`` is scanned. The flops are swapped for SDFHx1 after the
floorplan and stitched in placement order after the first global placement. SDFHx1 has only a QN output,
so the chains invert, and the chain description gives each chain's length and parity. The TAP is not
scanned, because it selects test mode and is reset asynchronously. Any other register left out is listed
in the chain description with its reason.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Rule
   * - 0 to 5
     - ``u_part0``
     - Six chains, lengths within 1% of each other
   * - 6 to 11
     - ``u_part1``
     - As for partition 0
   * - 12 to 17
     - ``u_part2``
     - As for partition 0
   * - 18 to 23
     - ``u_part3``
     - As for partition 0
   * - 24 to 31
     - top
     - Eight chains, none longer than the shortest partition chain

A pattern shifts in as many ``scan_clk`` cycles as the longest partition chain has flops, at 10 ns each.
By the synthesis and scan swap of run Q1 the partition has 13,107 scanned flops, or six chains of 2,184 and 2,185, and
the top 13,941, or eight chains of 1,742 and 1,743. The merge's queues hold 5,140 of the top's flops.
A DLLx1 lockup latch stands wherever a chain changes clock domain and at the end of every partition chain,
so a chain tolerates the skew between two trees and between a partition and the top. Lockup latches and
shift hold buffers are counted in the scan-inserted area that the utilization is taken from.

MBIST
~~~~~

The engines are RTL and run March C- (10 operations a word) on every macro at once at 1.5 GHz. The
partitions' 256-word macros take 2,560 operations, about 2,600 cycles with the engine's own overhead, and
the top's 128-word macros half that. The TAP's MBIST_RUN starts the run and MBIST_STATUS reads done and
the 72 pass bits, mapped as in the interface specification (section TAP and test). A macro model with a
planted stuck bit must show exactly its own pass bit low.

Power and IR drop
-----------------

Static IR drop must stay within 3% of the supply per rail at 1.25 times the worse of full query load and
all-macro MBIST. Static drop scales with current, so this is 2.4% at the sign-off power. The drops of the
two levels add, and the budget is split 1.8% for the top (bumps to the partitions' M6 supply pins) and 0.6%
inside a partition (its pins to its cells). The split follows the partition's measured drop of 0.47%
(run P9). At the typical 0.7 V supply these are 12.6 mV and 4.2 mV.

The power estimates of the requirements are 3.0 mW for a 256x64 macro and 2.0 mW for a 128x64
two-port macro. Sign-off power charges each macro its Liberty power alone. The kit's macro views charge
about 1.345 pJ on each clock pin's edge, which at 1.5 GHz is 4.04 mW for a 256x64 macro and 4.04 mW for
each port of a table macro. The partitions' SRAMs are clocked in every cycle. The table macros' read
clocks are too, but each write clock runs only in cycles whose edge writes: the clear before pass 1,
the histogram, the prefix sum, the pass-2 increments and MBIST. A table macro then counts about
4.1 mW in the query window, still twice the estimate, so the sign-off figure bounds the requirements'
figure from above. MBIST clocks both ports of every table macro, which at the views' power (8.2 mW a
macro) is the larger load at the top. The requirements set both loads at their own macro figures,
where a macro counts the same in both, and the MBIST case is then covered once the MBIST run's logic
power is below the query window's at each level (``make figures-power-partition`` and ``make
figures-power-top``). The top's drop under MBIST at the views' macro power is not analysed.

The logic's activity is taken from the steady query phase of the workload run, between its ``FIGURE
query_start_ns`` and ``FIGURE query_end_ns``, and not from a whole frame, because the query phase is
only about a third of a frame. The binning unit's and the dispatcher's register groups are clock-gated
by their own load conditions, as the partitions' are.

.. list-table:: The top's own power in the query window, by unit (mW)
   :header-rows: 1

   * - Unit
     - T40 (release 1.0)
     - T42 (gated)
   * - Table macros
     - 66.0
     - 33.5
   * - Merge
     - 12.9
     - 13.0
   * - Clock tree
     - 10.1
     - 8.0
   * - Dispatcher
     - 8.7
     - 4.3
   * - Binning unit
     - 5.7
     - 2.3
   * - Port stages, slices, ring, TAP, MBIST, configuration
     - 4.8
     - 4.7
   * - All
     - 108.2
     - 65.7

The T40 column is from its whole sign-off run, the T42 column from ``signoff run --only power`` on
T42's routed layout; ``runs/ir/units.py`` gives each unnamed cell to the unit that it drives. Each
partition adds 98.47 mW (run P9).

The bump array: 9 columns by 5 rows on the 50 um pitch, centred on the 425.1 x 266.5 um die, VDD and
VSS in a checkerboard, 23 VDD and 22 VSS bumps. Each pad is taken as 20 um square, and the drop
analysis feeds each bump at points on the M9 straps of its net under its pad. M9 carries interleaved
2 um VDD and VSS straps on a 6.25 um pitch, an eighth of the bump pitch, so that every pad covers three
straps of its own net. M8 has interleaved 2 um straps on a 6 um pitch, the densest that its width and
long-wire spacing allow (M8 and M9 carry no signals). The core's M7 pairs stand on 5.4 um, except in
the corridors beside the table macros, and each partition has M7 pairs of its own grid on 2.7 um,
which the top's wires hardly use there. M6 pairs stand on 5.4 um, one of them along the channel's
middle, which is the mouths' path to the grid. The table macros' M4 rails are picked up by M5 straps
on 5.4 um.

With T40's grid and the gated design, the estimate that reproduces the sign-off analysis read about 2%
at the spine's logic and the table macros and 1.83% at the partition pins, because the partitions'
current reaches them through M7 alone. M6 on 5.4 um takes the logic and the table macros to about
1.4%, and the partitions' own M7 takes their pins to about 1.4% (run record of T41 and T42). On T42's
routed layout, at its sign-off power and each partition at 98.47 mW, the same estimate reads 1.48% on
VDD and 1.67% on VSS, worst at the spine's logic by the north merge, with the table macros at 1.44% and
1.08% and the partition pins at 1.37% and 1.34%. T40's sign-off run read 3.76% and 2.69% at the table
macros. The partition's own drop is 0.46% and 0.47% on P9, against its 0.6%.

Sizes and margins
-----------------

The plan sized both levels from the cell estimates of the requirements and an assumed 0.13 um2 a cell
after scan. The table keeps those estimates beside the synthesis and layout figures of the runs that
followed.

.. list-table:: Area estimates
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Cells
     - 65,000
     - 35,000
   * - Standard-cell area
     - 8,500 um2
     - 4,500 um2
   * - Area at 66% utilization
     - 12,900 um2
     - 6,800 um2
   * - Macros
     - 16 x 702 um2 = 11,240 um2
     - 8 x 281 um2 = 2,250 um2
   * - Outline
     - 192 x 126 um
     - spine about 35 x 262 um
   * - Measured, first full pass
     - 52,707 cells, 8,791 um2 (run P7)
     - 76,358 cells, 11,696 um2 (run T17)
   * - Measured, five-beat merge
     - 55,380 cells, 9,166 um2, 185.328 x 128.250 um (run P9)
     - 59,170 cells, 9,633 um2, die 425.088 x 266.490 um (run T40)
   * - Measured, gated top registers
     - as P9
     - 39,385 cells by synthesis (42,456 on T40), 59,446 placed cells and 9,575 um2 (run T41),
       die 425.088 x 266.490 um

The partition outline of 24,190 um2 less its macros leaves 12,960 um2, which puts the estimate at 65.6%
as utilization is defined. The spine needs 6,800 + 2,250 um2 over the die height of 262 um, about 35 um.
The die is then 2 x 192 + 35 = 419 um wide and 2 x 126 + 10 = 262 um tall, a ratio of 1.60.

As laid out since the merge's queues moved into the partitions, the partition's aspect of 1.445
gives a die of 23,768 um2 (at most 24,000 by the outline goal) and the top a spine of 54.432 um, a die
of 113,282 um2 (at most 115,500) and a ratio of 1.595 (runs P9 and T40). The clock gates of the binning
unit and the dispatcher took about 2,900 enable multiplexers out of the top's netlist. Sized at 66%,
its spine would narrow to 52.704 um and the ratio fall to 1.589, under its 1.592, so the outline of T40
is kept and the top's utilization is 62.49% (run T41), under its 64.5%. No spine meets both, since
64.5% needs about 53.0 um, a ratio of 1.590.

The real placement density is higher, because halos and pin channels are counted as free area. A halo of
``h`` around a 16.72 x 42.0 um macro takes ``2h(16.72 + 42.0) + 4h^2``, which is 121 um2 at 1 um. With a
1 um halo on every side of all 16 macros, an upper bound since pairs share a channel and stand flush with
the edge, the halos take 1,940 um2 and the density in the rest is 77%. The floorplan check reports the
real density of each level next to the utilization.

.. list-table:: Margins by design
   :header-rows: 1

   * - Budget
     - Need
     - Design
     - Margin
   * - First-beat latency, fixed part
     - at most 32 cycles
     - 32 cycles
     - none (2 cycles for one-beat lists)
   * - Dispatcher, cycles a query
     - at most 4
     - 3 (table reads)
     - 1 cycle
   * - Top scan chain (run Q1, by synthesis)
     - at most the shortest partition chain, 2,184 flops
     - 1,743 flops
     - 441 flops
   * - East mouth pins
     - 260
     - 364 tracks on M4 and M6
     - 104 tracks
   * - West mouth pins
     - 144
     - 208 tracks on M4
     - 64 tracks
   * - Partition edge pins
     - 709
     - 2,625 tracks on M4
     - 1,916 tracks
   * - Static IR drop
     - 3% at 1.25 times the load
     - 1.8% top + 0.6% partition at the load
     - the 1.25 load factor
