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
second iteration, so no per-iteration report of it was written; routing
this floorplan to the end is the next run.
