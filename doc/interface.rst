Crestview-BQU interface
=======================

Crestview-BQU answers ball queries on a lidar frame. A frame of up to 4,096 points is streamed in twice,
once to count how many points fall in each cell of a 16x16x16 grid and once to store the points in grid
order. Centroids follow, and for each centroid the unit returns the indices of the first K points within
the programmed radius, taken from the 3x3x3 cells around the centroid's cell. This document gives what is
seen at the ports and registers of ``bqu_top``, and at the ports of the hardened partition
``bqu_partition``, in enough detail to verify the unit from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.5 GHz (period 0.6667 ns). Every stream port is synchronous to it.
   * - ``clk_ring``
     - in
     - Register ring clock, 200 MHz, asynchronous to ``clk_core``.
   * - ``tck``
     - in
     - Test clock, 50 MHz, asynchronous to both.
   * - ``scan_clk``
     - in
     - Scan clock, 100 MHz. Replaces ``clk_core`` and ``clk_ring`` at their roots in test mode.
   * - ``rst_core_n``
     - in
     - Core reset, active low. Sampled by ``clk_core`` through a two-flop synchronizer, both when it
       asserts and when it releases.
   * - ``rst_ring_n``
     - in
     - Ring reset, active low. Sampled by ``clk_ring`` through a two-flop synchronizer, both edges.
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous.

Both the assertion and the release of the core and ring resets pass through synchronizers, so that the
stream and ring outputs drop from registers of their own clock and never change inside a neighbour's setup
window.

Point stream (west)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``pts_tvalid``
     - 1
     - Beat valid
   * - ``pts_tready``
     - 1
     - Beat taken when ``pts_tvalid`` and ``pts_tready`` are both high at a rising edge of ``clk_core``
   * - ``pts_tdata``
     - 64
     - ``{index[63:48], z[47:32], y[31:16], x[15:0]}``. Coordinates are signed, the index is unsigned.
   * - ``pts_tuser``
     - 5
     - ``[0]`` pass (0 for pass 1, 1 for pass 2), ``[4:1]`` frame number
   * - ``pts_tlast``
     - 1
     - Last beat of a pass

Query stream (west)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``qry_tvalid``, ``qry_tready``
     - 1, 1
     - Handshake as for the point stream
   * - ``qry_tdata``
     - 64
     - ``{tag[63:48], z[47:32], y[31:16], x[15:0]}``, a centroid and the tag returned with its result
   * - ``qry_tuser``
     - 5
     - ``[0]`` end marker (the beat carries no centroid and ends a frame that has none), ``[4:1]`` frame
       number
   * - ``qry_tlast``
     - 1
     - The frame's last centroid

Result stream (east)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``res_tvalid``, ``res_tready``
     - 1, 1
     - Handshake as for the point stream. ``res_tvalid`` is never dropped inside a packet except by a
       core reset.
   * - ``res_tdata``
     - 256
     - Result beat, format below
   * - ``res_tlast``
     - 1
     - Last beat of a result
   * - ``res_tuser``
     - 1
     - Restart. High on the first beat sent after a core reset or an MBIST run, low on every other beat.

A result is a packet of one to three beats.

.. list-table:: Result beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - Tag of the centroid
   * - ``[21:16]``
     - Count of indices, 0 to K
   * - ``[22]``
     - Error. Set in every result of a frame whose passes disagreed or which held more than 4,096 points.
   * - ``[31:23]``
     - Zero
   * - ``[32+16i+15 : 32+16i]``
     - Index ``i``, for ``i`` = 0 to 13

Beat ``b`` (1 or 2) carries indices ``14 + 16(b-1) + j`` in bits ``[16j+15 : 16j]``, ``j`` = 0 to 15. Index
fields beyond the count are zero. A count of 0 to 14 takes one beat, 15 to 30 two, and 31 or 32 three.
The receiver recognizes a packet cut by a core reset from ``res_tuser``: a beat with ``res_tuser`` high is
always the first beat of a packet, so any unfinished packet is dropped.

Register ring (north)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ring_in_valid``
     - 1
     - Word valid, one word per ``clk_ring`` cycle at most
   * - ``ring_in_addr``
     - 8
     - Register address
   * - ``ring_in_data``
     - 32
     - Register data
   * - ``ring_out_valid``, ``ring_out_addr``, ``ring_out_data``
     - 1, 8, 32
     - Every input word, forwarded one ``clk_ring`` cycle later, whatever its address

