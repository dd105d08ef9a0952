route_gamboge_idx_trial_4
=========================

The top taken again from synthesis with commit 1790b86 (the banks read in
every cycle of a tile), on the same 432 x 133.92 um outline and partition
views as trial 3, with M6 at a layer adjustment of 0. Global routing ended
with no overflow (23.5% of the resources used).

The read enables were gone from the worst paths, but setup was worse
elsewhere: -591.5 ps at SS before the repair that follows global routing
(TNS -169,580 ps) and -94.7 ps after it (TNS -3,114.6 ps)::

  sp_out_data[402] (output)                   1033.51 1128.23  -94.73 (VIOLATED)
  u_drain_control.low_banks[10]/D             1330.68 1387.78  -57.09 (VIOLATED)
  u_egress_buffer.entry[1639]/D               1322.60 1376.92  -54.32 (VIOLATED)
  u_slot_control.desc_q[70]/D                 1320.29 1362.90  -42.62 (VIOLATED)

- sp_out_data left the egress buffer through a 4:1 select by the read
  pointer, which was placed away from the pins: its AO21x1 drove 23 fF with
  297 ps of slew to the port buffer, and the pointer reached the select
  through three buffers. The head entry is now a register of its own that
  drives the pins, and sp_out_ready selects only whether it loads.
- low_banks was worked out at the tile start from the slot control's
  offset, across the die to the flops beside the banks. It is now decoded
  beside each bank from the drain's rotation register.
- The egress entries took stage A's rotation, whose selects came from one
  4-bit register through 57-, 70- and 55-load buffers. Each column now has
  its own select registers, loaded with stage B.
- Before the repair, desc_q of port 3 was fed by an AO21x1 over 500 ps of
  wire (1,069 ps of slew). The repair left -42.6 ps on that path, which the
  next run is to show.

These went into commit 6f82d35 and the run was
stopped in its first detailed-routing iteration. The partition was rebuilt
meanwhile from its own RTL files only (see the run table), so the next top
run also takes its new views.
