T16 and T17: the top's third pass
=================================

The whole sign-off run on T15 left the top with four fixable items: hold from the ring inputs in
shift and capture (-67 ps), setup at ``pts_tdata[32]`` (-3.1 ps), 5 router shorts at the west
mouth, and the crossing entry for a chain that ends on a ``clk_ring`` register. The partition
is P7 throughout, rebuilt from the committed files with the same result (52,707 cells, setup
+14.8 ps, hold +2.2 ps after the ECO stage). Flow figures below come from the flow's own
extraction; sign-off figures name their run. Every top run took 8 to 12 minutes at 6 or 7
threads on this machine.

Changes
-------

- Layout constraints: the ring inputs are timed for hold against ``scan_clk``'s mean arrival as
  well as ``clk_ring``'s. The ring registers take ``scan_clk`` later than its mean over the
  whole top, which only the tester's budget of shift and capture showed.
- ``scan_en`` into the ring registers is timed against ``clk_ring``'s own arrival. Launched
  from ``clk_core``, the crossing bound (which leaves out clock latency) counted the reference
  pin's 464 ps against its 666.7 ps, and the scan enable tree into ``u_ring`` missed by 43 ps
  at global routing on T16. T15's worst at global routing (-14.0 ps at
  ``u_ring.transfer[46]/SE``) was the same path.
- The grid builder keeps M5 straps 1.8 um clear of each mouth's inner edge
  (``mouth_strap_clearance``), which takes out one pair at each mouth. The mouths' rails are fed
  by the next pairs, 5.4 um away.
- Repair works to a setup margin of 5 ps, since sign-off read ``pts_tdata[32]`` 3.3 ps worse
  than the flow did on T15.

Trial runs
----------

The first trial put every stream input under the tester's hold budget too. Hold repair then
turned the buffer of ``pts_tdata[59]`` into an HB1 delay cell driving 28.5 fF, and setup missed
by 386 ps at global routing, so the stream inputs were left to their functional budget (sign-off
had found their shift and capture hold met on T15).

T16, with the ring inputs alone, read +1.9 ps after the tree and -160.9 ps at global routing.
The buffer of ``pts_tdata[7]`` (x 27.0 um) and its hold cell (x 28.0 um) sat just outside the
west mouth's fence, which ends at x 25.9 um, while the pin is at x 0 and the register at
x 6.9 um. Detailed routing left 13 markers, 12 of them between x 23.9 and 24.8 um, on the M5 pair
that stood 1.6 um inside the mouth's edge. T16 was stopped in the ECO stage.

A procedure that added such buffers to the mouth's group was tried next, and dropped. It also
pulled buffers in whose nets led elsewhere: the buffer of ``rst_core_n``, whose pin is on the
north edge, went into the west mouth and drove 50 fF, and the reset synchronizer's path missed by
182 ps after the tree. With it the run ended at -172.8 ps, and the variants without the new
layout constraints and without the setup margin missed by 126 ps and 696 ps at global routing.
The same changes without the procedure met at every stage and became T17.

.. list-table::
   :header-rows: 1

   * - Stage
     - T15 setup / hold (ps)
     - T17 setup / hold (ps)
   * - Placement, ``clk_core``
     - +19.1
     - +4.6
   * - Clock tree
     - +0.3 / -6.4
     - +1.0 / -10.5
   * - Global routing
     - -14.0 / +3.0
     - +0.6 / +5.1
   * - After the ECO stage
     - +0.2 / +4.2
     - +0.1 / +2.7
   * - Router markers after detailed routing
     - 5
     - 0

The placed figure for all groups reads -5,523 ps on T17, as on T15. That is the bound of 20 ns
on ``test_mode`` traced through the ideal clock network to the table macros' ``wclk`` before the
tree exists, and it is gone from the clock tree stage on.

T17: 76,358 cells, 11,695.6 um2, hold buffers 1.52% of cell area (2,852 cells, 2,310 of them
HB1), SLVT 13.5% of cells, eight chains of 2,128 to 2,129 flops with chains 25 and 26 ending on
``u_ring.ring_out_data`` registers, utilization 65.05% of the scan-inserted netlist.