Each register of the node has a shadow and a current copy. A word at a register's address writes its
shadow. A word at the commit address copies every shadow into the current copy in the same cycle, and the
current copy is then handed to the core domain. The core takes the configuration it last received at the
start of each frame (the first pass-1 beat taken), and uses it for the whole frame.

.. list-table:: Ring registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
     - Meaning
   * - ``0x10``
     - RADIUS
     - ``[15:0]``
     - 256
     - Search radius, unsigned
   * - ``0x11``
     - ORIGIN_X
     - ``[15:0]``
     - -2048
     - Grid origin, signed
   * - ``0x12``
     - ORIGIN_Y
     - ``[15:0]``
     - -2048
     - Grid origin, signed
   * - ``0x13``
     - ORIGIN_Z
     - ``[15:0]``
     - -2048
     - Grid origin, signed
   * - ``0x14``
     - CELL_SHIFT
     - ``[3:0]``
     - 8
     - Cell size is ``2**CELL_SHIFT``
   * - ``0x15``
     - K
     - ``[5:0]``
     - 32
     - List length. 0 is taken as 1 and values above 32 as 32.
   * - ``0x17``
     - COMMIT
     - none
     - none
     - Makes every shadow current

Unused data bits are ignored. Other addresses are only forwarded.

TAP and test (north)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - 1 each
     - IEEE 1149.1 test access port inputs
   * - ``tdo``
     - 1
     - Test data out, from a register on the rising edge of ``tck``
   * - ``scan_en``
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - 32, 32
     - Scan chains. Chains 0 to 5 run through partition 0, 6 to 11 partition 1, 12 to 17 partition 2,
       18 to 23 partition 3, and 24 to 31 through the top.

The TAP is embedded, so ``tdo`` comes from a register clocked on the rising edge of ``tck`` and not on
the falling edge that IEEE 1149.1 asks for. Sampled at the next rising edge, as a standard TAP is, it gives
the same bit. It changes half a period earlier, and the chip-level TAP retimes it. ``tdo`` is 0 outside
Shift-IR and Shift-DR.

The instruction register is 4 bits long and captures ``0001``. Test-Logic-Reset selects IDCODE.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
     - Effect while current
   * - ``0001``
     - IDCODE
     - 32 bits, ``0x0B0C1001``
     - None
   * - ``0010``
     - SCAN
     - BYPASS
     - Test mode. ``scan_clk`` clocks every scanned register and the reset synchronizers are bypassed.
   * - ``0011``
     - MBIST_RUN
     - BYPASS
     - Runs MBIST on all 72 macros at once, from the Update-IR that loads it
   * - ``0100``
     - MBIST_STATUS
     - 73 bits
     - None
   * - ``1111`` and every other code
     - BYPASS
     - 1 bit
     - None

IDCODE has version 0, part number ``0xB0C1`` and a manufacturer field of zero, which chip integration
replaces with its own.

The MBIST_STATUS register captures ``{pass[71:0], done}``, with ``done`` shifted out first and ``pass[0]``
next. ``pass[16p + m]`` belongs to macro ``m`` of partition ``p`` (``m = 2 * bank + half``, ``half`` 0 for
the lower 256 slots of the bank), and ``pass[64 + m]`` to macro ``m`` of the offset table. A pass bit is
set only when its macro has finished March C- without a miscompare, so an interrupted or aborted run reads
as a failure.

MBIST
-----

Loading MBIST_RUN clears the status held in the TAP and requests a run. The request is synchronized into
``clk_core``, where every engine starts at once and runs March C- (``w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; r0``) at 1.5 GHz. The partitions' 256-word macros take about 2,600 cycles. While the request is
high the engines own the macros and the functional logic is held in reset, so the stream ports are closed.
When every engine has finished, ``done`` rises with the pass bits. The TAP copies them into its own
registers when the synchronized ``done`` of the run that the latest MBIST_RUN requested rises, and holds them until the next MBIST_RUN or ``trst_n``. A Test-Logic-Reset reached with TMS keeps it.
Loading any other instruction drops the request. The functional logic then leaves reset as it does after
a core reset, and the next result carries ``res_tuser``.

Frame sequence
--------------

A frame passes through five phases. Only the ports named are open (ready high), and only when the logic
behind them can take a beat.

