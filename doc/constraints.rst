Crestview-BQU timing constraints
================================

The unit is timed at two levels, the hardened partition ``bqu_partition`` and the top ``bqu_top``,
which places the partition four times. Each level has one SDC file for each timing mode under
``constraints/LEVEL/``, and the mode files source shared parts, one for each clock and interface.
All SDC figures are in ps and fF, as the ASAP7 libraries give them. The sign-off configurations
(``signoff/bqu_top.toml`` and ``signoff/bqu_partition.toml``) list the mode files, and the layout
reads one more file at each level, ``flow.sdc``, and at the top ``routed.sdc`` in its ECO stage.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Modes
   * - ``clk_core``
     - port ``clk_core``
     - 666.7
     - top ``func``, ``mbist``, ``tap``; partition ``func``, ``mbist``
   * - ``clk_ring``
     - port ``clk_ring``
     - 5000
     - top ``func``, ``mbist``, ``tap``
   * - ``tck``
     - port ``tck``
     - 20000
     - every top mode
   * - ``scan_clk``
     - port ``scan_clk`` at the top, port ``clk_core`` in the partition
     - 10000
     - ``shift``, ``capture``

``clk_core``, ``clk_ring`` and ``tck`` are asynchronous to each other. ``scan_clk`` replaces both
functional clocks at their roots in test mode, so no mode has it together with them. In the partition it
arrives on the ``clk_core`` pin, and we name it ``scan_clk`` there too.

Every clock has 20 ps of setup uncertainty and 8 ps of hold uncertainty in every mode. Cells and nets
are derated by 5% early and late. The SRAM macros (``fakeram_256x64`` in the partition,
``fakeregfile_128x64`` at the top) have only a typical view, so their cell delays are derated by 10%
instead, at every corner. Once the clock tree is built (``::clock_tree_built`` set to 1), every clock is
propagated.

Modes
-----

The test-mode net is the output of the kit buffer ``u_clock_reset.u_test_mode_buf``. A case analysis on
its Y pin selects the clocks at both root muxes (``u_core_clock_mux.u_cell`` and
``u_ring_clock_mux.u_cell``) and the path of each reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
     - Purpose
   * - ``func``
     - ``clk_core``, ``clk_ring``, ``tck``
     - 0
     - 0
     - Normal operation
   * - ``mbist``
     - as ``func``
     - 0
     - 0
     - The engines at 1.5 GHz. The paths are those of ``func``, since the BIST request is not constant
       there either.
   * - ``tap``
     - as ``func``
     - 0
     - 0
     - The TAP's instruction and mode registers, with no case analysis on them
   * - ``shift``
     - ``scan_clk``, ``tck``
     - 1
     - 1
     - Scan shift
   * - ``capture``
     - ``scan_clk``, ``tck``
     - 1
     - free
     - Scan capture. ``scan_en`` is left free, so its tree is timed as it falls before the capture edge.

The design specification (section Crossings) takes ``test_mode`` as a constant in the timing of every mode, since it changes only
with both resets applied, so ``tap`` holds it too and differs from ``func`` only in what it is read for.
The partition has the same modes apart from ``tap``. Its ``test_mode`` pin reads nothing inside, so
it carries no case analysis there.

The layout reads ``flow.sdc``, which is ``func`` with ``test_mode`` and ``scan_en`` left free. At the
top it also has ``scan_clk``, which then passes the root muxes beside the functional clocks. The two sides
of each mux are put in logically exclusive groups, and the scan ports are timed against ``scan_clk``, so
that the layout repairs hold on the shift paths too, including chains that pass from ``clk_ring`` to
``clk_core`` registers. Since ``test_mode`` is free there, its own paths through the reset bypasses
would have to reach the stream outputs within 301 ps (one core period less the 365 ps budget). No
sign-off mode times them, so ``flow.sdc`` bounds every path through ``u_test_mode_buf/Y`` to one
``tck`` period instead. The partition's ``flow.sdc`` keeps ``clk_core`` alone, because all its chains
are in one domain.

