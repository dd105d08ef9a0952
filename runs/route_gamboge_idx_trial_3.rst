route_gamboge_idx_trial_3
=========================

The first placement and global route of the top on the 432 um outline, with
the RTL of commit 553c39e (FIFO of 6 entries, boundary registers, stage B by
the banks, egress buffer) and the partition of this session's rebuild
(100 x 76.68 um). The die came out 432 x 133.92 um (57,853 um2), 3.2:1, with
an 18 um corridor.

Global route
------------

With the routing-layer adjustment of 0.05 on M6 that the 560 um die used,
global routing ran its 30 extra iterations and stopped with congestion::

  M6              573805        216187           37.68%             1 /  0 / 16
  Total          3911493       1111602           28.42%             3 /  0 / 19
  [ERROR GRT-0116] Global routing finished with congestion.

All 19 overflows lay on one GCell row at y = 107.7 um, over the SRAMs of
columns 1 and 2 (x = 134 to 173 um and 256 to 259 um), where M6 is the only
east-west layer. The nets were crossbar stage 2 write data and egress beat
bits on their way to the bank pins. With M6 at 0 (commit f1f6d19) the next
global route ended with no overflow, M6 at 37.4% and M2 at 32.2%.

Timing at global route
----------------------

Before the repair that follows global routing, setup was -187.9 ps at SS
(TNS -2,111 ps), all on the read enables of the reorder SRAMs and the drain's
``read_half`` registers::

  u_reorder_buffer.u_bank11.u_bank/ren_in   1254.49 1442.39 -187.91 (VIOLATED)
  u_reorder_buffer.u_bank15.u_bank/ren_in   1265.60 1443.72 -178.12 (VIOLATED)
  u_drain_control.read_half[10]/D           1305.08 1458.25 -153.17 (VIOLATED)

The path ran from ``drain_slot`` through the row-pair compare and the issue
AND to the sixteen read enables, with 176 ps and 125 ps of wire on two
BUFx3 repeaters toward column 3. The repair after global routing brought it
to -16.2 ps (TNS -22.0 ps), the worst an egress buffer entry fed across the
die by the rotation select, with its capture clock 107 ps earlier than the
launch clock.

The drain's issue decision does not need to reach the banks: a bank read has
no side effect, so the banks now read the current rows in every cycle of a
tile and only an issued read makes a beat (commit 1790b86). Detailed routing
of this run was stopped in its first iteration, and the top was taken again
from synthesis with that change.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - TNS (ps)
   * - placement
     - 35,209
     - 0
     - 0
   * - clock trees
     - 38,611
     - 0
     - 0
   * - global route, before repair
     - 38,858
     - -187.9
     - -2,111.5
   * - global route, after repair
     - 39,105
     - -16.2
     - -22.0