.. list-table::
   :header-rows: 1

   * - Phase
     - Open ports
     - What happens
   * - clear
     - none
     - The offset table is zeroed, 128 cycles. Entered after a reset, an MBIST run and every query phase.
   * - histogram
     - ``pts_``
     - Pass 1, one point a cycle. The count of each point's cell is incremented.
   * - prefix
     - none
     - Exclusive prefix sum of the 4,096 counts, written back as start offsets, about 1,030 cycles
   * - scatter
     - ``pts_``
     - Pass 2, one point a cycle. Each point takes its cell's pointer as its slot and the pointer is
       incremented. The point is written to that slot in all four partitions.
   * - query
     - ``qry_``, ``res_``
     - Centroids are answered until the one marked ``qry_tlast`` (or an end marker) has its result out

The unit waits for a frame start after the clear phase. A frame starts with a pass-1 beat that is the
first beat taken since the clear phase began after a reset or MBIST run, or that follows a beat with
``pts_tlast``. Its frame number becomes the frame's. Beats taken while waiting that do not start a frame
are dropped. In this way the unit falls back into step with the producer after a reset.

In the histogram phase, a beat of the frame's number with pass 1 is counted, and its ``pts_tlast`` ends the
pass. In the scatter phase, a beat of the frame's number with pass 2 is scattered, and its ``pts_tlast``
ends the pass. The following are errors. Each sets the frame's error flag, and the beat is dropped.

* A beat with the other pass bit. In the histogram phase it also ends pass 1, and in the scatter phase it
  ends pass 2, so a lost ``pts_tlast`` cannot stall the unit.
* A beat with another frame number.
* A beat past the 4,096th of a pass.
* A pass 2 whose length or checksum differs from pass 1. The checksum is the sum modulo ``2**64`` of
  ``pts_tdata`` over the pass, so it does not depend on order. A scatter write whose pointer has reached
  4,096 is dropped, so every slot stays in 0 to 4,095.

In the query phase, a beat whose frame number differs from the frame's is taken and discarded with its
``qry_tlast``. This drains centroids left over from a frame that a reset cut short. A beat of the frame
with the end marker set ends the phase without a result. Every other beat is a centroid, and receives
exactly one result, in the order of the centroids. Once the beat with ``qry_tlast`` or the end marker has
been taken, ``qry_tready`` stays low until the next frame's query phase.

Results of a frame with the error flag have the right tags, order and error bit, but their counts and
indices are not specified beyond a count of at most K. Their packets keep the format of the result stream.

Queries
-------

The cell of a point or centroid is found per axis as ``c = clamp((v - origin) >>> CELL_SHIFT, 0, 15)``,
with a 17-bit signed difference. Points outside the grid are clamped into the border cells. The cell index
is ``256 c_z + 16 c_y + c_x``.

The neighbourhood of a centroid in cell ``(c_x, c_y, c_z)`` is nine rows, in the order ``(dz, dy)`` =
``(-1,-1), (-1,0), (-1,+1), (0,-1), ... (+1,+1)``. Row ``(dz, dy)`` holds the cells ``c_x - 1`` to
``c_x + 1`` of ``(c_y + dy, c_z + dz)``, cut to 0 to 15 in x. A row whose y or z lies outside the grid is
empty. A point is a hit when ``dx*dx + dy*dy + dz*dz <= RADIUS*RADIUS``, with 17-bit differences and a
34-bit sum. The result lists the indices of the first K hits in walk order: rows in the order above, and
within a row slots ascending. The slot order is the cell order, and within one cell the order in which
the points arrived in pass 2. Results are exact when ``RADIUS <= 2**CELL_SHIFT``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Points of one cell in consecutive cycles, in either pass
     - Each sees the increments of the ones before it. Counts are exact and slots follow arrival order.
   * - Ring shadow write during a frame
     - No effect on the frame. Only a commit changes the configuration.
   * - Commit near a frame start
     - A commit at least 16 ``clk_ring`` cycles before the frame's first beat is taken applies to that frame.
       One taken after that beat applies to the next frame. Between the two either may happen, and the
       frame uses one configuration throughout.
   * - Two commits in quick succession
     - The core receives the last. A transfer in progress completes first.
   * - Core reset during a transfer on any stream port
     - The reset is synchronized on assertion too, so a beat can still be taken at each of the first
       three rising edges of ``clk_core`` after the pin falls, or four when the fall meets the
       synchronizer's setup window. Ready and valid are low after the last of these edges and stay low
       until the reset has ended and the clear phase is over. Beats taken in on ``pts_`` and ``qry_``
       are lost with all state behind the ports. A packet cut on ``res_`` is followed by one with
       ``res_tuser`` high.
   * - Core reset during a frame
     - The frame is lost. Its remaining centroids are discarded later by frame number.
   * - Ring reset during a frame
     - The frame keeps its configuration. The defaults are handed to the core and apply from the next frame.
   * - MBIST_RUN during traffic
     - As a core reset, from the cycle the synchronized request rises until it falls again.
   * - TAP reset during MBIST
     - The run is aborted, the status reads as not done and failing, and test mode is left.
   * - Queries and results of one frame
     - Results leave in the order the centroids were taken, whatever the partitions' load.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - Every ``clk_core`` register: frame state, offset table (by the clear phase), partitions' queues and
       pipelines, MBIST engines and their status
     - The configuration last received from the ring, the TAP and its status, the ring
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - Ring shadows and current copies to their reset values, ``ring_out_valid``
     - The core's configuration until the next frame start
   * - ``trst_n``
     - 20 ns
     - TAP state and instruction, test mode, MBIST request and status
     - Everything in ``clk_core`` and ``clk_ring``, apart from a running MBIST, which is aborted

