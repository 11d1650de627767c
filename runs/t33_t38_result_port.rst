T33 to T38: the result port's clock, the port nets and the spine's width
=======================================================================

T31 left three misses at the top that all sit at the ports: setup at the result outputs and
the west stream inputs, port skew at the three result-select registers that the flow clocks from
the net above their leaf, and the top's utilization at 64.32% (the spine snapped up to
54.864 um). Runs T33 to T38 tried to take the early clock away and to win the outputs' time
back elsewhere, and to narrow the spine by one 0.432 um step. Every run started from T31's
netlist and the signed-off partition P9. None of the states of T33 to T37 landed; T38 is
commit ``42f5596``.

Where the time goes
-------------------

Sign-off's report of T31 (func, SS) gives the result output its whole budget in three parts. The
select register launches at 343 ps, the select and the AND-OR mux take 148 ps, and the repeated
wire from the spine to the east pins takes 265 ps through five BUFx3 repeaters, 30 of its 247 um
on M2. The west input ``pts_tuser[0]`` loses 80 ps in a hold buffer at the pin (HB3xp67) and its
capture register sits 57 ps before the budgets' reference register at SS, but 33 ps after it at
FF, so the hold buffer is needed at FF and costs setup at SS.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change from T31
     - After the tree (ps)
     - Global routing (ps)
     - Router faults
   * - T33
     - no early clock; the port nets through their repeaters held to M4 to M7; setup repair
       that goes on at reachable ends and pays 20% of area for 1% of period; spine 54.432 um
     - +3.4
     - -49.9
     - 2,707, then 3,053 after the ECO (setup -97.1)
   * - T34
     - as T33 with the spine at 54.864 um, and the result port's registers moved to the net of
       their tree nearest the mean arrival
     - +3.1
     - -77.7
     - 10,631 (stopped)
   * - T35
     - as T34 with the spine at 54.432 um and the layer range only outside the spine
     - +0.3
     - -71.7
     - 2,539 (stopped)
   * - T36
     - no early clock, result port registers moved nearer the mean, spine 54.432 um, nothing else
     - -139.0
     - -57.4
     - 2,573 (stopped)
   * - T37
     - none: T31's commit again
     - as T31
     - -76.8, as T31
     - first pass 35,893, as T31 (stopped)
   * - T38
     - spine 54.432 um
     - as T31's flow
     - -68.3
     - 48 after the router, 0 after the ECO (flow setup +18.7 ps, hold +6.0 ps)

The moved registers of T34 to T36 came within a few ps of the mean at the tree and at global
routing (T34: select registers from 400 to 411 ps to 363 to 387 ps against a mean of 378 ps). The
held layers shortened the result wires: at T33's global routing the repeaters were BUFx12f and the
wire part of the worst output path took 228 ps, although its select register arrived 59 ps after
the mean.

What failed
-----------

Every layout without the early clock (T33 to T36) left thousands of router faults in the spine
beside the south-east table macros (x 210 to 240 um, y 70 to 100 um), mostly on M5, M3 and M6,
which global routing did not predict there (under 1% over capacity). Only 14% of them touch a net
of the result bus, and the cell area in that window is the same as in T31 (1,030 and 1,056 um2).
T37 reproduced T31 exactly, and T38 with only the narrower spine starts detailed routing at
37,184 faults, as T31 did at 35,893, against 110,002 on T36. So the narrower spine is not the
cause, and the early clock of the result select is tied to the route's convergence in a way
that these runs did not explain. The held layers and the repair price may have added to it
(T33 to T35), but T36 failed without them.

Left
----

T38 carries the narrower spine alone: utilization 64.91% (targets check), die 425.088 x
266.490 um, aspect 1.595. Its flow ends at setup +18.7 ps and hold +6.0 ps with no router fault
(59,164 cells, 9,632.0 um2), against T31's -41.4 ps and 17 faults. The early clock stays, so the
port-skew miss of T31 is expected to stay. The sign-off of T38 has not run, so its slack,
clocks, routing and drop are not measured there.
A register stage at the east mouth, as the plan's east slice has it, would move the 190 um of
result wire into a register-to-register path. It changes the RTL and the latency count and was
not tried.
