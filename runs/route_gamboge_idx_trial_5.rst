route_gamboge_idx_trial_5
=========================

The top taken again from synthesis with commit 6f82d35 (egress head
register, per-column stage A selects, low_banks decoded by the banks) on the
rebuilt partition (its own RTL files only, views of 01:43 in this session's
build). Global routing ended with no overflow, but setup was far off::

  before repair  wns max -669.5, tns max -250260.4
  after repair   WNS -216.9 ps, TNS -77,591.9 ps on 658 endpoints (RSZ-0062)

The worst paths ran from u_port3's tile pulses (rx_tile_skip, rx_tile_start)
through the slot control's claim logic into the descriptor queue's entries::

  u_port3/rx_tile_skip (idx_port)           53.5 fF  168.7  325.3  795.2
  _49717_/Y (NOR2x1_ASAP7_75t_R)             0.7 fF   75.2  176.2  971.4
  _49766_/Y (NOR2x1_ASAP7_75t_R)             1.8 fF  174.7  465.0 1494.7
  u_descriptor_queue.entry_q[95]/D                                1995.1

A query of the clock-tree database placed the descriptor queue at x = 87 to
118 um and the slot control's median at x = 131 um, next to the register
file (x = 85 um), 250 to 300 um from u_port3 (x = 328 to 428 um). Both
answer the pulses of all four partitions within one cycle, so they now stand
in a region in the band's middle, x = 175.3 to 256.4 um between the column 1
and 2 SRAMs, from the partitions' top edge to the core's (flow/gamboge_idx/
placement.tcl). The run was stopped during hold repair after global routing.
