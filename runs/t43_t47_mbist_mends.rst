P10, P11 and T43 to T47: MBIST and test-mode mends, laid out again
=====================================================================

Three faults against the interface specification were found in the TAP, the MBIST sequencer and
the assertions (commit ``4327b9b``), and the dispatcher's gated entries became packed arrays for the
sign-off's RTL check (``c9375df``). Both levels were laid out and signed off again. This record
covers the RTL and bench, the partition's two runs, and the top's layouts from T43 to T47.

The faults and their mends
--------------------------

A TAP reset did not clear the MBIST done crossing. ``u_tap.u_done_sync`` has no reset and only
``done_tck_q`` was reset, so the first ``tck`` edge after ``trst_n`` could take a stale 1 in the
synchronizer, or a core ``done`` still high from a finished run, as a rising ``done`` and copy the
pass bits. The TAP now copies a rise only after an MBIST_RUN loaded since the last ``trst_n``.

A reload of MBIST_RUN while it was current dropped the request for one ``tck`` period, and the
sequencer took the functional hold from the same request, so the functional logic left reset for
that period (the stream ports opened at 5 and 10 MHz). The request now stays high while MBIST_RUN
is current, and each load toggles a restart request that has a synchronizer of its own. A change of
the toggle drops the engines' run for one core cycle. The partition now holds its functional logic
while ``bist_run`` is high as well as while its engine is active, which covers that cycle.

Assertions were disabled only by their reset and the flag that waits for the first reset. In test
mode the registers take states that no functional run reaches. Every module with assertions now
takes ``test_mode``, which disables them and clears the flag, so that they start again only after
the next reset.

The bench
---------

The sign-off's bench takes twelve runs at most, so the new cases extend two runs, and also run
alone under their own names (``mbist_trst``, ``mbist_reload``, ``scan_shift``).

.. list-table:: Verilator, the bench of ``377acc7``
   :header-rows: 1

   * - Run
     - New cases
     - RTL before ``4327b9b``
     - RTL of ``4327b9b``
   * - ``tap``
     - ``trst_n`` while ``done`` crosses, ``trst_n`` with ``tck`` stopped, power-up with ``tck`` low
       from each of the four states of the done synchronizer
     - fails: done 1 and every pass bit 1 in the first two cases, done 1 from state 10
     - passes
   * - ``mbist_pass``
     - MBIST_RUN reloaded at a 10 MHz ``tck`` with a point beat waiting, then a full run after a
       reload at 50 MHz; SCAN loaded in a frame's query phase, 200 ``scan_clk`` cycles, both resets
       and a frame
     - fails: ``pts_tready`` high while MBIST_RUN is current, then ``a_hold`` of the result port in
       shift
     - passes

All twelve runs pass in 32.3 s together, and ``tap`` and ``mbist_pass`` also pass in the four-state simulator. The
failing assertion on the old RTL was ``a_hold`` of the result port; ``a_drained`` of the query port,
named in the report of the fault, did not fire in these runs. The synchronizer's start state is set
through the ports (a finished run and ``tck`` pulses under ``trst_n``), because the bench may not
reach into the design. ``mbist_pass.hex`` gained records 4 and 5 for the scan case.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow
     - Sign-off
   * - P10
     - RTL of ``4327b9b``
     - setup +18.8 ps, hold +5.3 ps, 0 router faults
     - hold -1.2 ps at ``wr_slot[3]`` (FF), every other check passed
   * - P11
     - the ECO stage gives ``wr_slot[3]``'s input buffer its RVT twin
     - setup +18.8 ps, hold +5.7 ps; ``wr_slot_q[3]`` from +5.3 to +9.1 ps in hold and from 84.6 to
       70.3 ps in setup
     - SIGNOFF PASS, 28 checks: setup +25.3 ps, hold +0.02 ps at ``wr_data[16]`` (FF), drop 0.509% on
       VDD and 0.526% on VSS, 99.13 mW

The flow read P10's ``wr_slot_q[3]`` at +5.3 ps in hold, and sign-off 6.5 ps worse. Its setup slack
of 85 ps was under the 100 ps that the ECO stage asks of an endpoint before it takes a hold buffer,
so it got none. Such endpoints now get the slower threshold voltage of their single driver, where
20 ps of setup slack remain.

