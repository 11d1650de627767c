Crestview-BQU integration notes
===============================

Crestview-BQU is delivered as one hardened block, ``bqu_top``, with its four partitions already placed
inside it. It has one supply (VDD and VSS), four clocks and three resets, and it sits between the memory
fabric and the query producer on its west side and the result consumer on its east side. Its ports and
registers are specified in the interface specification (*Crestview-BQU interface*), and these notes add
what the chip needs to provide and to expect. The outline is that of the partition's run P9 and the top's run T40, and
is unchanged in runs P11 and T49b. The clock figures come from T40 with P9, and the drop from T49b with
P11. The design is not signed off (see the README). Figures that rest on the SRAM macros are estimates, because the
macros are abstract views with a typical timing view only (see Estimates below).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``bqu_top`` with the four ``bqu_partition`` copies merged in. The SRAM macros are empty outlines.
   * - LEF
     - Abstract of ``bqu_top``: outline, signal pins on the north, west and east edges, supply pins on M8
       and M9, and routing obstructions on every layer
   * - Liberty
     - Timing model of ``bqu_top`` at the SS (0.63 V, 100 C), FF and TT corners
   * - Netlist
     - Final Verilog netlists of ``bqu_top`` and ``bqu_partition``, with scan stitched
   * - SPEF
     - Extracted parasitics of each level. The PDK's extraction rules have one corner, so one file
       of each level serves every timing corner.
   * - SDC
     - One file for each mode: ``func``, ``shift``, ``capture``, ``mbist`` and ``tap``
   * - Scan description
     - Every chain at both levels, walked in the final layout databases and written by
       ``make chain-descriptions`` (see Scan below)
   * - MBIST status map
     - The status bit of each of the 72 macros, listed under MBIST below
   * - Run records
     - The run table and the record of each run that decided something

The Makefile builds every view from a clean checkout. Whether the delivered views are signed off at every
level is stated in the repository's table of targets and measured results and in its run table, together
with any open item.

Outline and pins
----------------

The die is 425.088 x 266.490 um (run T40), and each partition 185.328 x 128.250 um (run P9). Signals use
M1 to M7 and the supply grid uses M8 and M9, so the chip routes no signals across the block. Point and
query pins are at the west end of the horizontal channel through the middle of the block, result pins at
its east end, and the clock, reset, ring, TAP and scan pins on the north edge above the spine.

Supply and IR drop
------------------

The block has one supply, nominally 0.7 V, taken from a bump array over M8 and M9. On T40 the array has
9 columns and 5 rows on a 50 um pitch, centred on the die (first column at x = 12.544 um, first row at
y = 33.245 um), with VDD and VSS in a checkerboard: 23 VDD bumps, the four corners among them, and 22 VSS.
Each pad is taken as 20 um square. M9 carries interleaved 2 um VDD and VSS straps on a 6.25 um pitch, so
that every pad covers three straps of its net, and M8 interleaved 2 um straps on a 6 um pitch. The static
IR budget of 3% starts at the bumps, so drop in the bumps and the package is the chip's.

.. list-table:: Static IR drop of T49b, each partition charged 99.13 mW
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Budget of the top
   * - VDD
     - 1.461%
     - supply pin of the north-west table macro ``u_binning.g_table[0]``
     - 1.8%
   * - VSS
     - 1.531%
     - ``clkbuf_leaf_213`` (north-west edge of the spine)
     - 1.8%

These come from T49b's whole sign-off run, with its instance powers and P11's 99.13 mW for each
partition (462.1 mW in all). The figures are estimates: they rest on the table macros' Liberty power (4.1 mW each in
the query window, with the write clock gated, against the 2.0 mW of the requirements' estimate) and
on the typical-only, abstract SRAM views. The partition's own drop is 0.509% on VDD and 0.526% on
VSS (run P11) against its 0.6%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Provide
     - Latency inside the block, SS corner
   * - ``clk_core``
     - 1.5 GHz (666.7 ps), from the same source as the three stream neighbours
     - From 141 ps to the partitions' clock pins, 326 to 381 ps to the top's registers and up to 400 ps
       to its macros (T40). Each partition adds 205 to 278 ps from its pin to its registers and macros (P9).
   * - ``clk_ring``
     - 200 MHz, the register ring's clock, asynchronous to ``clk_core``
     - 98 to 101 ps (T40)
   * - ``tck``
     - Up to 50 MHz, from the chip-level TAP
     - 131 to 135 ps (T40)
   * - ``scan_clk``
     - 100 MHz from the tester in test mode. It can be held low in functional use.
     - From 154 ps to the partitions' clock pins and 340 to 433 ps to the top's registers (T40), plus the
       partitions' own trees