A core reset of four cycles is sampled with certainty by the synchronizer, reaches the partitions two
cycles later, and clears every pipeline in its first cycle, because all state is reset synchronously. The
handshake that carries the configuration from ``clk_ring`` to ``clk_core`` recovers from a reset of either
side alone. At power-up both clocks must run while the resets are held, and the ring reset must end before
the first frame so that the core holds the defaults.

Partition ports
---------------

The partition is hardened once and placed four times (``u_part0`` to ``u_part3``). Every functional port
is registered at the pin on both sides of the boundary. The clock, reset and test ports are not.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk_core``
     - 1
     - in
     - Core clock, or ``scan_clk`` in test mode
   * - ``rst_core_n``
     - 1
     - in
     - Synchronous reset, active low, from the top's synchronizer through two pipeline flops. The
       partition registers it once more, so it acts from the second rising edge at which it is low.
   * - ``wr_valid``, ``wr_slot``, ``wr_data``
     - 1, 12, 64
     - in
     - Scatter write of one point to one slot. A query sees every write that reaches the pins in the
       same cycle as the query or earlier.
   * - ``qry_valid``, ``qry_ready``, ``qry_data``
     - 1, 1, 299
     - in, out, in
     - Partition query, format below
   * - ``res_valid``, ``res_ready``, ``res_data``, ``res_last``
     - 1, 1, 256, 1
     - out, in, out, out
     - Result beats in the result stream's format, ``res_tuser`` aside
   * - ``cfg_radius_sq``, ``cfg_k``
     - 32, 6
     - in
     - Square of the radius and K (1 to 32) of the current frame, steady through its query phase
   * - ``bist_run``
     - 1
     - in
     - MBIST request. While it is high the functional logic is held in reset. Once it falls the
       partition works as after a reset, and its point store must be written again.
   * - ``bist_done``, ``bist_pass``
     - 1, 16
     - out
     - MBIST done and a pass bit for each of the 16 macros
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - Test mode (static in each mode) and scan enable
   * - ``scan_in``, ``scan_out``
     - 6, 6
     - in, out
     - Scan chains

.. list-table:: Partition query ``qry_data``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``, ``[31:16]``, ``[47:32]``
     - Centroid x, y, z
   * - ``[63:48]``
     - Tag
   * - ``[64]``
     - Error flag of the frame
   * - ``[65+26r+12 : 65+26r]``
     - Start slot of row ``r`` (0 to 8), 13 bits
   * - ``[78+26r+12 : 78+26r]``
     - End slot of row ``r``, 13 bits, exclusive. An empty row has start = end = 0.

The dispatcher compares a row's end with its start at full width and sends a row whose end is not above
its start as empty. Start and end are both 13 bits because a full frame's last row ends at 4,096.

Both ``qry_valid``/``qry_ready`` and ``res_valid``/``res_ready`` run across two register stages each way,
so ready is a flow-control level rather than a per-beat handshake. A beat is sent in every cycle in which
valid is high. The sender may raise valid only in cycles in which its registered copy of ready is high.
The receiver raises ready only while it has room for the beats it has received and for one beat on each
ready that the sender may still act on. The partition's query queue keeps room for at least 6 more
queries than it holds, its input register included, so the sender may raise valid in cycle c only if
``qry_ready`` was high in cycle c - d, for a fixed d of 1 to 4 (the dispatcher's d is 2). The merge counts as received the beats in its queue and the one at its pins,
and raises ``res_ready`` only while these, its two previous readies and the new one fit in its queue.
