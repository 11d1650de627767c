C1: flat timing with the top's own port references, and clock skew across the hierarchy
=========================================================================================

Both checks were run on the final databases of T17 with P7 (``6_final`` of both levels and the
partition's timing views of P7), on commits ``78500cd`` and ``09cc7fc``. No layout was rebuilt.

Flat timing
-----------

The top's port budgets count from a reference register, the one nearest the mean clock arrival of
all registers that the timing session sees. At the top's own sign-off the partitions are timing
views, so the mean is that of the top's own registers. The flat check loaded the same constraints on
the top with all four partitions' netlists, and there the mean took in about 50,000 partition
clock pins, which are clocked later. The ``clk_core`` reference became
``u_part1/u_result_queue.g_entry[1].entry_q[184]``, clocked at 369.5 to 428.6 ps (early to late)
instead of a register of the spine, and every input budget moved out by the same amount:

.. code-block:: text

   REFPIN u_part1/u_result_queue.g_entry[1].entry_q[184]$_DFF_P_/CLK
   (clk_core ^) r 369.45:428.57 f ---:---
   FAIL flat_setup    -21.7 ps
   flat slow FAIL

The flat check now first runs ``checks/flat_references.tcl``, a session of the top with the
partitions' timing views at the slow, typical and fast corners and the top's SPEF, which lists the
reference register that the constraints pick for each clock and its latency at each corner. The flat
session replaces ``at_mean_arrival`` by a look-up of that list as soon as the constraints have
sourced it, and fails if a reference is clocked more than 1 ps apart from the top's own timing, if
the constraints took no reference from the list, or if the list is missing or has a line it cannot
read. The references are the same registers and latencies in both designs:

.. code-block:: text

   pass reference_clk_core u_res_slice.g_pair.head_data_q[239]$_DFF_P_/CLK at 371.3 ps flat, 371.3 ps in the top's own timing (within 1.0)
   pass reference_clk_ring u_ring.current_radius[9]$_SDFFE_PP0P_/CLK at 134.7 ps flat, 134.7 ps in the top's own timing (within 1.0)
   pass reference_tck      u_tap.status_pass[53]$_DFFE_PN0P_/CLK at 143.1 ps flat, 143.1 ps in the top's own timing (within 1.0)
   pass flat_setup    8.0 ps
   flat slow PASS
   pass flat_hold     6.0 ps
   flat fast PASS

.. list-table:: Flat timing, T17 with P7
   :header-rows: 1

   * - Corner
     - Before
     - After
     - Worst path after
   * - Setup, slow
     - -21.7 ps, TNS -646.0 ps
     - +8.0 ps
     - ``pts_tdata[63]`` to ``u_pts_port.beat_q[63]``
   * - Hold, fast
     - +6.0 ps
     - +6.0 ps
     - ``g_lane[4].u_lane.magnitude1[0][7]`` to ``g_lane[7].u_lane.low_sq2[0][3]`` in
       ``u_part1`` to ``u_part3``

The worst flat setup path is now the same port path that limits the top's own timing with the flow's
SPEF (+8.0 ps). In the top's own timing the worst register to register path is +11.7 ps
(``u_dispatch.read_pointer[0]`` to ``u_dispatch.part_qry_data[553]``). Nothing misses, so ``flat_timing`` has left
``signoff/pending``. ``make flat-timing-selftest`` passes: 420 ps more setup and hold uncertainty
fails both corners (-392.0 and -406.0 ps), a list that names a register of ``u_part1`` as the
``clk_core`` reference fails ``reference_clk_core`` (414.6 ps flat against 371.3 ps) and brings the
setup miss back (-36.8 ps), and a missing list fails both corners.

Clock skew
----------

The figure check measured the top's skew with the partitions as timing views, whose ``clk_core``
pins the top's tree clocks about 200 ps ahead of its own registers to make up for the partitions'
own trees. Its 243 ps were the distance from ``u_dispatch.part_qry_data[228]`` to
``u_part0/clk_core``. The check now measures the top on the flat design, as the flat timing check
builds it, in ``func`` and ``shift`` at the slow corner. Setup skew is held to the 205 ps that the
boundary hop's budget leaves for it (design specification, section Clock skew), and hold skew is
reported. Insertion is now each clock pin's arrival midway between early and late.

.. list-table:: ``clk_core`` at the slow corner, T17 with P7
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top's own clock pins, insertion
     - 330 to 430 ps
     - 356.0 ps (``u_qry_port.beat_q[65]``) to 401.6 ps (``u_binning.g_table[6]`` read clock)
   * - Partition registers in the flat design, insertion
     - not measured
     - 389.3 to 459.1 ps, both ends at SRAM clock pins
   * - Top, setup skew
     - 243 ps, to ``u_part0/clk_core``, FAIL against 50 ps
     - 123.7 ps, ``u_part1/u_query_queue.write_pointer[0]`` to the clock gate of
       ``g_entry[6]``, pass against 205 ps
   * - Top, hold skew
     - 280.1 ps, ``u_part0/clk_core`` to ``u_mbist.part_pass_q[15]`` (top alone)
     - 102.7 ps, ``u_dispatch.part_qry_data[623]`` to ``u_part2/qry_data_q[25]``
   * - Partition, insertion
     - 223 to 341 ps
     - 239.4 to 305.8 ps, both ends at SRAM clock pins
   * - Partition, setup and hold skew
     - 124 ps, FAIL against 50 ps
     - 123.7 ps and 121.3 ps, pass

In ``shift`` the flat top reads 137.5 ps of setup skew for ``scan_clk`` (``u_ring.transfer[52]`` to
``u_ring.cfg_origin_z[4]``), since ``scan_clk`` reaches the ring registers through the ring's root
mux. ``clk_ring`` and ``tck`` stay under 15 ps. The check's self-test adds 250 ps to the root
buffer of ``u_part1``'s tree in the flat design, and the check then fails with 328.4 ps of setup
skew from ``u_part1/res_data[166]`` to ``u_merge.pin_data[422]``.

The 330 to 430 ps spread
------------------------

The old figure set the smallest early arrival against the largest late one. At every register of the
spine these differ by 50.6 to 60.2 ps (median 55.3 ps), which is the 5% early and late derate on
about 370 ps of tree. No path sees that part, because the tree is common up to
``clkbuf_7_0_0__018821_`` at 192 ps and CRPR removes it there. Taken midway, the top's own
clock pins spread from 356.0 to 401.6 ps, and 98% of them lie between 363.9 and 378.7 ps. Every one of
them passes the same root buffer and ``u_core_clock_mux``. In the paths traced the tree then runs 13
to 14 buffers deep, many of them single-fanout stages, which bring the spine's registers towards the
partitions' own flat insertion. There are
10 clock gates at the top, and their registers sit in the body of the spread
(``u_res_slice.g_pair.head_data_q[239]`` at 371.2 ps behind ``u_head_gate``).

The two ends have causes of their own:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion
     - Cause
   * - Read clocks of the eight table macros
     - 386 to 402 ps
     - The clock tree step hangs each SRAM clock pin on a ``BUFx4_ASAP7_75t_SL`` of its own, placed
       at the pin and fed from the net above the nearest leaf. That buffer takes 49 to 59 ps in the
       two traced (``clkbuf_sram_12`` at 397.9 ps, fed at 349.2 ps), more than a leaf does.
   * - West port stages ``u_qry_port`` and ``u_pts_port``
     - 356 to 368 ps
     - In the paths traced their leaf in the west mouth sits one stage higher in the tree than
       a leaf of the spine's body (``clkbuf_leaf_215__018821_`` at 347.6 ps against
       ``clkbuf_leaf_353__018821_`` of ``u_dispatch`` at 376.8 ps).