The top's ECO stage reads ``routed.sdc`` after ``flow.sdc``. It gives ``scan_en`` a minimum input delay
at ``scan_clk``'s mean arrival, so that the routed repair takes on the capture-mode hold from
``scan_en`` into the ring's registers, which take ``scan_clk`` through the ring clock mux about 86 ps
after the mean arrival at the fast corner. The earlier stages leave it out. Note that ``flow.sdc``
counts the reset pins' one-period maximum delay from ``scan_clk``'s mean arrival, the pins' input
delay in test mode, while sign-off's functional mode counts it from the pin. The flow's own setup
slack on those pins therefore reads several hundred ps lower than sign-off's.

The partition's timing views for the top are written from ``views.sdc``. It has the clock, its
propagation once the tree is built and the ``scan_en`` case analysis, and leaves out port drivers, loads
and derates. A driver on the clock pin would be counted into every arc of the model (about 25 ps in
ASAP7), and the top applies its own drivers, wires and derates to the block's arcs.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, by the ``at_mean_arrival`` procedure of
the sign-off tools. Before the clock tree it gives the clock alone. After it, the layout sources the SDC
again with ``::clock_tree_built`` set, and the procedure adds a reference pin, the register nearest the
mean. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. Minimum delays are 0
throughout.

At the top the partitions are timing views, so the mean is taken over the top's own registers. In the
flat design of the top and its four partitions the same procedure would also take in every partition
register, which are clocked later, and pick a reference inside a partition. The flat timing check
therefore takes the reference registers from a session of the top with the partitions' timing views
(``checks/flat_references.tcl``), and checks that each is clocked flat within 1 ps of its latency there.
On T17 with P7 these are ``u_res_slice.g_pair.head_data_q[239]`` for ``clk_core`` (371.3 ps at the slow
corner), ``u_ring.current_radius[9]`` for ``clk_ring`` and ``u_tap.status_pass[53]`` for ``tck``.

.. list-table:: Top ports
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay, in and out (ps)
   * - ``pts_*``
     - ``clk_core``
     - 365
   * - ``qry_*``, ``res_*``
     - ``clk_core``
     - 270
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 2250
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10000
   * - every other port in ``shift`` and ``capture``
     - ``scan_clk``
     - 3000 (30%)
   * - ``scan_en``, ``scan_in*``, ``scan_out*`` in ``func``, ``mbist`` and ``tap``
     - ``clk_core``
     - 66.7 (outputs to the falling edge)

The scan pins carry nothing while the functional clocks run. They keep a tenth of the core period
outside, so that the first and last register of each chain stay timed without steering their placement.
The sign-off check wants a positive budget on every port with a delay, and 0 failed it. The partition
chains end on lockup latches that pass data at the falling edge, so ``scan_out`` is timed to the falling
edge in these modes. A chain that ends on a register at the top then has half a period to its pin, which
the pin placement at the north edge leaves room for. The reset pins have no
input delay in the functional modes (see Exceptions). In test mode the reset synchronizers are bypassed
and the tester drives ``rst_core_n`` and ``rst_ring_n`` in step with ``scan_clk``, so there they have the
30% budget of the other pins.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's budgets are our own. Every functional partition pin has a register right behind it on
both sides of the boundary, so a boundary path is a single hop from a register in the spine to a register
at the partition's edge, and the budget only has to share one ``clk_core`` period between the two. We
sized both sides from the slow-corner RVT libraries (SS, 0.63 V, 100 C), timed in the static timer on a
register, two BUFx4 stages with 17 fF between them (about 100 um of wire), and a register.

.. list-table:: Boundary path at SS
   :header-rows: 1

   * - Item
     - Top side (ps)
     - Partition side (ps)
   * - Clock to output, DFFHQNx1
     - 65
     - 
   * - Channel wire, up to 150 um with two buffers
     - 120
     - 
   * - Skew between the top's tree and the partition's
     - 50
     - 
   * - Pin to register, one buffer
     - 
     - 55
   * - Setup, DFFHQNx1
     - 
     - 29
   * - 5% derate
     - 10
     - 4
   * - Setup uncertainty
     - 
     - 20
   * - Total
     - 245
     - 108

