T1 and T2: the top's stream slices at the channel mouths
========================================================

The plan puts the point and query slices at the west mouth of the channel between the
partition rows and the result slice at the east mouth. T1 placed the top with soft
blockages over the channel and no other guide; T2 added inclusive fences that keep
``u_pts_slice`` and ``u_qry_slice`` in the west mouth (16.4 x 9.8 um) and ``u_res_slice``
in the east mouth (29.4 x 9.8 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - T1 (unfenced)
     - T2 (fenced)
   * - ``clk_core`` WNS (ps)
     - -41.9
     - -212.4
   * - Global route overflow
     - 2.6% of die over 100%
     - 154,546 tracks, 27.7% of die over 100%
   * - Wire length (um)
     - 842,955
     - 1,261,123

In T2 the slices met their port budgets but not the spine. The worst path runs from
``pts_tvalid`` through the slice's load enable, which also needs the binning unit's ready
from the spine, and back to the 72 ``u_pts_slice.main_data_q`` flops at the mouth::

    365.0  365.0 v input external delay
           ...   (4 buffers to the spine, the enable gate, 6 buffers back)
           827.9 ^ u_pts_slice.main_data_q[51]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
    -212.4   slack (VIOLATED)

Towards the east mouth, repair put 930 slew buffers and 251 timing buffers into the 150 um of
channel between the spine and the result slice, and the horizontal layers overflowed there
and over the east partitions::

    M2   465208  248345  53.38%   8 / 0 / 48035
    M4   562187  327405  58.24%   6 / 0 / 50655
    M6   420096  257351  61.26%   5 / 0 / 55586

A single skid stage can't serve both the port budget at the mouth and a round trip of about
200 um to the spine in one cycle. The plan's latency budget already counts two cycles for
"edge slices and transfer to the spine", so the fix is in the RTL: a register stage on the
spine side of each channel bus, after which the fences can come back. Until then the flow
leaves the slices unfenced (``slice_fences 0`` in the top's settings), and T3 is placed so.
