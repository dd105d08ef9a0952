route_gamboge_idx_trial_6
=========================

The top of commit 6f82d35 on the partition of run final_idx_port_6, with the
slot control and descriptor queue held in a 30 x 16 um region in the middle
of the corridor (commit of this record). A first try with the region over
the whole middle of the band, between the column 1 and 2 SRAMs, stopped in
placement::

  [ERROR DPL-0036] Detailed placement failed.

since the detailed placer kept the other cells out of the region, which
global placement had filled with the rotator and egress buffer. With the
small box, placement and clock trees met setup on their estimates (34,235
and 37,596 cells), and global routing ended with no overflow (M6 40.4%,
M2 35.1%).

Setup at global route was again far off, now on the write crossbar::

  u_group2.bank_data[86]/D (SDFHx1_ASAP7_75t_R) 1324.82 2203.20 -878.38 (VIOLATED)
  u_link_scheduler.sp_in_ready$_DFF_P_/D        1562.86 2284.12 -721.26 (VIOLATED)

The worst path started at a stage-1 flop of port 0 whose clock arrived at
681.2 ps against 372.8 ps at the stage-2 flop of column 2, and whose QN
drove 57.5 fF with 940 ps of slew. repair_design added 1,306 buffers and
left -331.6 ps on 1,012 endpoints (TNS -57,830.8 ps). The incremental
global route of the following setup repair then stopped::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (375, 31) usage=65535 limit=3300

at a GCell over u_port3, where only M7, a vertical layer, is open to the
top.

Across trials 3 to 6 the worst slack after repair at global route went from
-16.2 to -216.9 ps with small RTL changes, and the worst paths moved between
units. The placement leaves each unit free to spread over the die (port 0's
stage-1 flops from x = 41 to 261 um in trial 5), and the clock arrivals that
the global route's parasitics give differ from the column trees' targets by
up to 260 ps. Not yet tried: regions that keep each column's stage 1,
scheduler slice and stage 2 above their partition, as the floorplan plans,
and timing after global routing with the clock nets' parasitics from
placement. The run ended with the error above.

A query of the clock-tree database with placement parasitics (the sign-off's
SS libraries and constraints, estimate_parasitics -placement, own script)
gave quite another picture: the same path into u_group2.bank_data[86] met
setup by +231.9 ps with its launch clock at 424.7 ps, and the worst core_clk
endpoint was an egress head flop at -10.0 ps. The global route, not the
placement, made the long nets: a net that placement estimated at a few fF
came out at 57.5 fF, and a clock leaf at 681 ps.

A global route of the same clock-tree database in a session of its own
(with -allow_congestion, database kept) was then read guide by guide (own
script): for each net, the length of its route guides on every layer
against its pins' bounding box. Hundreds of nets carried 400 to 600 um of
guides for boxes of 50 to 150 um. Among the worst, net790 runs from the
sp_in_data[176] port buffer at the north edge (135, 132 um), above column
1's SRAMs, to the link scheduler's flit_data[176] flop in the corridor (183,
82 um): a 98 um box with 647 um of guides spread over M2 to M7. Crossbar
stage 1 nets of port 1 (u_sort1.position_next[25], 52 um box, 569 um)
detour the same way. The ingress and egress pins of each column stand
above its SRAMs, where only M5, M6 and M7 are open and the SRAM grid's M5
straps take part of M5, so the vertical traffic between the north edge and
the corridor squeezes through the channels between the SRAMs, and the
global router's extra iterations resolve the overflow with long detours.
Trial 3 had the same floorplan and escaped it, which is why the results
swing from run to run. The next floorplan is to give that vertical traffic
room: the pins over each column's SRAM-free part or on two layers, and the
channels between the SRAM pairs sized for the 256 signals of a column.
