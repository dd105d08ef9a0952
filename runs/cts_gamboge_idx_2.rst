Clock stage of gamboge_idx on the wider corridor
================================================

The top was taken again from its synthesis through floorplan, placement,
scan stitching, clock trees and timing repair with the 27 um corridor and the
top-only layer adjustments that the global-route trials asked for (record
route_gamboge_idx_trial_1). The partition views are those of run
final_idx_port_2. Figures come from the excerpts in cts_gamboge_idx_2/, in ps,
on placement parasitics.

The die is 560 x 145.80 um (aspect 3.8). Placement reached a setup slack of
+4.3 ps with ideal clocks. After the trunk, the leaf trees and repair at SS
and FF:

.. list-table::
   :header-rows: 1

   * - figure
     - run cts_gamboge_idx_1 (12.42 um corridor)
     - this run (27 um corridor)
   * - setup WNS, TNS
     - -2.2, -2.2
     - -2.1, -2.1
   * - hold WNS
     - +7.7
     - +3.1
   * - hold buffers
     - 1,945
     - 1,742
   * - core_clk at the top's flops, SS
     - 425 to 469 (skew 44)
     - 429 to 473 (skew 43)
   * - core_clk at the top's flops, FF
     - 270 to 304
     - 276 to 302
   * - cells, SLVT
     - 28,828
     - 28,998, 86 SLVT (0.3%)

The only failing setup path ends at ``scan_out[3]``, the end of partition 0's
rx_clk chain, against the functional-mode budget that the top's configuration
gives scan ports (200 ps), 2.1 ps short. The worst core_clk path runs from
``sp_out_ready`` through the drain's stall to ``u_read_rotator.stage_b`` at
+2.4 ps, the path that the first placement named, and it will lose its margin
once the SRAM clocks are tapped early and the wires are routed.

Global and detailed routing have not run on this database, so overflow,
DRC and extracted timing are open.
