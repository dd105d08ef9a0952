Routing trial of gamboge_idx on the 27 um corridor
==================================================

The routing stage of the flow (stage_route.tcl, 8 threads) was run on a copy
of the clock-stage database of run cts_gamboge_idx_2, outside make, to learn
whether the wider corridor and the layer adjustments route, before the
partition and the top were run again. Its figures come from the routing log
and the stage's timing reports (global-route parasitics, SS, in ps).

Global route
------------

- Overflow cleared after 14 of 30 extra iterations in 4 min 17 s: 0 on
  every layer. Usage M2 18.3%, M3 12.5%, M4 19.7%, M5 5.8%, M6 24.2%, M7
  0.8%; 673,199 um of wire on 32,431 nets.
- Before repair: setup WNS -60.2 ps (TNS -4,880.6), hold WNS -24.2 ps.
- Setup repair: 52 cells resized (45 by threshold voltage), 2 buffers, 1
  clone; WNS +0.02 ps. Hold repair then added 733 buffers; after detailed
  placement and the incremental global route, setup read -90.8 ps, from
  sp_out_ready through the drain stall logic into u_drain_control, with
  211 ps on one OA211 gate that takes a long wire. Hold WNS -2.0 ps.
- core_clk at the top's flops: 412.7 to 473.8 ps at SS (skew 61.1), 254.8
  to 305.1 ps at FF.

Detailed route
--------------

Violations after each of the 27 iterations: 18,740, 4,974, 4,298, 673, 221,
119, 59, 44, 28, 26, 23, 23, 9, 9, 3, 3, 2, 2, 2, then 1 for seven
iterations, then 0. It took 67 minutes on 8 threads (441,381 vias), most of
it in the long tail from iteration 12 on. The routed database was not taken
further, since the flow's inputs had changed meanwhile.

What changed in the flow
------------------------

- A second round of setup and hold repair after global route at the top
  (route_repair_rounds), since the incremental route after hold repair
  undid setup repair.
- The SRAM clock buffers are measured after they are hung and moved to the
  tree net that brings the SRAMs to their target.
