Crestview-BQU integration notes
===============================

Crestview-BQU is delivered as one hardened block, ``bqu_top``, with its four partitions already placed
inside it. It has one supply (VDD and VSS), four clocks and three resets, and it sits between the memory
fabric on its west side, the query producer on its west side and the result consumer on its east side.
Its ports and registers are specified in the interface specification (*Crestview-BQU interface*), and
these notes add what the chip needs to provide and to expect.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``bqu_top`` with the four ``bqu_partition`` copies merged in
   * - LEF
     - Abstract of ``bqu_top``: outline, signal pins on the north, west and east edges, supply pins on M8
       and M9, and routing obstructions on every layer
   * - Liberty
     - Timing model of ``bqu_top`` at the SS (0.63 V, 100 C), FF and TT corners
   * - Netlist
     - Final Verilog netlists of ``bqu_top`` and ``bqu_partition``, with scan stitched
   * - SPEF
     - Extracted parasitics of each level at each corner
   * - SDC
     - One file for each mode: ``func``, ``shift``, ``capture``, ``mbist`` and ``tap``
   * - Scan description
     - The 32 chains with their ``scan_in`` and ``scan_out`` pins, lengths, parity (the chains invert),
       lockup latches and the registers left out
   * - BIST description
     - TAP instructions, the MBIST procedure below and the MBIST_STATUS bit map
   * - Run records
     - The run table and the record of each run that decided something

The Makefile builds every view from a clean checkout. Whether the delivered views are signed off at every
level is stated in the repository's table of targets and measured results and in its run table, together
with any open item.

Floorplan
---------

The block is about 419 x 262 um (an estimate until the first layout run). Signals use M1 to M7, and the
supply grid uses M8 and M9, so the chip routes no signals across the block. Point and query pins are at
the west end of the horizontal channel through the middle of the block, result pins at its east end, and
the clock, reset, ring, TAP and scan pins on the north edge above the middle. The supply is taken from a
bump array on a 50 um pitch over M8 and M9, with VDD and VSS alternating, at the pitch and offset that the
LEF's supply pins show. The static IR budget of 3% starts at the bumps, so drop in the bumps and the
package is the chip's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Provide
   * - ``clk_core``
     - 1.5 GHz, from the same source as the three stream neighbours
   * - ``clk_ring``
     - 200 MHz, the register ring's clock, asynchronous to ``clk_core``
   * - ``tck``
     - Up to 50 MHz, from the chip-level TAP
   * - ``scan_clk``
     - 100 MHz from the tester in test mode. It can be held low in functional use.
   * - ``rst_core_n``
     - Active low, at least 4 ``clk_core`` cycles. It can be asserted at any time.
   * - ``rst_ring_n``
     - Active low, at least 4 ``clk_ring`` cycles. It can be asserted at any time.
   * - ``trst_n``
     - Active low, at least 20 ns, released with TMS high

At power-up:

1. Apply the supply with ``trst_n``, ``rst_core_n`` and ``rst_ring_n`` low and ``scan_en`` low.
2. Start ``clk_core`` and ``clk_ring`` and keep them running.
3. Release ``trst_n`` after at least 20 ns, with TMS high. The TAP is then in Test-Logic-Reset, test mode is
   off, and both clock roots take the functional clocks.
4. Keep ``rst_core_n`` and ``rst_ring_n`` low for at least their minimum length after step 3. Before
   step 3 the clock roots may have passed ``scan_clk`` or a short pulse, so a reset held only before it
   does not count.
5. Release ``rst_ring_n`` at least 16 ``clk_ring`` cycles before the first point beat is offered, so that
   the core has received the ring's defaults for the first frame. Then release ``rst_core_n``.

After ``rst_core_n`` is released the unit clears its offset table for 128 cycles and then raises
``pts_tready``. Each reset can be applied alone later. What it clears and keeps is listed in the interface
specification (section Resets).

Stream neighbours
-----------------

The three streams follow AXI4-Stream on ``clk_core``. A beat is taken when valid and ready are both high at
a rising edge, the sender keeps valid and data steady until its beat is taken, and valid never waits for
ready. The unit's own ready and valid outputs leave registers.

.. list-table::
   :header-rows: 1

   * - Stream
     - Neighbour
     - Outside share of the 667 ps period
   * - ``pts_``
     - Memory fabric, across the die
     - 365 ps, in and out
   * - ``qry_``
     - Query producer, adjacent
     - 270 ps, in and out
   * - ``res_``
     - Result consumer, adjacent
     - 270 ps, in and out

