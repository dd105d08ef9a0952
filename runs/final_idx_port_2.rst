Second routed idx_port
======================

The partition was routed again from its placement of run 1 with the clock
stage fixes that the first sign-off run asked for, and its LEF and its slow,
typical and fast Liberty were written again, one corner per OpenROAD run.
Synthesis, floorplan and placement were not rerun. Figures come from the excerpts in
final_idx_port_2/ and are in ps unless another unit is given.

Changes from run 1
------------------

- The matched tx_clk delay nets end in ``_net`` (``tx_clock_delay0_net``),
  so the cell and net names in final.v no longer clash. Yosys now reads the
  layout netlist, and rtl, equiv, structure, crossings, power, ir, gatesim
  and parasitics ran for the first time.
- The hand-placed clock cells are joined to VDD and VSS before they are
  marked dont_touch, since ``global_connect`` passes over dont_touch cells.
  The committed fix still marked the matched delay cells before that call,
  which would have left 4 of the 44 pins open. They are now marked with the
  other clock cells, and the clock stage stops if any supply pin is on no net.
  The log shows ``supply pins: every cell on VDD and VSS``, and the final
  database has none open.
- The rx_clk capture spine is built 20 to 40 ps ahead of the rest of rx_clk
  at SS on the placement estimate, with four delay buffers instead of five.

Clocks and timing
-----------------

The core_clk tree and the transmit window came out as in run 1. The capture
row now arrives about 16 to 21 ps ahead of the mean rx_clk arrival at SS,
against 1 to 6 ps before. Note that the clock stage saw the row 30 ps ahead
of the rest of rx_clk on placement estimates, and after extraction it is
about 18 to 23 ps ahead.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - core_clk at the flops, SS (min, mean, max)
     - 140.9, 162.6, 182.0
     - 142.0, 163.6, 183.2
   * - rx_clk at the flops, SS (min, mean, max)
     - 163.0, 173.1, 182.7
     - 150.2, 171.7, 183.0
   * - rx_clk capture row, SS
     - 167.2 to 172.1
     - 150.2 to 155.5
   * - rx_clk capture row, FF (rx_clk mean)
     - 91.4 to 96.9 (100.4)
     - 81.8 to 87.3 (99.5)
   * - transmit window margins, SS (setup, hold)
     - 29.1, 29.6
     - 31.2, 24.9
   * - transmit window margins, FF (setup, hold)
     - 42.2, 49.8
     - 42.9, 47.6
   * - WNS and hold WNS after extraction
     - +16.2, +8.1
     - +13.6, +8.8
   * - cells (fill aside) and area in um2
     - 23,391 and 4,438
     - 23,429 and 4,440
   * - overflow and DRC after detailed route
     - 0 and 0
     - 0 and 0

Signoff
-------

The whole run failed on rtl, structure, ir, slack and record, and 23
checks passed, among them placement, DRC, LVS, grid, routing, parasitics,
equiv, crossings, power, clocks, constraints, bench, coverage, mutants and
gatesim. Setup slack is +13.6 and the power at the workload 33.8 mW.

.. list-table::
   :header-rows: 1

   * - check
     - run 1
     - run 2
   * - rtl
     - could not read final.v
     - fail: 341 of 345 outputs, 3,496 of 4,447 registers and 168 of 432 SRAM inputs differ
   * - equiv, crossings, power, gatesim
     - could not read final.v
     - pass
   * - structure
     - could not read final.v
     - fail: 3 constant outputs, then pass when rerun alone
   * - grid
     - 44 supply pins on no net
     - pass
   * - parasitics
     - 2 nets without parasitics
     - pass
   * - ir
     - could not read final.v
     - fail: 0.65% on VDD, 0.61% on VSS (limit 0.5%)
   * - hold in shift mode, SS, TT, FF
     - -5.4, -8.7, -8.7
     - pass, pass, -0.5 (5 endpoints, 2.0 in all)
   * - bench and coverage
     - fail on the bench
     - pass
   * - record
     - no row in runs/signoff.csv
     - no row in runs/signoff.csv
   * - mutants
     - open, 25 of 30
     - pass, 2 of 2

The failures have these causes:

- Shift hold misses by 0.5 ps at FF from ``rx_data[16]`` into
  ``u_deskew.g_lane[1].u_lane.capture[0]``. The rx_data paths now have
  +9.7 at SS and +2.5 at TT. How far the capture row is ahead is judged on
  placement estimates at SS only, and after extraction it is 12 to 18 ps at
  FF, which is just short. Aiming for 40 to 60 ps at SS (one delay buffer
  fewer, about 10 ps at FF) should close it. The rx_clk port skew
  (50 ps at most) and the capture to deskew hold must then be checked again.
- Structure finds ``rx_write_position[0]``, ``[1]`` and ``[22]`` tied low.
  These are the two low bits of lane 0's write position and the low bit of
  lane 2's, which the index unit always makes even (``{port_g, 2'b00}`` plus
  an even multiple), and synthesis ties them. The RTL is frozen, so
  signoff/idx_port.toml now lists them under ``[[allow]]`` as
  ``constant_output`` with that reason. The entry came after this check had
  run, and structure alone was then run again and passed (7 of 7).
- IR drop is worst at ``macro_clock_buffer1`` (4.57 mV on VDD), at the end
  of a short row against the left edge of the middle replay SRAM. All 24
  nodes over the limit lie between x = 58 and 95 um and y = 27 and 39 um,
  on the replay SRAMs' own pins and the cells beside them. The grid over
  and between the SRAMs needs more straps or vias, which means a new
  floorplan stage.
- rtl fails almost everywhere, while equiv (final netlist against
  synthesis) and gatesim on both netlists pass. Nine RTL registers have no
  partner in the netlist (``u_index.first_w[3][0]``, ``first_w[2][1]``,
  ``running_w[3][0]``, ``running_w[2][1]``, ``stage_position[2][1]``,
  ``stage_position[3][0]``, ``early_multiple[0]`` and
  ``rx_write_position[23]``, ``[33]``), because synthesis merged equal bits
  of the index unit and tied constant ones. That is the likely cause, but it
  was not proved in this run. The layout is not older than the RTL.
- runs/signoff.csv had no row for idx_port when the check ran. A run with
  ``--record`` on this layout was under way when this record was written,
  and its row was not checked here.

Project checks
--------------

``scripts/scan_shift`` on the partition's layout netlist shifted both chains
(2,323 flops on core_clk with the traced inversion and 2,194 on rx_clk). Its
top half and all twelve clock reports of ``scripts/clocks`` stopped on the
missing top netlist and database, because the top has no routed layout yet.
