T48 to T50: the MBIST status answers the latest request, and the east corridors
===============================================================================

A load of MBIST_RUN while the previous run's ``done`` was crossing into ``tck`` cleared the status,
and the rise then left ``u_tap.u_done_sync`` and was copied as the end of the new run: the status read
``done`` 1 with every pass bit 0 until the restarted run ended. The TAP tied the copy to any
MBIST_RUN since the last ``trst_n`` rather than to the run that the latest load requested. The mend
(``4c6e3a9``) changes the top alone, so the partition's layout (P11) stays, and the top was laid out
again: T48 on the flow as it stood, T49 and T49b after changes to it, and T50 as a trial that was
stopped.

The mend
--------

The sequencer now holds ``done`` low for 15 core cycles from a change of the restart toggle, which
covers the engines' pipelines, and then returns the toggle as ``restart_ack``. The TAP synchronizes it
(``u_ack_sync``) and copies the status only on a rise of the synchronized ``done`` while the
acknowledge equals its latest toggle. Since the acknowledge changes only after ``done`` has been low
since the toggle, a rise seen with the new acknowledge belongs to the restarted run, whatever the
skew between the two synchronizers. In a probe of the sequencer (a scratch copy of the bench with a
monitor on its internal signals, not part of the project), the engines' unmasked ``done`` was last
high two cycles after the toggle, and the acknowledge followed 17 cycles after it.

The bench
---------

The new case (``run_mbist_reload_done``) places the second load of MBIST_RUN from the bench's own
clocks on the first and then the second ``tck`` edge after the sequencer's ``done`` rises, reads
MBIST_STATUS 1 us later and expects ``done`` 0 and every pass bit 0, then checks a full run. It
extends the ``tap`` run and also runs alone (``+test=mbist_reload_done``).

.. list-table:: Verilator, the bench of ``cfb5505``
   :header-rows: 1

   * - RTL
     - ``mbist_reload_done``
     - ``tap``
     - All twelve runs
   * - before ``4c6e3a9``
     - fails: ``done`` 1 and every pass bit 0 after the reload on edge 1 (2.0 ns after ``done``) and
       on edge 2 (22.0 ns after it)
     - fails with the same two misses
     - not run
   * - ``4c6e3a9``
     - passes
     - passes
     - pass, 37.9 s

The four-state simulator passed all twelve runs on ``4c6e3a9`` too (``tap`` with the reloads 2.3 and
22.3 ns after ``done``).

T48: the flow as it stood
-------------------------

With the new netlist (38,896 cells from synthesis, 14,127 registers), placement and global routing
came out differently from T47, as they do between near-identical inputs.

.. list-table:: Global routing and routing, slow-corner setup and fast-corner hold of the flow
   :header-rows: 1

   * - Run
     - Global route WNS / TNS (ps)
     - Edges short of tracks
     - Router faults after routing
     - Routed WNS / hold (ps)
     - After the ECO stage's repair
   * - T47
     - -41.1 / -1,252
     - 5
     - 0
     - -34.1 / -16.1
     - +12.1 / +4.8, 0 faults
   * - T48
     - -104.4 / -1,778
     - 20
     - 55 shorts on M6
     - -59.2 / -14.4
     - -21.2 after the repair, then over 2,400 router faults; stopped

All 55 shorts lay on M6 between x 233.2 and 235.5 um and y 170 and 210 um, the east edge of the
table macros ``g_table[1]`` and ``g_table[3]``, 4.3 um from the port edge of ``u_part1``. Global
routing had overflowed in the same gcell column on T47 (16 gcells in its congestion report) and on
T48. The nets in the shorts were the partition's ``qry_data`` pins, driven from gates at x 215 to
226 um that cross the macros on M6, the only horizontal layer over them, and the result slice's
entries above the macros, whose wires come down the corridor to the result multiplexers beside the
partition. The cells in the corridor did not differ much: 42% of its area on T47 and 46% on T48
after routing.

The slowest ends were the result outputs. On T48 ``res_tdata[110]`` missed by 52.3 ps from
``u_res_port.select1_q[3]``, through a BUFx3 that drove 36.6 fF of wire into a 100.6 ps stage; on T47
the same output was met by 62.7 ps, its select path carried by BUFx6f repeaters of about 13 fF each.
The routed repair set those ends apart as far behind the rest and stopped at -21.2 ps.

Changes, judged at global routing
---------------------------------

Three changes were tried on T48's clock tree, so that each began from the same placement.

.. list-table:: Global routing from T48's tree
   :header-rows: 1

   * - Variant
     - WNS / TNS (ps)
     - Edges short of tracks
   * - T48
     - -104.4 / -1,778
     - 20
   * - A: wire-length limit of 80 um in global routing's design repair
     - -50.6 / -741
     - 20
   * - B: M6 over each east column of table macros and its corridor at 0.3
     - -1.4 / -1.4
     - 0 (98 over the adjusted capacity)
   * - A and B
     - -38.0 / -1,290
     - 0

Variant B was taken (``corridor_route_adjustments``). Its only negative end at global routing was the
reset pins' maximum delay to ``u_clock_reset.u_ring_reset_sync.stage1_q``. Routed, it ended with no
fault, and the ECO stage took it from -15.6 ps of setup and -17.5 ps of hold to +7.0 and -6.4 ps. The
hold miss was that first stage of the ring reset in shift mode, which the hold patch skipped for want
of setup slack. The flow SDC counts the reset pins' one-period maximum delay from ``scan_clk``'s mean
arrival, the input delay of test mode, so it left 10.6 ps, where sign-off's functional mode counts the
delay from the pin (459 ps on T47). Endpoints listed in ``hold_patch_setup_exempt`` now take the
buffer whatever the flow's setup slack.

