T11 to T14: the top with port stages at its mouths, to GDS
=========================================================

Placement with the port stages (T11)
------------------------------------

T10 missed the placed target by 83 ps on the west inputs. The RTL now registers both west
stream ports in port stages at the channel's west mouth (``u_pts_port``, ``u_qry_port``), and
the results leave through ``u_res_port`` at the east mouth. The fence first held only the
stages' registers, and the six gates from ``pts_tvalid`` to the ready register spread towards
the spine: ``clk_core`` missed by 107 ps. With the gates between the pins and the stage's
registers in the fence, the worst ``clk_core`` path moved into the binning unit at -17.3 ps on
P3's placed views, and +11.0 ps on P4's routed views.

The next RTL step let the late port inputs only select among next values made from registers.
At first it put the result select at the east pins, so both 258-bit entries ran along the
channel, and global routing counted 528 nets across a boundary with 515 tracks. The select now
stays by its entries in the spine and only the port registers stand at the east mouth. The
fan-in gates of every mouth register join its fence, because the prepared next values, four
gates behind the spine's reset and phase registers, had spread along the channel with slow
edges (-322 ps into ``u_qry_port.ready_q``).

First routes (T12, T13)
-----------------------

T12's detailed route left 12,754 faults. They lay where the table macros abutted the
partitions' port edges, whose M4 pins behind a macro had nowhere to climb, and at the west
mouth, where M6 stream pins lay between M6 straps.

.. code-block:: text

   Violations left: 2642 Lef58EolKeepOut on M5, 2412 Short on M4, 1854 Metal Spacing on M4,
     1300 Lef58SpacingEndOfLine on M5, 830 Metal Spacing on M5, 491 Short on M6, ...
   Why: violations at obstructions, pins or supply wires do not move. Cure: fewer wires over
     blocks (most over u_binning.g_table\[2\].u_ram.u_macro) ...

For T13 the table macros stand 4.32 um off the partition edges, their own grid's M5 straps
are on 5.4 um instead of 2.7, the top's M6 pairs are on 10.8 um with the channel between two of
them, and the mouths are sized for 25% utilization, since the west mouth also takes about 300
hold buffers of its 140 inputs (at 40% it asked global routing for 144% of its tracks). T13
routed to 13 faults, all between pins at the die edge and supply straps: the grid adds one M6
pair along the middle of the channel to tie the channel's short M5 straps, and two north pins
on M5 met M5 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - T12
     - T13
   * - ``clk_core`` setup after the tree (ps)
     - +13.7
     - +12.1
   * - Hold after the tree (ps)
     - -2,258.9 (gating check through the test-mode buffer, since cut)
     - +5.3
   * - Global route
     - 42 gcell edges short
     - 64 gcell edges short, near the west mouth
   * - Router faults left
     - 12,754
     - 13

The routed top (T14)
--------------------

T14 keeps the stream pins clear of the channel's middle M6 pair and puts the north pins on M3,
and it is built on P5's views. The router stopped after 20 rounds with 16 faults, the ECO's
routed repair took setup from -16.1 ps to +1.0 ps on the flow's extraction, and the final check
counts 13 faults (shorts and spacing on M2 to M4, a few at each of several places). The top
holds 72,593 cells, so the design has 269,269 placed cells with its four partitions.

.. list-table::
   :header-rows: 1

   * - Stage (T14)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Hold buffers
   * - Placement (``clk_core``)
     - +13.7
     - ideal clock
     - 59,294
     - 0.00%
   * - Clock tree
     - +6.5
     - +4.9
     - 60,660
     - 1.03%
   * - Global route
     - +2.9
     - +5.4
     - 72,586
     - 2.78%
   * - Final (extracted)
     - +1.0
     - +5.3
     - 72,593
     - 2.77%

