Third routed idx_port
=====================

The partition was rebuilt from synthesis to its views with the flow of
commit 9d982c5, and `signoff run signoff/idx_port.toml -j 4` judged it. This
is the partition that the top of run final_gamboge_idx_1 places. Figures come
from the excerpts in final_idx_port_3/ and are in ps unless another unit is
given; sign-off's figures are extracted, the flow's clock tables are from the
flow's own extraction.

Changes from run 2
------------------

- Synthesis maps every flop with its value uninverted (see run
  rtl_idx_port_1), so the partition's synthesis has 24,169 cells against
  22,662. The floorplan and the clock stage find a launch flop through the
  inverter after its QN.
- The replay SRAMs' grid has M5 straps of 0.216 um at a 1.35 um pitch
  instead of 0.12 um at 2.7 um.
- The rx_clk capture spine has three delay buffers instead of four: the
  capture row is 43 ps ahead of the rest of rx_clk on placement estimates
  (was 30).
- A timing ECO stage between routing and fill. Here it found hold at +4.5 ps
  against its margin of 5, added one buffer, routed 16 nets again (0
  violations) and ended at setup +17.5 ps, hold +7.3 ps.

Sign-off
--------

23 checks pass, among them bench, coverage, mutants, gatesim, equiv,
crossings, structure, placement, grid, routing, drc, lvs, clocks, power,
corners, parasitics, sdc, constrained and exceptions.

- rtl: the netlist now matches the RTL (14,395 compare points, 17 of them
  on random cycles only). The check fails only because signoff/pending
  still had a row for it, which is now removed.
- slack: every item passes: setup +17.95 ps at SS (func), hold +5.2 ps at
  FF (rx_desc_g[11] into u_index.early_g[11], both modes). Shift hold from
  rx_data into the capture row is +24.2 at SS, +13.2 at TT and above +5.2
  at FF (was -0.5). It too fails only on its stale pending row.
- electrical: 62 pins over the 320 ps slew limit at SS, 73 at FF, all on
  one net that a BUFx24 drives to 89 loads over 34 um (worst 339 ps at SS,
  369 at FF). The flow's repair ran on global-route estimates. The ECO stage
  now repairs such misses on extracted parasitics (commit 5dc0b29); this
  layout was built before that.
- ir: VDD 0.571% and VSS 0.596% against 0.5% (were 0.65% and 0.61%). The
  SRAMs themselves now read 1.8 mV; the worst point is the SRAM clock
  buffer in the channel between the first two SRAMs, 4.0 mV, at the end of
  a 4 um M1/M2 rail stub from the nearest M5 strap (rails 0.018 um wide).
- record: this run's figures were not written to runs/signoff.csv.

Clocks and transmit window
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - core_clk at the flops, SS (min, mean, max)
     - 142.0, 163.6, 183.2
     - 142.7, 162.8, 182.6
   * - rx_clk capture row, SS
     - 150.2 to 155.5
     - 132.1 to 136.9 (4.8 across the port, 2.0 in a lane)
   * - rx_clk capture row, FF
     - 81.8 to 87.3
     - 71.2 to 76.5
   * - transmit window margins, SS (setup, hold)
     - 31.2, 24.9
     - 35.4, 31.5
   * - transmit window margins, FF (setup, hold)
     - 42.9, 47.6
     - 46.3, 47.1
   * - port skew at the port registers, SS (core_clk, rx_clk; limit 50)
     - not kept
     - 18.0, 30.6
   * - power, TT, test=workload
     - 33.8 mW
     - 33.7 mW

Cells after sign-off's count, buffers and ties aside: 22,458.