The latencies were read on the final databases with their extracted parasitics and propagated clocks. The
chip-level clock tree should balance to the ``clk_core`` figure, because the stream budgets below are
taken from the pin. ``clk_core`` skew inside the block is larger than its 50 ps goal (253 ps on timed
paths at the top's own level on T40, between the top's registers and the partitions' clock pins, and
140 ps in the flat design), and the block's
own timing accounts for it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum length
     - Notes
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - Active low, asynchronous at the pin, synchronized in two flops. It can be asserted at any time.
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles
     - As ``rst_core_n``, in ``clk_ring``
   * - ``trst_n``
     - 20 ns
     - Active low, resets the TAP asynchronously, released with TMS high

Each reset pin is given one ``clk_core`` period (666.7 ps) from the pin to its first flop. What each reset
clears and keeps is listed in the interface specification (section Resets).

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
``pts_tready``. Each reset can be applied alone later.

Ports and budgets
-----------------

Every budget below is the share of the period that lies outside the block, in and out, taken at the pin
against the clock's mean arrival. The neighbour must fit its register and its wire to the pin into it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside share
   * - Point stream, from the memory fabric across the die
     - ``pts_*``
     - ``clk_core``
     - 365 ps of 666.7 ps
   * - Query stream, adjacent producer
     - ``qry_*``
     - ``clk_core``
     - 270 ps of 666.7 ps
   * - Result stream, adjacent consumer
     - ``res_*``
     - ``clk_core``
     - 270 ps of 666.7 ps
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 2.25 ns of 5 ns
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10 ns of 20 ns
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 3 ns of 10 ns
   * - Stream, ring and reset pins in shift and capture
     - as above
     - ``scan_clk``
     - 3 ns of 10 ns

Input transitions are taken from a BUFx2 driver and every output drives 4 fF. Outside test mode the scan
pins carry nothing and keep a tenth of the ``clk_core`` period outside.

The three streams follow AXI4-Stream on ``clk_core``. A beat is taken when valid and ready are both high at
a rising edge, the sender keeps valid and data steady until its beat is taken, and valid never waits for
ready. The unit's own ready and valid outputs leave registers.

The point producer sends every frame twice, first with pass bit 0 and then with pass bit 1, with
``pts_tlast`` on the last beat of each pass and the same frame number throughout. Pass 2 must hold the same
points as pass 1. Its order may differ, and the order of the points of one cell in pass 2 is the order in
which their hits are listed. The unit takes point beats only in the two passes and while it waits for a
frame to start. It closes ``pts_`` during the prefix phase (about 1,030 cycles), the query phase and the
128-cycle clear that follows, and the producer simply waits with valid high.

The query producer sends the frame's centroids with the frame's number and ``qry_tlast`` on the last one,
or a single end-marker beat for a frame without centroids. Every frame must end in one of these two ways,
because the unit takes no new frame until the query phase is over. ``qry_tready`` is high only in the query
phase, so the producer may send the next frame's centroids right behind.

The result consumer receives one packet of one to three beats for each centroid, in centroid order. It can
hold ``res_tready`` low at any time, and the stall then reaches the query stream. Results of a frame with
the error bit set have the right tags and order, but their counts and indices cannot be used.

Frame numbers and restart
~~~~~~~~~~~~~~~~~~~~~~~~~

The point and query producers give every frame a 4-bit number in ``pts_tuser[4:1]`` and
``qry_tuser[4:1]``, the same on both streams. The number must advance from one frame to the next, also
when a frame is sent again after a reset. The unit discards centroids whose number is not the current
frame's, which is how centroids left over from a frame cut by a reset are drained.

``res_tuser`` is high on the first result beat after a core reset or an MBIST run. The consumer then drops
any packet it has not finished, and takes every centroid that was sent before the reset and has no result
as lost. The frame that was cut has to be sent again, under a new frame number.

Register ring
~~~~~~~~~~~~~