The ``clk_core`` tree reaches the top's registers at 170 to 350 ps, the spread being the
partition clock pins, which the tree drives early by the partitions' own insertion delay as
their timing views give it. SLVT is 12.6% of the top's cells. The placed top holds 64.87% of
its logic region (``make targets-top``), the channel is 9.804 um, and the eight chains are
2,128 to 2,129 flops long. That is longer than the partition's 2,098: the top has 17,029 scan
flops, 245 more than eight chains of 2,098 can hold, so the target is missed in the RTL and not
in the stitching.

The gate-level checks pass on the final netlists of T14 and P5 (``make gatesim``: 32 chains
shifted, four MBIST runs read through the TAP with faults planted in none, ``u_part2``, one
macro of ``u_part1`` and ``g_table[5]``, and no control output unknown after the resets).
Flat timing across the hierarchy (``make flat-timing``, OpenSTA with each partition's own SPEF)
reads -11.6 ps of setup and -46.7 ps of hold, the worst hold path from ``u_binning.wr_slot``
into ``u_part3``. The timing views hide it: the top's tree balances to the views' insertion
delay, and flat the partition's registers come later than that.

Sign-off run on T14
-------------------

The whole run (``signoff run signoff/bqu_top.toml --record``) passed lock, design, structure,
grid, bench, coverage, equiv, macros, gatesim, parasitics, power, corners, mutants, rtl,
exceptions, constrained, clocks and sdc. It failed these, each listed in ``signoff/pending``
with its figure:

.. code-block:: text

   FAIL  slack        87 of 105 items passed
     fail setup/func/SS: -0.040905 ns, scan_in[19] to u_part3/scan_in[1]; 4 of 37094 endpoints miss
     fail output_setup/func/SS: -0.14897 ns, u_res_port.pointer_q$_DFF_P_/QN to scan_out[31]
     fail hold/shift/SS: -0.081147 ns, rst_ring_n to u_clock_reset.u_ring_reset_sync.stage1_q$_DFF_P_/D
   FAIL  electrical   26 of 31 items passed
     fail slew/func/SS: 1 pins over; worst scan_out_buffer_31/Y 0.4379 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 10.997 % (at most 1.6), 77 mV at u_binning.g_table[1].u_ram.u_macro
   FAIL  lvs          6 of 7 items passed
     fail shorts: 6 shorts: VDD to ring_in_addr[6] to ..., _034295_ to qry_tdata[62], ...
   FAIL  crossings    14 of 17 items passed
     fail unlisted/func: u_ring.ring_out_data[6] (clk_ring) to scan_out[26] (clk_core)

The run was stopped after 60 minutes in its DRC deck, which checks the top on 224 windows of
10 um and had done about a third of them, so drc, routing, levels and the record of this run
were not judged in it. A run of routing and levels alone (``--only routing,levels``, 13
minutes) found the router's faults as 8 shorts, 5 on M2 and M4 at the west mouth and 3 between
north pins on M3 and VDD, and left levels open, as the partition's own run fails two groups.

The crossing is the last register of chain 26, a ``clk_ring`` register, read at ``scan_out``
only in shift mode; it is now listed as a static crossing in ``signoff/bqu_top.toml``. The
scan-path misses come from where the stitching ends a chain and from the scan ports' small
functional budgets: chain 31 ends at ``u_res_port.pointer_q`` in the east mouth, 300 um from
its pin on the north edge, and its port buffer stands beside that register, not at the pin.
The reset hold in shift and capture is the raw ``rst_ring_n`` at its synchronizer, which the
layout constraints leave without a hold check. The drop at the table macros follows from
halving the M5 straps over them and the M6 pairs over the spine, which cleared their routing.
The shorts are the router's faults that are left.

Next pass
---------

The next pass ends chains near their pins and puts each scan-out buffer at its port, gives the
reset pins' hold in the scan modes to the layout constraints, restores the straps over the table
macros with room kept for the partition pins' climb, balances the top's tree to the partitions'
routed insertion (flat hold), and tightens the partition's clock slew aim and port hold margin.
The top's scan flops need a ninth chain or fewer registers, which is a change of the plan.

