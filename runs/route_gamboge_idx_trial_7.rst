route_gamboge_idx_trial_7
=========================

Trial 6's design (RTL 6f82d35, partition of run final_idx_port_6, the
slot control and descriptor queue in the corridor's middle) with the north
pins moved: each column's 256 ingress and egress pins on a 0.192 um pitch
over the part of the column that its SRAMs leave free (east in columns 0
and 1, west in 2 and 3), where before they were spread over the whole
column at 0.336 um, most of them above the SRAMs. Built in a scratch folder
with 12 threads from the same synthesis.

Global routing needed 17 extra iterations (trial 6: 30) and ended with no
overflow, using 23.6% of the resources (trial 6: 28.6%; M5 11.9% against
21.1%), so the detours over the SRAMs were gone. Setup at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - trial 6
     - trial 7
   * - global route, before repair
     - -878.4 ps, TNS -124,202 ps
     - -99.5 ps, TNS -13,401 ps
   * - after repair
     - -331.6 ps on 1,012 endpoints (design repair), then GRT-0228
     - -18.1 ps, TNS -424.4 ps
   * - cells after repair
     - 38,032 before repair
     - 38,544

The worst paths after repair end on the egress head flops::

  u_egress_buffer.sp_out_data[309]/D (SDFHx1_ASAP7_75t_R) 1329.45 1347.54  -18.09 (VIOLATED)
  u_egress_buffer.sp_out_data[294]/D (SDFHx1_ASAP7_75t_R) 1331.28 1348.70  -17.42 (VIOLATED)

Detailed routing then started, and its first pass left 34,974 violations
(DRT-0199, 21 GB of memory at 12 threads). The run was stopped in the
second iteration. The same floorplan was then built again in the project's
build folder with 8 threads (same figures at global route) and its
detailed routing was let run for three passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 34,974
     - 16
   * - 1
     - 13,735
     - 18
   * - 2
     - 12,502
     - 14

At 9% a pass this would have taken many hours, so the run was stopped.
The per-pass reports (flow/common/drc_iterations.py) put the violations in
the corridor's middle::

  iteration 1: 13735 violations; (150, 80) 924: Lef58EolKeepOut M2 x270, Short M2 x138; (150, 90) 846: ...
  iteration 2: 12502 violations; (150, 80) 771: Lef58EolKeepOut M2 x270, Short M2 x122; (140, 80) 704: ...

Of pass 1's 13,735, 9,000 lie between y = 80 and 95 um (the corridor runs
from 81 to 99 um) and x = 140 to 280 um. Counting guides that cross
vertical cut lines, the corridor's horizontal layers were about 80% full
at x = 160 and 260 um (M2 404, M4 289 and M6 215 guides against about
500, 375 and 281 tracks), with M7 unused since it runs north-south.
Read cell by cell (the cell under each violation of pass 2), 10,000 of the
12,502 sit on a standard cell, and the five- and six-input cells carry
far more than their share: AO221x1 1,350 on 796 cells, AO33x2 1,095 on
520, AO221x2 1,048 on 442, OA33x2 846 on 513, AO32x1 639 on 462, against
1,213 on 5,560 scan flops.
Both causes were tried in the next runs (route_gamboge_idx_trial_8 and
route_gamboge_idx_trial_9).