Sign-off of T17
---------------

The whole run (``signoff run signoff/bqu_top.toml -j 6 --record``, 61 minutes, with the DRC
deck the last to finish) passed slack in every mode and corner (setup +10.8 ps, hold +3.3 ps), crossings,
LVS, routing and DRC (the deck ran on 238 of the die's 1,188 windows and found nothing beyond
the rules that stock blocks break), which T15 had failed or not run. Each of those five pending
rows then failed as stale and was taken out. levels failed because no partition run had judged
the partition's GDS as rebuilt on this machine; the partition's whole run on it ended in SIGNOFF
PASS with P7's figures (setup +21.1 ps, hold +5.1 ps, 146.3 mW), and ``--only levels,ir`` on the
top then passed levels. ir is still open. The whole run read:

.. code-block:: text

   fail drop/VDD: 4.0147 % (at most 1.6), 28.1 mV at u_binning.g_table[1].u_ram.u_macro (240.764, 165.648)
   fail drop/VSS: 4.6641 % (at most 1.6), 32.6 mV at u_binning.g_table[7].u_ram.u_macro (240.764, 97.824)

Run alone (``--only levels,ir``) and in a second whole run on the same layout from the final
commit (``-j 6 --record``, 65 minutes), the same check read 4.85% and 5.53% at the same macros,
the figures of T15's run; the cause of the first run's lower figures was not found, and the
pending list gives both. That second run ends in SIGNOFF OPEN, 28 checks passed and ir open:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1392 s
   PASS  drc          3 of 3 items passed, 3906 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN bqu_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The drop is still worst at the east column of table macros, where the router could not take
denser straps (``runs/ir/README.rst``). The analysis takes the table macros' power from their
Liberty view, 8.3 mW each, where the requirements give 2.0 mW as the estimate for a two-port
macro; the configuration can add power to a macro but not lower it.

The equivalence check of the top was run again on T17's final netlist with the three resets
held low for four ticks and registers that no reset sets left free after it. It still matched no
register of the netlist to the RTL's and ended undecided after 813 s, so that setting was not
kept. Without a reset, as CI runs it, the proof on T17's netlist stopped undecided after 769 s.

Own checks on T17
-----------------

``make routed-top`` passes in all five modes (no unconstrained endpoint, no unmatched constraint
name, 78,396 nets routed, no router marker, flow slack +0.1 ps and +2.7 ps). ``make figures-top``:
SLVT 13.45% of the top's cells and 15.93% with the four partitions, hold buffers 1.52% of the
top's cell area and 3.46% with the partitions, MBIST 56.0 mW against 65.7 mW in the query window
(0.85). Its clock check fails its own 50 ps bound, as on P7: ``clk_core`` reaches the top's
registers at 330 to 430 ps, and skew on timed paths is 243 ps for setup, most of it between the
top's registers and the partitions' clock pins. The chain check fails as listed (chains of 2,128
to 2,129 against the partition's 2,098).

Flat timing was first read in the open timer, which keeps only the last SPEF read for a corner,
so the top and three partitions had no wires: it read -36.8 ps of hold into every partition's
SRAMs (the same figure as on T15), where the wired path reads +31.8 ps. The check now runs in
the layout tool, one corner a session, with 150 drivers left unannotated (tie cells and unused
outputs):

.. code-block:: text

   FAIL flat_setup    -21.7 ps
   flat slow FAIL
   pass flat_hold     6.0 ps
   flat fast PASS

The setup misses are all from ``pts_tdata`` into ``u_pts_port``. In the flat design the port
budget's reference register lies inside a partition, clocked at 428.6 ps, against 339.8 ps at
the port register, while the top's own timing takes the top's registers and meets these ports.
Register to register the worst flat setup is +11.7 ps, at ``u_dispatch.part_qry_data[553]``.