The period is 666.7 ps. We give the outside 400 ps for inputs and outputs alike, which leaves 246.7 ps
inside the partition. That is 155 ps of margin on the top side and 139 ps inside. Outputs are the mirror
case (a register and one buffer inside, the channel and the top's setup outside), with similar margins.
At the fast corner the register's clock to output is 29 ps and its hold time 9 to 13 ps, so a minimum
delay of 0 leaves the layout a small hold repair at the pin registers and nothing more.

.. list-table:: Partition ports
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay, in and out (ps)
   * - ``rst_core_n``, ``wr_*``, ``qry_*``, ``res_*``, ``cfg_*``, ``bist_*``
     - ``clk_core``
     - 400
   * - ``scan_in*``, ``scan_out*``, ``scan_en`` in ``func`` and ``mbist``
     - ``clk_core``
     - 66.7 (outputs to the falling edge)
   * - every port in ``shift`` and ``capture``
     - ``scan_clk``
     - 3000 (30%)

The reset enters the partition as a synchronous signal from two pipeline flops in the top, and is
registered at the pin like the data, so it has the same budget. Each partition chain ends on a lockup
latch that opens at the falling edge of ``scan_clk``, so the output budget in test mode must stay under
half the period. These budgets are not judged at the top, which reads the partition's own timing views.

Crossings
---------

Every path between asynchronous clocks is bounded by ``set_max_delay -ignore_clock_latency`` of one core
period (666.7 ps), with ``set_false_path -hold`` beside it. The locked limit on the longest bound is
0.6667 ns, so no bound exceeds it. There are no clock groups in the sign-off modes, since a group would
remove the bound.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Clocks
     - Structure
     - Modes
   * - Configuration request and word
     - ``clk_ring`` to ``clk_core``
     - request through ``u_ring.u_request_sync``, word held in ``u_ring.transfer`` and copied after it
     - ``func``, ``mbist``, ``tap``
   * - Configuration acknowledge
     - ``clk_core`` to ``clk_ring``
     - ``u_ring.u_ack_sync``
     - ``func``, ``mbist``, ``tap``
   * - MBIST request
     - ``tck`` to ``clk_core`` (``scan_clk`` in test mode)
     - ``u_mbist.u_run_sync`` and ``u_mbist.u_restart_sync``
     - every mode
   * - MBIST done and pass bits
     - ``clk_core`` (``scan_clk``) to ``tck``
     - done through ``u_tap.u_done_sync`` and the restart acknowledge through ``u_tap.u_ack_sync``; pass
       bits copied when the synchronized done rises after an MBIST_RUN load, with the synchronized
       acknowledge equal to the latest restart toggle
     - every mode
   * - ``rst_core_n``, ``rst_ring_n``
     - pin to ``clk_core``, ``clk_ring``
     - two flops of ``bqu_reset_sync`` on both edges, bypassed in test mode
     - ``func``, ``mbist``, ``tap``
   * - ``trst_n``
     - pin to ``tck``
     - asynchronous reset of the TAP, released with ``tms`` high
     - every mode

``test_mode`` also comes from a ``tck`` register, but every mode holds it by case analysis, so it is no
crossing in any of them. The one-period bound is enough for each of the crossings above. The configuration word is loaded only while both the
request and the synchronized acknowledge are low, and the core copies it two to three core cycles after
the request rises, so a word that settles within one core period is always stable when it is copied. The
pass bits are steady from before ``done`` rises, and the TAP copies them at least two ``tck`` periods
later. The synchronized signals are levels, and a bound of one period keeps the first stage's settling
time for the metastability margin.

Exceptions
----------

There is no multicycle path and no false path inside one clock. Each exception has its reason in a
comment right above it in the SDC. The list below gives them all.

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis 0`` on ``u_clock_reset.u_test_mode_buf/Y``
     - top ``func``, ``mbist``, ``tap``
     - ``test_mode`` is static outside test mode
   * - ``set_case_analysis 1`` on the same pin
     - top ``shift``, ``capture``
     - The TAP holds SCAN, so ``scan_clk`` is at both roots
   * - ``set_case_analysis`` on ``scan_en``
     - 0 in ``func``, ``mbist``, ``tap``; 1 in ``shift``
     - Scan shifting is off, or on for every register
   * - ``set_max_delay 666.7`` and ``set_false_path -hold`` from ``rst_core_n``, ``rst_ring_n``, ``trst_n``
     - functional modes (``trst_n`` every mode)
     - Asynchronous pins, bounded to their synchronizer or to the TAP's reset pins
   * - ``set_max_delay 666.7`` and ``set_false_path -hold`` between clocks
     - as in Crossings
     - Asynchronous crossings, each through a synchronizer or qualified by one
   * - ``set_clock_groups -logically_exclusive`` between ``{clk_core clk_ring}`` and ``scan_clk``
     - top ``flow.sdc`` only
     - Behind the root muxes the two sides never clock a path together
   * - ``set_max_delay 20000`` through ``u_clock_reset.u_test_mode_buf/Y``
     - top ``flow.sdc`` only
     - ``test_mode`` is free there only to let ``scan_clk`` pass the muxes

Checks run
----------

The constraints were read by the early sign-off run at both levels, which holds them to the locked limits
and to the budgets above in every mode, with ideal clocks and no parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Result
   * - Partition
     - ``signoff run signoff/bqu_partition.toml --early build/bqu_partition/4_place.def --out build/constraints/runs/early_partition``
     - SIGNOFF PARTIAL, with lock, placement (taps), exceptions, constrained and sdc passed
   * - Top
     - ``signoff run signoff/bqu_top.toml --early build/bqu_top/1_synth.v --out build/constraints/runs/early_top``
     - SIGNOFF PARTIAL, with lock, exceptions, constrained and sdc passed, and a longest bound of 0.6667 ns

The partition's run read the placed layout of the flow, with its scan chains stitched. The top's run read
the flow's synthesized netlist, without partition views, so paths into and out of the partitions were
not judged there. A second top run pointed ``partition_views`` at copies of the one slow-corner model
that the flow writes so far (``-D partition_views=...``). Exceptions and constrained passed with the
partitions' arcs in place, and sdc failed only because the same view stood for all three corners, which
the check takes as a typical view that needs 10% derates. The partition therefore needs a model for each
corner before the top is signed off.

We also ran the crossings check on scratch netlists, with the drafts that it writes. The partition passed,
and so did its structure check with the lockup latches and ``test_mode`` listed. The top failed on the
reset entry, as described below, and passed once the reset bypass was built from kit cells.

Notes
-----

- The reset bypass in ``bqu_reset_sync`` is inferred logic, and synthesis merges it with the gates
  around it. The case analysis on ``test_mode`` then no longer cuts the path from the raw reset pin. The
  crossings check found ``rst_core_n`` at 44 core registers past its synchronizer in ``func``, ``mbist``
  and ``tap`` (among them ``part_reset_n_stage`` and the table wrappers' ``bist_error``), and the timer
  reports paths from the pin onto ``pts_tready``, ``qry_tready`` and ``res_tvalid`` as well. A bypass of
  kit cells (an AO22 with two inverters, kept like the clock muxes) removes both, and the test-mode case
  analysis then cuts the pin's path in the functional modes.
- The stream handshakes are gated by ``core_reset`` through combinational logic, so the synchronizer's
  last flop drives ``pts_tready``, ``qry_tready`` and ``res_tvalid`` as well as the whole reset tree.
  Synthesis of the current RTL with ``flow.sdc``, made for the early run, estimated this path 150 to
  230 ps over the 365 ps and 270 ps port budgets.
- OpenSTA passes no rising edge through an ICG whose SE pin is held at 1, so in ``shift`` its own reports
  leave the gated registers unclocked. The sign-off timer times them.
- The synthesis reader of SDC files is confined to the file's own folder and the platform, and reaches the
  sign-off budget procedures only with ``-read_dir /opt/signoff``. Where it can't, and the tree is not built yet,
  ``flow.sdc`` defines a stand-in for ``at_mean_arrival`` that gives the same words as the real one does
  before the tree.
