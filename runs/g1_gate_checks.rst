G1: gate-level checks of the placed netlists
============================================

Run G1 took the placed netlists of both levels (``NETLIST_STAGE=4_place``) through the three
gate-level checks and their self-test. The top's netlist holds ``bqu_partition`` as a black box,
so each check reads the partition's netlist as the module under ``u_part0`` to ``u_part3``. The
cells run on the kit's RVT models, with copies renamed for the LVT and SLVT flavors (the kit
ships no others), and the SRAMs on the project's own models. The four-state simulator runs
them at zero delay with the specify blocks off, starting from X. The targets are
``gatesim-scan``, ``gatesim-mbist``, ``gatesim-x`` and ``gatesim-selftest`` in
``checks/gatesim.mk``, and every figure below comes from this run.

Both levels were placed again several times while G1 ran, so each check copies its netlists
and chain lists into its own folder before it starts. The checks did not all see the same
partition:

.. list-table::
   :header-rows: 1

   * - Check
     - Top netlist (SHA-256)
     - Partition netlist (SHA-256)
   * - Scan
     - ``05e0a1a759be``
     - ``5f98a2cd9654``
   * - MBIST, X, self-test
     - ``05e0a1a759be``
     - ``0ad6b4c5cd1d``

An earlier top (``47e1efc42145``, whose chains of 2,057 and 2,058 flops match run T10) with
the partition ``4cb19d67312e`` also passed the scan, MBIST and X checks while they were written.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Result
     - Time (s)
   * - Scan
     - Loads SCAN through the TAP, then shifts 5,544 cycles through all 32 chains: a flush of
       zeros, a walking one, a walking zero and 1,024 random bits
     - pass, 32 of 32 chains
     - 142
   * - MBIST
     - Resets, reads IDCODE, loads MBIST_RUN, waits 160 ``tck``, reads MBIST_STATUS; four runs
     - pass, 4 of 4
     - 34
   * - X
     - Applies the three resets at their minimum lengths from X and samples the control
       outputs before every edge of their own clock for 1,481 ``clk_core`` cycles
     - pass
     - 4
   * - Self-test
     - Each check on doctored copies, which must fail where they were doctored
     - pass, every check failed as it must
     - 215

Times are wall-clock times of the make targets, including the copies and the chain walk, at
two cores each. The scan shift spends almost all of its time in the simulator, because every
flop and most of the logic behind it toggles in every cycle. Before simulating, the scan
check walks every chain in the netlists from ``scan_in`` to ``scan_out``, through buffers,
inverters and lockup latches, and requires the flops to come in the order of the chain lists
that the stitch wrote (``scan_chains.tsv``). That walk gives each chain's expected inversion.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chains
     - Measured length (flops)
     - Inverting
   * - 0, 2, 4 of each partition (``scan_out`` 0, 2, 4, 6, ...)
     - 2,098
     - no
   * - 1, 3, 5 of each partition
     - 2,099
     - yes
   * - 24 and 28 (top)
     - 2,093
     - yes
   * - 25 to 27 and 29 to 31 (top)
     - 2,094
     - no

Every chain matched its listed length and inversion, with 3,445 to 3,451 bits compared each
and none wrong or X. The partition's latest placements have inverter pairs from
timing repair (``rebuffer`` cells) on their scan paths, 2 to 12 inverters a chain. They come in
pairs, so the inversion is still that of the flop count. The top's chains have none.

MBIST
-----

.. list-table::
   :header-rows: 1

   * - Planted fault (``+bqu_fault``)
     - Status read through the TAP
     - Failing bits
   * - none
     - done 1, pass ``ffffffffffffffffff``
     - none
   * - ``u_part2``
     - done 1, pass ``ffffff0000ffffffff``
     - ``pass[32]`` to ``pass[47]``
   * - ``u_part1.u_store.g_bank[2].g_half[1]``
     - done 1, pass ``ffffffffffffdfffff``
     - ``pass[21]``
   * - ``g_table[5]``
     - done 1, pass ``dfffffffffffffffff``
     - ``pass[69]``

