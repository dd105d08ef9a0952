Second routed gamboge_idx: on the signed-off partition, without its ECO
=======================================================================

The top was rebuilt from synthesis with ``make final-gamboge_idx`` (8
threads) on the partition of run final_idx_port_5, with the flow of commit
ec62481: the shift-mode hold session after the clock tree, the denser top
grid, one repair round after global route, and the earlier changes that
run final_gamboge_idx_1 called for (test_mode buffered, SRAM clock taps,
tx_clk as a combinational arc in the partition's views). Routing finished
with 0 violations, but the timing ECO stage on the extracted routing did
not finish (below), so there is no final layout of the flow. The routed
database was taken through the final stage (fill, netlist, parasitics, GDS)
in a folder of its own and judged by ``signoff run signoff/gamboge_idx.toml
-D dir=FOLDER -j 2``. Excerpts are in final_gamboge_idx_2/; times in ps at
SS unless stated.

Flow
----

- Clock stage: trunk of 3 delay buffers, partition core_clk pins at 279.4
  ps; the four columns' flops at 425.9 to 435.9 ps (means) against 424.4;
  all top flops 411.1 to 447.7 ps on placement estimates (skew 36.6). The
  SRAM clock taps put the SRAM pins at 404.9 to 426.6 ps, about 12 ps ahead
  of the flops instead of the planned 50, since no tap buffer could be
  taken out.
- Shift-mode hold session: before, -67.8 ps on all 640 rx_data inputs;
  after, +20.0 ps on every input path, with 4,795 buffers on 993 endpoints
  (the rx_data inputs and scratchpad inputs with less than the 20 ps
  margin).
- Global route: 0 overflow after 13 extra iterations. A second repair round
  stopped with GRT-0229 (an edge usage of 65535 against 3,400 in the hold
  repair's incremental routing); the flow now runs one round. After it,
  setup -60.7 ps and hold -51.7 ps on global-route estimates.
- Detailed route: 0 violations after 14 iterations (110 minutes), 517,710
  vias.
- Extracted routing: setup -75.8 ps, hold -56.7 ps, 403 slew or capacitance
  misses. Core_clk at the top's flops 386.1 to 499.2 ps (skew 113.1), where
  placement estimates had given 36.6. The worst hold path runs between two
  read rotator flops, one on column 2's tap and one on column 1's; at FF
  the branch net from core_clk_west reaches core_clk_tap1 in 110.6 ps and
  core_clk_east reaches core_clk_tap2 in 39.6 ps
  (final_gamboge_idx_2/routed_hold_path.txt). The west branch net feeds
  six buffers (two partition pins, two column taps, two SRAM taps) across
  126 um, and its routed wire to tap1 is far slower than the mirror image
  on the east side. This is the same late column 1 as in run
  final_gamboge_idx_1.

Timing ECO
----------

Repair found 51 slew misses and 253 setup endpoints, resized 156 cells (140
threshold-voltage swaps), added 19 slew buffers and 282 hold buffers, and
routed about 1,600 nets again. Three versions of the stage were tried on the
same routed database:

- As in run final_gamboge_idx_1: the router stopped with DRT-1231 (pin
  u_sort1.sorted_data[114]/SE has no access point) at 90% of its first pass.
- With unchanged cells held in place during legalization, and new cells
  padded by a site: the same stop at the same pin. The flop had not moved
  and no new cell abutted it; a stand-alone pin access on the legalized
  database found an access point for that pin.
- With the routing stage's layer range, layer adjustments and pin access
  before the incremental global route: no stop, but 29,644 violations after
  the first pass and 19,138 at 60% of the second, 15 minutes a pass. It was
  stopped, since it would not end within the session.

A fourth trial, outside the flow, with the layer settings and without the
explicit pin access, stopped again with DRT-1231 at the same pin. So the
pin access that the routing stage computes before global routing is what the
router needs there, and with it the rerouted nets start far from clean. The
stage is left at the third version (commit 735b0ec), which has not finished
a run on this top.

Sign-off of the layout without the ECO
--------------------------------------

The sign-off ran with ``-j 2`` beside the ECO trials. Results of the checks
that had finished (excerpt in final_gamboge_idx_2/signoff.txt):

- Pass: lock, design, size, structure, equiv, placement, crossings, lvs,
  grid, rtl, bench (20 items), coverage, power, parasitics, corners, ir,
  macros, exceptions, constrained, sdc.
- ir: VDD 2.02% and VSS 2.15% against 2.5%, with the 468 VDD and 430 VSS
  bump points (run final_gamboge_idx_1: 4.72% and 3.54%). The worst VDD
  point is an SRAM clock buffer in the band (207.9, 134.2); the worst VSS
  point is u_port2's supply pin area.
- slack fails as expected without the ECO: setup -75.8 ps on 309 endpoints
  (u_sort1.sorted_valid into u_group2.bank_address[14]), hold -56.7 ps at
  FF on 280 endpoints (read rotator flops across columns 2 and 1), both
  modes. The shift-mode hold from the rx_data inputs no longer misses; the
  worst shift hold is an internal path (-16.9 ps at SS between two slot
  control flops). Output setup and hold on tx_data pass.
- electrical fails: 315 pins over the 320 ps slew limit at SS (worst 452
  ps), 298 at FF; the ECO's repair_design had found 51 nets to mend.
  test_mode is no longer among them.
- clocks fails on one item: core_clk port skew at the top's port registers
  53.4 ps against 50 (u_link_scheduler.flit_data[203] at 463.6 ps against a
  mean of 410.2), from the same late column 1.
- routing and gatesim pass. drc, mutants, levels, goals, faults and record
  had not finished when the session ended, so they have no verdict for this
  layout. The drc windows that had finished (77 of 168, read from their
  marker files) hold markers of four rules beyond the stock ones: M4.S.2
  (128), GCUT.AUX.1 (116), M4.W.5 (110) and M2.A.1 (16), for example at
  (122.95, 112.1), (99.3, 107.8), (260.6, 135.2) and (109.4, 105.4) um, all
  in the band above the partitions, and no M4.W.3 marker. Their cause has not
  been read; the denser top M5 grid and its via stacks beside the reorder
  SRAMs are the first suspect.

Own checks on this layout
-------------------------

Run with ``make -f scripts/checks.mk`` and TOP_NETLIST, TOP_SPEF_SS,
TOP_SPEF_FF and TOP_ODB pointed at this layout and its sign-off parasitics;
the partition's are those of run final_idx_port_5.

- Scan shift: PASS, all 10 chains of the top and both of the partition.
- Four-state check: PASS (sp_in_ready, sp_out_valid, csr_ack and tx_clk0..3
  known in all 777 core cycles after reset).
- core_clk: FAIL at SS and FF. At SS the partitions' flops are at 410.8 to
  459.2 (u_port0), 475.9 to 524.3 (u_port1), 392.4 to 440.8 (u_port2) and
  386.9 to 435.3 ps (u_port3), skew 48.4 ps in each; the top's flops 386.1
  to 499.2 ps; 138.2 ps across the hierarchy against 100, insertion 524.3
  against 600. At FF 114.3 ps across the hierarchy. u_port1's pin buffer
  sits on the slow end of the west branch net, as does column 1's tap.
- rx_clk: PASS, at most 138.3 ps from the top pin at SS, 1.8 ps in a lane,
  4.5 ps across a port.
- Hand-off report: PASS at SS. Each lane now has 22.3 to 38.1 ps of receive
  setup slack and 322.2 to 347.5 ps of hold slack (run final_gamboge_idx_1:
  about 238 and 181). The shift-mode hold buffers on rx_data were sized for
  +20 ps at FF, which takes about twice that delay at SS, so the receive
  window now sits close to its setup edge. The transmit lanes leave 2.6 to 20.6
  ps ahead of their forwarded clock.
- Flat timing with the partitions' crossing exceptions (func, SS): setup
  -150.8 ps on 560 endpoints (u_slot_control.desc_g[37] into u_port3's
  index unit; the register file's replay time-out into u_port3's retry
  timer), hold -16.9 ps on 31; FAIL. Most of it follows the skew above and
  the missing ECO. Shift mode at SS: setup met, hold -16.9 ps on 31. Func
  at FF: setup +36.3 ps, hold -56.7 ps on 283. The shift run at FF had not
  finished when this record was written.

Not done: the top's --record row (no passing layout), and ``make signoff``
from a clean build.
