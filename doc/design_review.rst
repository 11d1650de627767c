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
numbers. Cases 19 to 24 come from a separate review of the move of the result merge's slack into the
partitions (run Q1), whose reviewer had only the requirements, the plan and the specification's text of
the change. That text broke off in two places, in Result queue reservation and in the scan chain table.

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
     - ir in the sign-off at both levels with these limits: P9's whole run passes (0.46% and
       0.47%); T40's reads 3.76% and 2.69% against 1.6%, listed open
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
     - The two result entries run along the east half of the channel as 516 wires, which its M4 and M6
       tracks can't carry, and every ``res_tdata`` bit becomes a long wire from a spine register
       against the port's 270 ps output delay.
     - serious
     - Does not hold. It rests on a sentence of the design specification that was out of date. The
       floorplan keeps the select and its pointer copies out of the east mouth's fence, so one bus of
       258 wires runs along the channel (run T11 had first fenced the select at the pins and counted
       528 nets across 515 tracks). Placing the entries in the mouth, as proposed, is what run T9 did
       with three 258-bit registers, and global routing there reached 700% of capacity. The
       specification now describes the layout as built.
     - Run T17, routed with no router marker, and its sign-off with setup met in every mode and corner
       (+10.8 ps), ``res_`` outputs included. ``make targets-top`` checks that the result pins sit on
       the east edge on M4 and M6. How many nets crossed the channel in T17 was not read from its
       database.
   * - 20
     - Nine rows of 9 candidates, all hits, K = 32. The merge starts a packet only when all three beats
       are queued, so the first beat leaves 2 cycles later than the latency table gave, and the worst
       case has no margin where the specification claimed 2 cycles.
     - minor
     - Holds. The RTL is frozen and the merge keeps its whole-packet rule. The latency table now has a
       row of 0 to 2 cycles for the rest of the packet, the fixed part may be at most 32 cycles, and
       the margin is 0. A stage added later needs the merge to start packets on their first beat.
     - latency. Its query 0070 has nine rows of 33 candidates at K = 32 (N = 297, W = 45, three beats)
       and leaves after 79 cycles against a bound of 79, so ``FIGURE latency_over_bound`` is 0. The
       reviewer's own case (nine rows of 9, all hits) is not among the vectors.
   * - 21
     - ``rst_core_n`` falls in the middle of a cycle while ``res_tvalid`` and ``res_tready`` are high,
       and a beat is still taken at the next edge. The plan says no beat is taken there.
     - minor
     - Holds for the RTL, and the design means it. Case 17 above made the reset synchronous on
       assertion, so a beat can be taken at each of the first three edges after the pin falls (four
       if the fall meets the synchronizer's setup window). Both specifications now give that count,
       where they said the ports close "after the reset is sampled".
     - resets. The pin falls between edges, handshakes at the first three edges are accepted, all
       three ports are checked closed in every cycle after them, and the next packet must carry
       ``res_tuser``. Not covered: a reset with ``res_tready`` high inside a three-beat packet (the
       run cuts its three-beat packet with ``res_tready`` low), and a fall inside the setup window.
   * - 22
     - The 4-lane figures still use the fixed part of 31 cycles.
     - minor
     - Holds. Nine rows of 32 candidates take 104 cycles, or 106 as a three-beat list, against 78.
       Every neighbourhood of more than 80 candidates misses, and the smallest that can miss has 29
       (46 cycles against 45). When every candidate is a hit, the packet wait of case 20 makes these
       64 and 21. The specification now gives these figures.
     - ``model/latency_four_lanes.py``, which tries every split over nine rows. No bench run at 4
       lanes.
   * - 23
     - ``res_tuser`` is missing from the top's port table, so the east mouth counts 259 pins and not
       260.
     - minor
     - Does not hold for the specifications. The interface specification lists ``res_tuser`` in the
       result stream, the design specification counts 260 east pins (case 11 above), and ``bqu_top``
       has the port. Only the plan's port table leaves it out.
     - ``make targets-top`` checks that every ``res_`` pin is on the east edge. The bench checks
       ``res_tuser`` on every result beat taken and expects it high after each core reset and MBIST
       run.
   * - 24
     - The result port stores two beats more than a full skid slice, not one.
     - minor
     - Does not hold. The merge's beat arrives a cycle after the ready that let it in, so a slice whose
       output register sees ``res_tready`` needs output, skid and spare registers, three beats, as the
       east slice of runs T8 to T10 had. The port's four beats are one more. The specification now
       names that slice.
     - Runs T8 and T9 (records of the three-register slice), run Q1 (register counts by synthesis).

The review of the merge change also found the ready rule, steady flow, recovery after a stall, packet
order, back-pressure at the result port, throughput, the scan target, the partition's area and the
outline sound. Two of its assumptions differ from the design without changing those results. The minimum
core reset is four cycles, not one, and the partition's result queue held eight beats before the change,
not six. Its assumption that the result slice reads the port stage's own count, with no register
between, holds in the RTL. Its scan and area figures are estimates, and run Q1 gives them by synthesis.
Its outline of about 417 x 261 um rests on the plan's estimates, while Q1's arithmetic from the die of
T17 gives about 424 x 267 um, an aspect of about 1.59, which only the next layout of the top will
settle.

Review of the gated clocks and the spine's grid
-----------------------------------------------

Release 1.0 missed the top's static drop, and the plan was revised to gate the table macros' write
clocks and the top's own registers and to lay the spine's grid again. A reviewer given only the
requirements and the revised plan reported cases 25 to 28.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 25
     - A write clock that runs only in the scatter phases misses the clear. Frame 1 puts ten points in
       cell 0, so every end offset is 10. The clear after its query phase falls where such a gate is
       shut, so frame 2's histogram counts up from 10 in every cell, and a centroid in cell 1 walks
       20 slots that frame 2 never wrote, with no error bit. A core reset in mid-frame or an aborted
       MBIST run leaves the same stale table.
     - serious
     - The gate of each table macro's write clock is enabled by that macro's own write enable as the
       next edge takes it: the binning pipeline's registered clear, histogram, prefix and pass-2
       writes, which include the increments still in flight, or MBIST's write. It is also open while
       the core reset is asserted. No phase enters the enable.
     - Bench runs ``random_stalls`` and ``dense_k32`` (frames back to back with different
       occupancies), ``resets`` (a core reset in pass 2, then a new frame), ``mbist_pass`` and
       ``mbist_fault`` (March C- through the gated write clocks). Not covered by a run of its own: a
       frame right after an MBIST run that was cut by a core reset.
   * - 26
     - The gates alone do not bring the table macros under the top's 1.8%. From T40, 0.39% of local
       drop at the macro, 2.50% of spine drop scaled by the spine's load and 0.49% from the
       partitions give 2.1% with the gated macros.
     - serious
     - Holds. The grid was designed again against the drop estimate on the revised placed top, fed
       and charged as the sign-off analysis does it (run record of T41). M6 pairs on 5.4 um over the
       spine and M7 pairs of the partitions' own grids on 2.7 um are laid. The bump array stays
       centred: shifted half a pitch, it raised the spine's logic and did not lower the partition
       pins on VDD.
     - Estimates on T41's placed top; the top's whole sign-off of T41.
   * - 27
     - MBIST clocks both ports of every table macro, so at the views' power the top's MBIST macro load
       (8 x 8.2 mW) is twice the query window's (8 x 4.1 mW), while the plan took every macro as charged
       as in MBIST.
     - minor
     - Holds at the views' power. The requirements set the two loads at the specification's macro
       figures, where a macro counts the same in both, and the MBIST case is then covered by its lower
       logic power. The top's drop under MBIST at the views' macro power is not analysed.
     - ``make figures-power-top`` (MBIST logic power below the query window's).
   * - 28
     - A gate enabled by the phase alone freezes a valid bit. The phase turns to query on the edge
       that loads the last pass-2 broadcast, so ``wr_valid`` stays high and every partition writes
       that slot again in each cycle, against the walker's reads.
     - minor
     - No gate is enabled by a phase. Each group's gate opens with the group's own load condition (the
       valid bit of the stage before, a take, an allocation or a deal), and every gate is open while
       the core reset is asserted. Valid bits and other registers with a reset are not gated.
     - The twelve bench runs on the gated RTL, in both simulators; the top's equivalence check on
       T41's netlists.