No change to ``flow/cts.tcl`` is proposed. Neither end limits timing. Paths out of the tables have
+30.5 ps of setup, paths into them +22.6 ps of setup and +20.8 ps of hold at the fast corner. Clocking
the west port stages later would gain their input setup (+8.0 ps, the design's worst) but cost the
same on their input hold, which is +9.1 ps at the fast corner with minimum delays of 0, and hold
repair on the stream inputs already broke their setup once (run T15).

Not run, and weaknesses
-----------------------

- The sign-off command was not run. It extracts its own parasitics, and with its own figures the top
  meets the west inputs by +10.8 ps. The reference list comes from the flow's SPEF, so the sign-off
  run may pick another register of nearly the same latency.
- The reference look-up hooks the constraints' ``source`` of the sign-off procedures at
  ``/opt/signoff/sdc.tcl``. If they were read from elsewhere, the check fails on
  ``the constraints took no reference register``, and does not pass silently.
- The top session of the reference list reads the slow, typical and fast libraries together, and the
  fast ``XNOR2`` and ``XOR2`` cells then lose their A to Y arcs (STA-1122). The fast reference
  latencies still agree with the flat session within 0.1 ps.
- Hold skew is not judged, and the 205 ps setup bound uses the whole skew share and margin of the
  boundary budget. Flat timing is run in ``func`` alone, at the slow and fast corners.
- The partition's own ``shift`` run in OpenROAD clocks only 1,486 of its clock pins, because no
  rising edge passes a clock gate whose SE is held at 1. The flat ``shift`` run in the layout tool
  clocks all 50,452 partition pins.
- ``make figures-selftest`` as a whole was not run. Its two clock steps were run on their own, and
  both fail as they must. ``make ci`` was not run.