The outside share covers the neighbour's register and its wire to the pin. The neighbour must fit its side
of every path on these ports into it, in both directions.

The point producer sends every frame twice, first with pass bit 0 and then with pass bit 1, with
``pts_tlast`` on the last beat of each pass and the same frame number throughout. Pass 2 must hold the same
points as pass 1. Its order may differ, and the order of the points of one cell in pass 2 is the order in
which their hits are listed. The unit takes point beats only in the two passes and while it waits for a
frame to start. It closes ``pts_`` during the prefix phase (about 1,030 cycles), the query phase and the
128-cycle clear that follows, and the producer simply waits with valid high.

The query producer sends the frame's centroids with the frame's number and ``qry_tlast`` on the last one,
or a single end-marker beat for a frame without centroids. Every frame must end in one of these two ways,
because the unit takes no new frame until the query phase is over. ``qry_tready`` is high only in the query
phase. The unit takes no centroid after the frame's last one until the next frame's query phase, so the
producer may send the next frame's centroids right behind.

The result consumer receives one packet of one to three beats for each centroid, in centroid order. It can
hold ``res_tready`` low at any time, and the stall then reaches the query stream. Results of a frame with
the error bit set have the right tags and order, but their counts and indices cannot be used.

Frame numbers
~~~~~~~~~~~~~

The point and query producers give every frame a 4-bit number in ``pts_tuser[4:1]`` and
``qry_tuser[4:1]``, the same on both streams. The number must advance from one frame to the next, also
when a frame is sent again after a reset. The unit discards centroids whose number is not the current
frame's, which is how centroids left over from a frame cut by a reset are drained. Reusing the cut frame's
number would let its leftover centroids be answered from the new frame's points.

Restart
~~~~~~~

``res_tuser`` is high on the first result beat after a core reset or an MBIST run. The consumer then drops
any packet it has not finished, and takes every centroid that was sent before the reset and has no result
as lost. The frame that was cut has to be sent again, under a new frame number.

Register ring
-------------

The ring node is one node of the accelerator's register ring, clocked by ``clk_ring``. Its ``ring_in_*``
ports take words from the previous node and its ``ring_out_*`` ports drive the next. It forwards every
word one ``clk_ring`` cycle later, whatever the address, so it adds one cycle to the ring's latency. The
outside share of the 5 ns period is 2.25 ns, in and out.

The node decodes the addresses ``0x10`` to ``0x15`` (RADIUS, ORIGIN_X, ORIGIN_Y, ORIGIN_Z, CELL_SHIFT, K)
and ``0x17`` (COMMIT), and no other node on the ring may use them. A word at a register's address writes
its shadow, and COMMIT makes all of them current at once. The ring controller writes the registers it
changes, then COMMIT, at least 16 ``clk_ring`` cycles before the first point beat of the frame that is to
use them. While ``rst_ring_n`` is low the node forwards nothing, so no words are sent around the ring
during a ring reset.

TAP
---

The TAP is embedded and is reached through the chip-level TAP, either in its chain or selected by it. Its
instruction register is 4 bits long and captures ``0001``, and BYPASS is 1 bit. The IDCODE is
``0x0B0C1001`` with a manufacturer field of zero, which chip integration replaces with its own.

``tdo`` leaves a register on the rising edge of ``tck``, half a period earlier than IEEE 1149.1 asks, and is
0 outside Shift-IR and Shift-DR. The chip-level TAP retimes it, either by sampling it at the next rising
edge of ``tck`` as it would a standard TAP's output, or through a falling-edge register before the pad,
which restores the standard timing at the pin. The outside share of the 20 ns ``tck`` period is 10 ns on
``tdi``, ``tms`` and ``tdo``.

Test
----

Scan test runs with the SCAN instruction current. ``scan_clk`` then clocks every scanned register at
100 MHz, in shift with ``scan_en`` high and in capture with it low, and ``rst_core_n`` and ``rst_ring_n``
act directly, without their synchronizers. ``scan_en`` must stay low outside scan shift. The clock roots
are switched by plain muxes, so the functional state is undefined after test mode is entered or left, and
both resets must be applied after it is left.

For MBIST, load MBIST_RUN and wait at least 2 us in Run-Test/Idle, which covers the 2,600 ``clk_core``
cycles of the run and the synchronizers. Then load MBIST_STATUS and shift out its 73 bits, ``done`` first.
A pass bit is 1 only for a macro that completed March C- without a miscompare. While MBIST_RUN is current
the stream ports are closed and the functional logic is held in reset. Loading the next instruction ends
the run, and the next result carries ``res_tuser``.