The ring node forwards every word one ``clk_ring`` cycle later, whatever the address, so it adds one cycle
to the ring's latency. It decodes the addresses ``0x10`` to ``0x15`` (RADIUS, ORIGIN_X, ORIGIN_Y,
ORIGIN_Z, CELL_SHIFT, K) and ``0x17`` (COMMIT), and no other node on the ring may use them. The ring
controller writes the registers it changes, then COMMIT, at least 16 ``clk_ring`` cycles before the first
point beat of the frame that is to use them. While ``rst_ring_n`` is low the node forwards nothing.

TAP
---

The TAP is embedded and is reached through the chip-level TAP, either in its chain or selected by it. The
IDCODE manufacturer field is zero, and chip integration replaces it with its own.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
     - Effect while current
   * - ``0001``
     - IDCODE, selected by Test-Logic-Reset
     - 32 bits, ``0x0B0C1001``
     - None
   * - ``0010``
     - SCAN
     - 1 bit (bypass)
     - Test mode
   * - ``0011``
     - MBIST_RUN
     - 1 bit (bypass)
     - MBIST runs on all 72 macros, the functional logic is held in reset and the stream ports are closed
   * - ``0100``
     - MBIST_STATUS
     - 73 bits, ``{pass[71:0], done}``
     - None
   * - every other code
     - BYPASS
     - 1 bit
     - None

The instruction register is 4 bits long, captures ``0001`` and shifts in least significant bit first.
Data registers shift out bit 0 first, so MBIST_STATUS gives ``done`` first, then ``pass[0]`` to
``pass[71]``.

``tdo`` leaves a register on the rising edge of ``tck``, half a period earlier than IEEE 1149.1 asks, and is
0 outside Shift-IR and Shift-DR. The chip-level TAP retimes it, either by sampling it at the next rising
edge of ``tck`` as it would a standard TAP's output, or through a falling-edge register before the pad,
which restores the standard timing at the pin.

Scan
----

Every register in ``clk_core`` and ``clk_ring`` is scanned. The block has 32 chains at its ports: chains 0
to 5 run through ``u_part0``, 6 to 11 through ``u_part1``, 12 to 17 through ``u_part2``, 18 to 23 through
``u_part3``, and 24 to 31 through the top's own registers. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. The scan flops have only an inverting output, so a chain inverts when its flops and the
inverters on its path add up to an odd number.

.. list-table:: Chains of T40 with P9
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Inverting
   * - 0, 2, 4 of each partition (0, 2, 4, 6, ... 22)
     - 2,184
     - 1, at the chain's end, clocked by the partition's ``clk_core``
     - no
   * - 1, 3, 5 of each partition (1, 3, 5, 7, ... 23)
     - 2,185
     - 1, at the chain's end
     - yes
   * - 24
     - 1,742
     - 1, between ``clk_core`` (flops 0 to 1,644) and ``clk_ring`` (1,645 to 1,741)
     - no
   * - 25
     - 1,743
     - 1, between ``clk_core`` (flops 0 to 1,583) and ``clk_ring`` (1,584 to 1,742)
     - yes
   * - 26
     - 1,742
     - 1, between ``clk_core`` (flops 0 to 1,732) and ``clk_ring`` (1,733 to 1,741)
     - no
   * - 27, 28, 30, 31
     - 1,743
     - none
     - yes
   * - 29
     - 1,742
     - none
     - no

A pattern shifts in 2,185 ``scan_clk`` cycles, 21.9 us at 10 ns. No top chain is longer than the
shortest partition chain (1,743 against 2,184 flops). The partition chains pass 8 to 22 inverters that
repair placed on their paths, and the top's chains pass none. The table was read from the chain
description that ``make chain-descriptions`` wrote for T40 in the release run.

The chain description is generated from the final databases by ``make chain-descriptions`` into the
``scan_description`` folder of the build folder, and the gate-level scan check reads it. It holds:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bqu_partition.tsv``, ``bqu_top.tsv``
     - Every flop, lockup latch and inverter of each chain in shift order, with its instance, cell and
       functional clock. At the top, a partition chain is laid in under its instance (``u_part1/...``).
   * - ``bqu_partition_summary.tsv``, ``bqu_top_summary.tsv``
     - Scan-in and scan-out port, flops, lockup latches, inverters, parity, the flop range of each clock
       segment, and the first and last flop of each chain
   * - ``bqu_partition_unscanned.tsv``, ``bqu_top_unscanned.tsv``
     - Registers left out, with the reason: the TAP's 164 registers, which select test mode and reset
       asynchronously, and the 10 stages of the top's synchronizers. The partition leaves none out.
   * - ``test_modes.tsv``
     - The settings of shift and capture below

