First routed idx_port
=====================

The partition was taken from placement through scan stitching, clock trees,
timing repair at both corners, global and detailed routing and fill to GDS.
Figures come from the excerpts in final_idx_port_1/. Slacks after the final
stage are on the flow's own extraction, in ps.

Scan and clocks
---------------

Two chains were stitched by location: core_clk with 2,323 flops and rx_clk
with 2,194. The launch and capture rows are taken in x order inside their
chain, so each launch flop drives only its neighbour's scan input besides its
port buffer.

The core_clk tree holds every flop, the launch row included. The rx_clk
capture row has its own spine of ten lane buffers, and five delay buffers put
it within 20 ps of the rest of rx_clk, so the capture to deskew paths need no
hold buffers. The forwarded clock's gate was moved onto the leaf net of the
nearest launch flop. The matched delay after it was chosen from 25 candidates
by the worst window margin at SS and FF, and came out as HB3xp67 followed by
BUFx2. The replay SRAMs are each clocked by a buffer of their own, about
50 ps ahead of the flops.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - core_clk at the flops
     - 141 to 182
     - 81 to 107
     - 170 +/- 30 at SS
   * - core_clk skew
     - 41
     - 26
     - 80
   * - rx_clk capture row
     - 167 to 172
     - 91 to 97
     - at most 250
   * - capture skew, port and lane
     - 4.8, 2.2
     - 5.4, 2.3
     - 40, 15
   * - transmit window, setup and hold margin
     - 29.1, 29.6
     - 42.2, 49.8
     - above 0

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
   * - clock tree, repaired
     - +1.6
     - 0
     - +7.0
     - not routed
     - not routed
     - 23,369
     - 4,436
   * - global route, before repair
     - -15.2
     - -108.5
     - +7.5
     - 0
     - not routed
     - 23,369
     - 4,436
   * - global route, repaired
     - -3.5
     - -5.4
     - +7.7
     - 0
     - not routed
     - 23,391
     - 4,438
   * - final, extracted
     - +16.2
     - 0
     - +8.1
     - 0
     - 0
     - 23,391
     - 4,438

The worst setup path after extraction ends at ``u_check.pattern_held`` and
starts at the FIFO's read select, which fans out to 45 storage multiplexers
before the pattern compare. The worst hold paths are scan shifts between
neighbours and the replay SRAM write data, all repaired to within the 10 ps
margin.

The first routing attempt stopped in detailed route (DRT-0255) on three pins
of the middle replay SRAM. The SRAM's M4 pins lie on the M4 tracks only when
the macro's origin is on the 0.048 um track grid, and the SRAMs stood at
13.08 um, half a pitch off. They now start at 12.96 um, which is on the
tracks and on a row edge, and detailed route ended with no violation.

With both corners loaded in one OpenSTA run, OpenSTA gives a forwarded clock the other
corner's latency, so the flow's own report of the transmit lanes is wrong by
about 120 ps. The lanes are judged from each corner's arrivals in the clock
report instead, and by signoff.

Signoff
-------

A whole signoff run on this layout failed. Layout, DRC, LVS, routing,
clocks, constraints and electrical checks passed, with a setup slack of
+13.5 ps. The failures have these causes:

- The matched delay's nets had the names of their cells, which the netlist
  readers refuse, so every check that reads the final netlist (rtl, equiv,
  structure, crossings, gatesim, power, ir, parasitics) could not run. The
  nets now end in ``_net``.
- The cells that the clock stage adds by hand had no supply connection
  (grid, 44 pins), because ``global_connect`` passes over dont_touch cells.
  They are now connected before they are marked.
- Hold in shift mode missed by 8.7 ps from ``rx_data`` into the capture
  flops, since that mode gives the lanes no hold budget at the mean clock
  arrival and no buffer may stand in front of a capture flop. The spine is
  now built 20 to 40 ps ahead of the rest of rx_clk instead of within 20.
- Bench runs (link_errors, skew, resets, reset_steps, link_drop) fail on
  the RTL itself, and so do coverage and mutants.

These fixes are in the flow but were not yet run through to a new layout.
The scan chains of this netlist were shifted by ``scripts/scan_shift`` on a
copy with the delay nets renamed: both chains shifted 2,323 and 2,194 flops
with the traced inversion.