The top
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement (ps)
     - Global route (ps)
     - End
   * - T43
     - RTL of ``4327b9b``, P10; no rows and no M5 straps in the corridors beside the table macros,
       no M5 straps within 3 um of a mouth's edge
     - +10.0
     - -2,239.1, 47,699 buffers from the repair, 4,004% of tracks at the channel's east entrance
     - stopped at routing
   * - T43a
     - T43's RTL and P10, rows and straps in the corridors as on T41, mouth clearance 3 um
     - -81.8
     - -119.3, hold buffers 4.37% of the cell area
     - stopped after global routing
   * - T43b
     - as T43a, without the corridors' rows (named trial E2 in commit ``d7ea08d``)
     - -26.1
     - -42.6, no overflow, hold buffers 2.43%
     - stopped after global routing
   * - T44
     - as T43b, P11
     - -121.5
     - -370.6
     - GDS with 46,848 router faults
   * - T45
     - T44 with the delay cells kept to hold repair
     - -3.8
     - -1,824, 11,858 hold buffers, rows over full
     - stopped at global routing
   * - T45b
     - T45 with the corridors' rows kept (the layout of T41 with the mouth clearance of 3 um)
     - -14.2
     - -62.0, hold buffers 3.18%
     - GDS: setup -22.8 ps, hold +6.2 ps, 0 router faults
   * - T46
     - T45b with the routed repair's price of the period at 20% of area
     - -14.2
     - not reached
     - stopped at routing for T47 (placement the same as T45b's)
   * - T47
     - T46 with the mouths' strap-free strip 3.0 um inside a mouth and 1.8 um outside it
     - -23.0
     - -41.1, hold buffers 3.42%
     - GDS: setup +12.1 ps, hold +4.8 ps, 0 router faults

The two changes against T41's faults were taken from the routed database of T41, rebuilt here. Its
40 faults at the west mouth lay beside the M5 pair 2.3 um inside the mouth's edge, which the
clearance of 1.8 um kept; at 3 um the pair is gone. Its 33 faults on M6 over the north-east table
macros lay between repeaters that placement had put into the corridor beside them, on the result
bus from the merge down to the channel, and their hops over the macros. T43 removed the corridors'
rows and M5 straps, and the repair after global routing then blew up. T43b showed that the straps
were the larger part, but without the rows the repair blew up again on T44 and T45, while T43b had
come through: the repair puts buffers where the corridors have no rows, and the legalizer moves
them far away. The rows stay. With the mouth's clearance alone, T45b routed with no fault at all,
at the west mouth and over the north-east macros.

T44's placement also showed that the HB delay cells, freed for hold repair, were free for every
repair: ``repair_design`` strung six HB1xp67 on one table macro's read data as wire-length buffers
(-121.5 ps), 307 wire-length buffers against T41's 12. They now serve hold repair alone.

Placement and global routing vary widely between layouts that differ little (T43b and T44 differ
only in the partition's timing view of one port). Each run repeats exactly at 8 threads.

Sign-off of T45b
----------------

``signoff run signoff/bqu_top.toml`` on T45b (commit ``d8dc0e7``), with P11's run finished before it.
It was stopped after 48 minutes, once T47 was routed, so its DRC deck, gate-level runs and mutants
did not finish. LVS, routing, electrical, clocks and the RTL check passed, and the lines that failed
were::

    fail qualified/u_ring.transfer*: scan_out[24] takes u_ring.transfer with no select, enable or clock gate that follows from a listed synchroniser out of clk_ring
    fail setup/func/SS: -0.018001 ns (at least 0), u_binning.g_table[2].u_ram.u_macro/rdata_out[26] to u_binning.g_table[2].u_ram.mismatch$_SDFF_PP0_/D; 17 of 30945 endpoints miss, by 0.1115 ns in all
    fail drop/VDD: 2.0071 % (at most 1.8), 14.1 mV at clkbuf_leaf_206__15738_ (27.054, 133.65)

Chain 24 now ends on ``u_ring.transfer``. The sign-off configuration already took a top chain that
ends on a ``clk_ring`` register as static, but the first entry that matches takes a crossing, and
the transfer word's qualified entry came first; the static entry now comes first.

The drop came from the mouth's clearance: at 3.0 um on both sides of the west mouth's edge the
channel lost the pair 2.8 um outside it as well, and a clock buffer 1.1 um outside the edge sat
about 7 um from the nearest pair. T47 keeps the clearance of 3.0 um inside the mouth, where T41's faults
lay, and 1.8 um outside it.

The setup misses were left by the routed repair of the ECO stage, which stopped at -21.9 ps with
41.7% of the rows free because, at its own price, further steps cost more area than the slack was
worth (1.6% of area for 1% of the period, RSZ-9933). T47 sets that price to 20% (a hook option,
``routed_area_per_period``): its routed repair went from -34.1 ps to +9.9 ps with the area of the
cells unchanged to a tenth of a percent, and the ECO's hold buffers left +4.8 ps.

Sign-off of T47
---------------

``signoff run signoff/bqu_top.toml --record`` on T47 (commit ``07115c6``): 28 checks passed, and the
check of the levels failed::

    fail bqu_partition: no run of its own has judged this GDS; see 'signoff help levels'

P11's own run had judged the partition in another build folder, and the GDS that each build writes
again differs in its bytes from the one judged, though the DEF is the same. Without that run the
drop analysis also charged the partitions nothing (``power/instances.tsv`` gives ``u_part0`` to
``u_part3`` 0 W). ``runs/ir/lever_signoff.tcl`` on the run's ``layout/final.odb``, with the run's
instance powers and the bump feed points of ``signoff/bqu_top_bumps.toml``, gives the run's 1.18% and
1.10% with the partitions at 0 W, and 1.51% on VDD and 1.56% on VSS with each at P11's 99.13 mW
(partition pins 1.38% and 1.35%).

P11's whole run was then repeated in T47's build folder with the bench of ``377acc7``: SIGNOFF PASS,
28 checks, the same figures as before, and coverage now 100% of lines and branches (the scan case
reaches the assertions' test-mode lines). With that run in place, ``signoff run --only
levels,power,ir`` on T47 passed all three::

    levels bqu_partition: build/signoff/bqu_partition/report.json says PASS
    total: 462.3 mW on the run test=workload, mode func, corner TT
    drop/VDD: 1.511 % (at most 1.8), 10.6 mV at clkbuf_leaf_100__15738_ (237.816, 73.17)
    drop/VSS: 1.5566 % (at most 1.8), 10.9 mV at u_merge.pin_data[237]$_DFF_P_ (187.299, 259.2)

The script's estimate matches these to the hundredth. T47's whole run wrote its figures with
``--record``, power among them without the partitions, so the top's record was not taken into
``runs/signoff.csv``, and it stays listed.

.. list-table:: T47's whole run against T41's
   :header-rows: 1

   * - Item
     - T41
     - T47
   * - Setup, worst of every mode at SS (ps)
     - -31.4
     - +22.9
   * - Setup at outputs (ps)
     - -10.6
     - +34.7
   * - Hold, worst at FF (ps)
     - passed
     - +5.3
   * - Port skew
     - 33.356 ps against 33.335
     - passes
   * - Slew
     - one pin at 0.3266 ns
     - passes
   * - Router faults, LVS shorts, DRC deck
     - 73, 43, 12
     - 0, 0, 0
   * - Drop, VDD / VSS (%)
     - 1.71 / 1.63
     - 1.18 / 1.10 with the partitions uncharged; 1.51 / 1.56 with each charged 99.13 mW
       (``lever_signoff.tcl``)
   * - The top's own power (mW)
     - 65.9
     - 65.8
   * - RTL check
     - error
     - passes
   * - Mutants caught, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines / branches (%)
     - not recorded
     - 99.72 / 99.66 (the clamps of the dispatcher's row bounds to 4,096 are not reached)

The own checks on T47 with P11: the routed check passes (0 router faults, setup +12.1 ps, hold
+4.8 ps), flat timing passes (setup +12.9 ps at SS, hold +6.0 ps at FF), and the placed targets pass
but for the top's utilization (62.59%). CI on a clean checkout of ``120c498``, whose flows rebuild
P11 and T47, passed 22 steps and failed 2 as listed (the utilization and the dispatch self-test) in
31 minutes.

Not done or not checked
-----------------------

- ``make signoff`` and ``make release`` were not run on a clean checkout of this state; the whole
  runs above are single runs in build folders of their own.
- P11 holds hold by 0.02 ps at sign-off (``wr_data[16]``).
- No bench run covers a frame right after an MBIST run cut by a core reset.
- The flow's placement and global routing vary widely between layouts whose inputs differ little
  (T43b and T44); T47 was not repeated with a changed seed or input.