Each status equals the one expected from the bit map of the Crestview-BQU interface (section
TAP and test), and IDCODE read ``0b0c1001`` in every run.

X after reset
-------------

.. list-table::
   :header-rows: 1

   * - Output
     - Judged
     - Result
   * - ``pts_tready``, ``qry_tready``, ``res_tvalid``
     - every ``clk_core`` cycle from the end of the 4-cycle core reset
     - pass
   * - ``ring_out_valid``
     - every ``clk_ring`` cycle from the end of the 4-cycle ring reset
     - pass
   * - ``ring_out_addr``, ``ring_out_data``
     - while ``ring_out_valid`` is high (one word sent to address ``0x20``)
     - pass
   * - ``tdo``
     - every ``tck`` cycle from the end of the 20 ns TAP reset, through an IDCODE read
     - pass
   * - ``res_tlast``, ``res_tuser``, ``res_tdata``
     - only while ``res_tvalid`` is high, which never happens without a frame
     - not judged

All four stream and ring outputs read X before the resets took effect, so the run did start
from X, and ``pts_tready`` rose at the end of the clear phase. ``scan_out`` is left out: the
scan flops have no reset, so it stays X outside test mode as expected. There is no output
enable on ``tdo``, which is 0 outside Shift-IR and Shift-DR.

Self-test
---------

.. list-table::
   :header-rows: 1

   * - Doctored input
     - Check
     - Outcome
   * - Partition chain 3 with the flop at position 1,000 cut out, top chain 27 with the flop
       at position 500 cut out
     - chain walk
     - FAIL on chains 3 and 27 (the scan path forks)
   * - The same netlists
     - scan
     - FAIL on exactly chains 3, 9, 15, 21 (2,098, not inverting) and 27 (2,093, inverting)
   * - ``g_table[5]`` planted, ``g_table[4]`` expected
     - MBIST
     - FAIL
   * - ``u_part3`` planted, no fault expected
     - MBIST
     - FAIL
   * - The registers behind ``ring_out_valid`` and ``pts_tready`` fed from their own output
     - X
     - FAIL on ``ring_out_valid`` (from 22 ns) and ``pts_tready`` (from 2.9 ns)

Routed partition
----------------

The partition's routed netlist (``6_final``, ``44ec7b105726``) arrived before the top's, so the
three checks and the self-test ran again on it, under the top's placed netlist
(``NETLIST_STAGE=6_final TOP_NETLIST=build/bqu_top/4_place.v GATESIM_AS_BUILT=1``). The top had
been placed again by then (``61ee13454238`` for the checks, ``11194fd37883`` for the self-test,
whose chains are 2,128 and 2,129 flops long).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time (s)
   * - ``gatesim`` (scan, MBIST, X)
     - pass, 32 of 32 chains, 4 of 4 MBIST runs, no X
     - 61
   * - ``gatesim-selftest``
     - every check failed as it must
     - 51

A last run of all four targets together, with the top ``11194fd37883`` and the same routed
partition, passed in 108 s.

The routed partition has 8 to 18 inverters on each chain's scan path, all in pairs. Its scan
shift took 10 s in the simulator, against 153 s with the placed partition under the same top.
The placed run does not toggle more (136 million net toggles, against 174 million routed), so
the difference lies in how the simulator handles the two netlists.

Not checked
-----------

- Only shift was simulated, not capture. The cells run at zero delay, so the timing of scan
  enable, clock gates, lockup latches and every other path is left to static timing.
- The routed top (``6_final``) was not run, because it did not exist when G1 ran.
- The X check covers the reset from power-up with idle inputs. A reset in the middle of traffic,
  ``res_tlast``, ``res_tuser`` and ``res_tdata`` are covered by none of these checks.
- The planted fault is one stuck bit (bit 5 of word 17), so each MBIST run shows that a faulty
  macro is reported where it sits, not which fault classes March C- finds.
- The chain lists and the chain walk both come from the layout's own netlist, so the expected
  lengths are those of the stitch and not of an independent scan plan.