.. list-table:: Test-mode settings
   :header-rows: 1

   * - Signal
     - Shift
     - Capture
   * - TAP instruction
     - SCAN (``0010``), TAP held in Run-Test/Idle
     - SCAN
   * - ``trst_n``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``scan_clk``
     - 10 ns period at most, chains shift on the rising edge
     - pulses as the pattern asks
   * - ``rst_core_n``, ``rst_ring_n``
     - 1
     - as the pattern asks, acting directly because the synchronizers are bypassed
   * - ``clk_core``, ``clk_ring``
     - not used (muxed out at the clock roots)
     - not used

``scan_en`` must stay low outside scan shift. The clock roots are switched by plain muxes, so the
functional state is undefined after test mode is entered or left, and both resets must be applied after
it is left.

MBIST
-----

Every macro is tested at once with March C- (``w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0``) at
1.5 GHz, by an engine in each partition and one for the eight offset-table macros. To run it:

1. Load MBIST_RUN. This clears the status that the TAP holds and requests the run.
2. Stay in Run-Test/Idle for at least 2 us. On the final netlists of T49b and P11, done rose 2,578
   ``clk_core`` cycles (1.72 us) after the ``tck`` edge that loaded MBIST_RUN, and the TAP held the
   finished status 89 ``tck`` cycles (1.78 us at 50 MHz) after it. These counts include the
   synchronizers.
3. Load MBIST_STATUS and shift out its 73 bits. ``done`` is 1 once every engine has finished, and a pass
   bit is 1 only for a macro that completed March C- without a miscompare.

Loading MBIST_STATUS, or any other instruction, drops the request. The functional logic then leaves reset
as it does after a core reset, clears its offset table, and the next result carries ``res_tuser``. The
status stays in the TAP until the next MBIST_RUN or TAP reset. Loading MBIST_RUN again while it is
current starts every engine again, and the status reads ``done`` 0 until the restarted run has finished.

.. list-table:: A reset during a run (measured 1 us into the run)
   :header-rows: 1

   * - Reset
     - What it leaves
   * - ``rst_core_n``
     - The engines stop while it is low and start the run again from the beginning when it is released,
       because MBIST_RUN is still current. The status is complete once the new run ends (4,088
       ``clk_core`` cycles after the request for a reset at 1 us), so the wait must be counted from the
       reset's release.
   * - ``rst_ring_n``
     - Nothing. The run ends as without a reset.
   * - ``trst_n``
     - The TAP returns to Test-Logic-Reset with IDCODE, the request drops and the engines abort. The status
       reads ``done`` 0 and every pass bit 0, and MBIST_RUN must be loaded again.

Worked example
~~~~~~~~~~~~~~

Starting in Run-Test/Idle, the instruction ``0011`` is loaded with TMS ``1 1 0 0``, then TDI ``1 1 0 0``
with TMS ``0 0 0 1``, then TMS ``1 0``. After 160 ``tck`` cycles in Run-Test/Idle (3.2 us at 50 MHz),
``0100`` is loaded the same way with TDI ``0 0 1 0``. TMS ``1 0 0`` then reaches Shift-DR, and 73 bits are
shifted with TMS high on the last, followed by TMS ``1 0``. With a stuck bit planted in
``u_part1.u_store.g_bank[2].g_half[1]``, the first bit out is ``done`` = 1 and the following 72 bits give
``pass`` = ``0xffffffffffffdfffff``. Bit 21 is the only 0, and the map below names its macro.

Status map
~~~~~~~~~~

``pass[16p + 2b + h]`` belongs to bank ``b``, half ``h`` of partition ``p`` (half 0 holds the lower 256
slots of the bank), and ``pass[64 + m]`` to offset-table macro ``m``. The MBIST testbench reads this same
table to name the macros it expects to fail.

.. csv-table:: MBIST_STATUS bits
   :file: mbist_status_map.tsv
   :delim: tab
   :header-rows: 1

Estimates
---------

The SRAM macros are abstract views, with a LEF outline and a Liberty view at the typical corner alone, and
no layout. The figures that rest on them are therefore estimates:

* Timing through the macros, which is taken from the typical view at every corner with 10% of derate.
* The drop figures, which take the macros' Liberty power.
* The MBIST results, which come from behavioural models of the macros with a planted stuck-at-0 bit, so
  they show that every macro's status reaches its bit, not how a real macro fails.
* DRC and LVS of the merged GDS, which cannot see inside the macros.
