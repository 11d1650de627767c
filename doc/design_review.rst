Crestview-BQU design review
===========================

The plan was reviewed before any design work by reviewers who had no part in it, and who reported only
faults that they could show with a concrete failing case. Findings 1 to 13 are theirs, and a second reading
of the fixed plan added cases 14 to 19. The design specification and the interface specification carry
every fix below.

The last column names the run that covers each case, either a run of the top-level testbench or a
layout or sign-off run. Whether it has passed is recorded in the run table, not here. A run marked as
planned or not yet run is not yet part of the flow.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - K = 32 with dense hits and ``res_tready`` low, then high for one cycle. The walker sees three free
       beats and starts two queries nine cycles apart, and the second list arrives with no room. A list
       is lost and results leave out of order.
     - serious
     - The walker reserves three beats when it starts a query and returns the unused part when the list is
       done. The result queue holds at least six beats.
     - dense_k32, random_stalls
   * - 2
     - ``scan_en`` and ``test_mode`` pass through scanned pin registers at the partition boundary, so
       shift data reaches SE and the partition captures in the middle of a shift.
     - serious
     - Clock, reset and test ports are not registered at the pins. ``scan_en`` is a buffered tree timed at
       ``scan_clk``.
     - Scan shift simulation through all 32 chains on the final netlists (planned)
   * - 3
     - A core reset 1,000 points into pass 2 makes the rest read as pass 1. Every later frame is wrong with
       no flag, or the producer and the unit hang. A frame without centroids never ends.
     - serious
     - Pass bit on every point beat with a rule to fall back into step, an end marker for a frame without
       centroids, a restart marker on the first result after a reset, and ports closed during reset.
     - resets, errors
   * - 4
     - Pass 1 is {A in cell 5, B in 6, C in 6} and pass 2 is {B, A, C' in 5}. C' overwrites B, a stale
       slot survives, and the lengths agree, so nothing is seen.
     - serious
     - Length and an order-independent checksum compared between the passes, slots kept in 0 to 4,095, and
       the error bit in every result of the frame.
     - errors
   * - 5
     - A 2x4 stack of the 8.36 x 33.6 um two-port macros is 134.4 um tall and does not fit north of the
       channel.
     - serious
     - Two 2x2 groups, one on each side of the channel crossing.
     - First floorplan and placement run, its run record and picture
   * - 6
     - The latency bound was written with LANES in place of eight. At 4 lanes nine rows of 32 candidates
       need 72 walk cycles plus the fixed pipeline against a bound of 42 + 36 = 78, while the LANES-based
       bound showed margin. At 8 lanes rows of 9 candidates leave 3 cycles of margin, not 12.
     - serious
     - Bound is ``42 + floor(N/8)`` at any LANES. The fixed pipeline is at most 34 cycles (31 planned).
     - latency (``FIGURE latency_over_bound``, a locked goal), with rows of 1 and 9 candidates
   * - 7
     - The IR limit was applied to frame-average power. A frame of 4,096 points and 1,024 centroids spends
       a third of its cycles in the query phase, so the lanes enter at a third of full load, and MBIST
       power is never measured.
     - serious
     - Power taken over the steady query phase (``query_start_ns`` to ``query_end_ns``), every macro charged
       as active, and MBIST power measured and shown lower.
     - Sign-off power and IR at each level, and the MBIST power figure (runs P7 and T17)
   * - 8
     - A fail bit is set, and a core reset 10 ns before Capture-DR clears it. The TAP reads done with every
       status bit clean.
     - minor
     - The status is copied into ``tck`` registers when the synchronized done rises, and held until the
       next MBIST_RUN or TAP reset.
     - mbist_fault
   * - 9
     - The radius is written before the cell shift, and a frame starts between the two writes. The radius
       exceeds the cell and far points are missed.
     - minor
     - Shadow registers, made current together by a commit write.
     - ring
   * - 10
     - The first partition outline gave 8,500 / (24,960 - 11,236) = 61.9% utilization.
     - minor
     - Outline sized to 66% as defined (65.6% at 192 x 126 um). The slice areas count in the top's regions,
       and the real density is derived in the design specification.
     - Floorplan check script at each level
   * - 11
     - 259 result pins in the 10 um east mouth against 208 M4 tracks.
     - minor
     - Pins on M4 and M6 together, 364 tracks. With the restart signal the port has 260 pins.
     - The top's pin placement and global route (runs T8 to T17)
   * - 12
     - TDO launched on the falling edge, as IEEE 1149.1 asks, leaves 0 ns of a 10 ns output budget at
       50 MHz.
     - minor
     - ``tdo`` leaves a rising-edge register and the chip-level TAP retimes it. The interface specification
       states the departure.
     - The top's ``tap`` mode timing
   * - 13
     - A full frame's last row ends at slot 4,096, which needs 13 bits.
     - minor
     - End slots of 13 bits in the partition query.
     - edges
   * - 14
     - Exactly 4,096 points with empty rows at the end of the table. A 12-bit row start of 4,096 wraps to
       0, and an empty row becomes a walk of the whole frame with duplicate hits.
     - serious
     - Start and end are both 13 bits, and a row whose end is not above its start is empty.
     - edges
   * - 15
     - A core reset in the query phase leaves centroids queued upstream. They are taken in the next frame's
       query phase and answered from its points, since query beats carried no frame identity.
     - serious
     - A 4-bit frame number in ``pts_tuser[4:1]`` and ``qry_tuser[4:1]``. In the query phase a beat of
       another frame number is discarded with its ``qry_tlast``.
     - resets
   * - 16
     - The restart flag in ``res_tdata`` bit 23 of the first beat cannot be recognized after a cut packet,
       because the receiver takes the next beat as a later beat of the cut packet.
     - serious
     - Restart is ``res_tuser``, high on the first beat after a core reset or MBIST run.
     - resets
   * - 17
     - A reset asserted between clock edges gated ready and valid directly, so they could change inside a
       neighbour's setup window and a beat could be taken on one side only.
     - serious
     - Resets are synchronized on assertion too, ready and valid leave ``clk_core`` registers, and the
       synchronizer delay is counted in the minimum reset length.
     - resets (reset pin changed between clock edges), the sign-off crossing check
   * - 18
     - A wrong pass 2 can leave a row whose start exceeds its end, and a walker given that row never
       finishes.
     - serious
     - Such a row is empty. The dispatcher compares at full width and sends start = end = 0.
     - errors
   * - 19
     - A core reset during the copy of the MBIST status into the TAP clears fail bits, and a failing macro
       reads as good.
     - serious
     - Pass bits instead of fail bits, reset to 0 and set only when a run completes without a miscompare,
       so an interrupted copy reads as a failure.
     - mbist_fault

The review also recomputed and found sound the offset table size and per-field write mask, the table
interleave, the row ranges at the grid edges, the widths of differences, squares and sums, the three-beat
list for K = 32, deadlock freedom of the round-robin merge, the SRAM read path, the port budgets with
registers at the channel mouths, the macro hold buffers, the scan chain lengths and the March C- length.

Review of the revisions after the first full pass
-------------------------------------------------

The plan was read again against the requirements once the first full pass had revised it. That
review numbers its findings from 14, apart from cases 14 to 19 above, and the table keeps its
numbers.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 14
     - A full frame of 4,096 points with a centroid beside the last occupied cell. Every row after
       that cell starts at slot 4,096, which a 12-bit start wraps to 0, so the walker takes an empty
       row for the whole frame and returns its hits again.
     - serious
     - The start is 13 bits wide, and a row whose end is not above its start is empty. The design
       already worked this way (case 14 above), and only the plan's formats table still showed 12
       bits.
     - edges, second frame. Its 4,096 points all lie at z of 8 or less, so the last occupied cell
       is (15, 15, 8) and every row from z = 9 on starts at 4,096. Six of its ten centroids, one of
       them in that cell, read two to nine such rows, and the testbench compares every result with
       the model's.
   * - 15
     - The limits added the specification's macro estimate to each macro's Liberty power, so a
       256x64 macro counted 4.04 + 3.0 mW and a table macro 8.08 + 2.0 mW (Liberty's internal
       power in the sign-off power of runs P7 and T17). A grid that met the drop limit at the
       specification's macro powers still failed at these, so no grid could pass.
     - serious
     - The limits charge Liberty power alone, with every macro clock running. That is above the
       specification's 3.0 and 2.0 mW, so a drop that passes sign-off also meets the
       specification's.
     - ir in the whole sign-off at both levels (not yet run with these limits)
   * - 16
     - Clock gates on the SRAM macros lower no figure that the specification asks for. At the
       specification's powers a macro counts the same gated or not, and MBIST opens every gate.
     - minor
     - The macro clocks stay ungated, and the gates tried in run T18 were taken out again.
     - Sign-off power at both levels, runs P7 and T17, built with ungated macro clocks
   * - 17
     - The MBIST power case repeated the query case. Both took the logic's power from the query
       window, where the MBIST engines are idle.
     - minor
     - MBIST logic power comes from an MBIST simulation and is shown below the query window's at
       each level.
     - ``make figures-power-partition`` and ``figures-power-top``. The timer sets the RTL
       testbench's activity on the final netlist at the typical corner, once for the workload's
       query window and once from partition 0's first MBIST request to its done in the
       mbist_pass run. Every macro is charged 3.0 or 2.0 mW in both, and the check fails unless
       the MBIST total is below the query window's (P7 0.67, T17 0.85).
   * - 18
     - A clock gate wrapper on ICGx1 for the SRAM macros.
     - minor
     - None needed, void with finding 16.
     - No test. Both SRAM wrappers take the macro clock straight from ``clk``.
   * - 19
     - The top holds 17,029 scan flops, 8,224 of them in the result merge's eight-beat queues, so
       its eight chains of 2,128 to 2,129 flops are longer than the partition's 2,098 (run T17).
     - serious
     - Each merge queue counts the readies in flight exactly, three beats where the old rule kept
       room for six, and holds the five beats that one beat a cycle needs over the five-cycle loop
       across the channel. The partition's result queue grows from 8 to 10 beats. By synthesis the
       top has 13,941 scan flops, eight chains of at most 1,743 against the partition's 2,184.
     - Run Q1, by synthesis and the partition's floorplan. The stitched chains wait for the next
       layout of both levels.