T49
---

T49 is T48's placement and tree with the band on M6 and the exemption, built by ``make`` from
``17830bb``: its global routing, routing and guides equal variant B's. The ECO stage gave the reset
synchronizer and eight other endpoints a buffer, and ended with no router fault, hold +6.4 ps and
``clk_core`` setup +7.0 ps. The flow's own worst setup slack reads -26.7 ps, on the reset pins'
maximum delay as the flow SDC counts it (above); sign-off's functional mode counts it from the pin.

Its whole sign-off run failed one check besides the stale row of the pending list, ``slack``: hold in
capture mode, 29 of 44,955 endpoints short by up to 11.9 ps at FF, all of them SE pins of the ring's
registers reached from ``scan_en``::

    fail hold/capture/FF: -0.011869 ns (at least 0), scan_en to u_ring.current_origin_y[12]$_SDFFE_PP1P_/SE;
      29 of 44955 endpoints miss, by 0.2384 ns in all

The tester drives ``scan_en`` in step with ``scan_clk``, and the ring's registers take ``scan_clk``
through the ring clock mux at 324 ps (fast corner), 86 ps after the registers that set the mean
arrival. The flow SDC times ``scan_en`` against ``clk_core`` and ``clk_ring`` only, so no stage had
repaired it; T47 met the same pins by 24 ps. Every other check passed, DRC and LVS included.

T50: the reset pins' maximum delay from the pin
-----------------------------------------------

The clean mend of the reset pins' budget is in the flow SDC: give the maximum input delay no reference
pin, so that the one-period maximum delay counts from the pin. T50 tried it, in a build folder of its
own. Its synthesis, floorplan and placement equalled T49's, but the timer then took the pins' earliest
arrival from the same entry, without the reference pin's latency, and the tree stage read hold -398.8 ps
(-271.1 ps at ``u_ring.shadow_cell_shift[3]``), which hold repair would have filled with buffers. It
was stopped at routing and the SDC left as it was.

T49b: the ECO stage again, with test-mode hold of ``scan_en``
-------------------------------------------------------------

``constraints/bqu_top/routed.sdc`` gives ``scan_en`` a minimum input delay at ``scan_clk``'s mean
arrival, and the ECO stage alone reads it after the flow SDC (``927c8b8``). The earlier stages do not
count it as an input, so T49b is T49's routed database with its ECO stage and the stages after it run
again. The ECO stage ended with no router fault, hold +6.5 ps and ``clk_core`` setup +7.0 ps, and the
flow's worst setup slack again on the reset pins' maximum delay, -26.5 ps.

Sign-off
--------

Both levels' whole runs were made in one build folder: the partition's on P11 with the bench of
``cfb5505`` and the RTL of ``4c6e3a9``, then T49b's with ``--record``. The partition's layout is P11's.
Its stages from global routing on were run again for the changed scripts and gave the same databases,
so its GDS was not written again.

::

    SIGNOFF PASS bqu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bqu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    bqu_top figures: setup_slack_ns=0.013438 hold_slack_ns=0.006579 power_mw=462.1
      drop/VDD 1.4607 % (at most 1.8), 10.2 mV at u_binning.g_table[0].u_ram.u_macro
      drop/VSS 1.5309 % (at most 1.8), 10.7 mV at clkbuf_leaf_213__15745_

.. list-table:: Sign-off of the top
   :header-rows: 1

   * - Figure
     - T47 (whole run, partitions uncharged)
     - T49
     - T49b
   * - Setup (ps)
     - +22.9
     - +13.1
     - +13.4
   * - Hold (ps)
     - +5.3
     - -11.9 (capture, ``scan_en``)
     - +6.6
   * - Drop VDD / VSS
     - 1.18% / 1.10%
     - passed (figures not kept)
     - 1.461% / 1.531%
   * - Power (mW, with the partitions)
     - 65.8 (without them)
     - 462.1
     - 462.1
   * - Coverage, lines / branches
     - 99.72% / 99.66%
     - 99.72% / 99.66%
     - 99.72% / 99.66%
   * - Mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

The project's own checks on T49b with P11: flat timing across the hierarchy passes (setup +6.9 ps at
SS, hold +6.0 ps at FF); the gate-level scan (32 chains, 5,716 cycles), MBIST (done 2,578 core cycles
after the request, the status held 89 ``tck`` cycles after it, the same on every planted-fault run)
and X runs pass; the top's chains are 1,743 to 1,744 flops (13,947 scan flops). Two of the project's
checks fail and are listed in ``signoff/pending``: the top's utilization, 62.23% on the frozen
outline (the scan-inserted netlist of ``4c6e3a9``), and the routed check's setup item, which reads the
flow's own -26.5 ps on the reset pins' maximum delay.

Left open
---------

* The flow SDC still counts the reset pins' maximum delay from ``scan_clk``'s mean arrival after the
  tree. T50 showed that dropping the reference pin from the maximum alone does not serve. A form that
  keeps the pins' hold on the tree and times the maximum from the pin was not found in this run.
* The flow SDC does not time ``scan_en`` against ``scan_clk`` before the ECO stage, so the placement
  and global routing take no account of that hold.
* Placement and global routing still vary widely between near-identical netlists (T47 and T48), and the
  band on M6 was chosen on one tree (T48's).
* The sequencer's margin of 15 cycles over the engines' pipelines rests on the probe named above and on
  reading the RTL, not on an assertion.
