Fifth routed idx_port: signed off, the top's partition
======================================================

The partition was rebuilt from floorplan to its views in build/idx_port
with ``make abstract-idx_port`` (8 threads, flow of commit b52f8c5), and this
is the layout that the top of run final_gamboge_idx_2 places and merges. It
was judged by ``signoff run signoff/idx_port.toml -j 4 --record``, which
wrote its figures to runs/signoff.csv, and judged again in full with the
bench of commit b5aad16 (same verdict and figures; mutants 27 of 30 and 18
of 20). Excerpts are in final_idx_port_5/;
times in ps unless another unit is given.

Change from run 4
-----------------

The top's sign-off found 146 markers of the deck rule M4.W.3 (an M4 shape's
vertical width must not be an even multiple of 24 nm) in one window over a
replay SRAM inside a partition copy (run final_gamboge_idx_1). They were the
M4 landings of the via arrays that join the SRAM grid's 0.216 um M5 straps to
the SRAMs' 96 nm M4 rails: pdngen fills the rail, so each landing was 96 nm
tall. The partition's own drc samples 36 of its 90 windows and had drawn none
over an SRAM. The grid script now gives these vias one row of cuts with M4
and M5 shapes 72 nm tall, inside the rail.

Sign-off
--------

Every check passes or has nothing to judge (frozen, antenna, rebuilt,
levels, goals, faults); the verdict line is in final_idx_port_5/signoff.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - setup WNS, SS (func)
     - +16.9
     - +8.8
   * - hold WNS, FF (func and shift)
     - +6.2
     - +4.5
   * - shift hold from rx_data into the capture row, SS
     - +25.6
     - +27.2
   * - static IR drop, VDD and VSS (limit 0.5%)
     - 0.329%, 0.350%
     - 0.298%, 0.331%
   * - pins over the slew limit (SS, FF)
     - 0, 0
     - 0, 0 (worst 264 ps against 320)
   * - port skew at the port registers, SS (core_clk, rx_clk; limit 50)
     - 23.7, 31.9
     - 21.6, 33.7
   * - core_clk at the flops, SS (min, mean, max)
     - 146.0, 165.6, 191.7
     - 145.7, 170.4, 194.1
   * - rx_clk capture row, SS and FF
     - 131.6 to 136.3, 71.2 to 76.5
     - 132.3 to 136.8, 71.8 to 76.8
   * - transmit window margins, SS (setup, hold)
     - 33.8, 28.7
     - 38.2, 27.6
   * - transmit window margins, FF (setup, hold)
     - 44.3, 46.3
     - 46.1, 46.2
   * - power, TT, test=workload
     - 33.8 mW
     - 33.8 mW
   * - cells, buffers and ties aside (sign-off's count)
     - 22,430
     - 22,447

The ECO stage found setup at -10.6 ps on the extracted routing and mended it
by one threshold-voltage swap (+8.8 ps after). The SRAM grid keeps half of
its V4 cuts; the drop at the SRAMs stays below that at the core_clk leaf
buffers, where the worst VDD point lies (2.08 mV).

Three of this run's 36 drc windows hold 94 of the mended landings (counted
in the windows' GDS), and a further ``--only drc --seed 7`` run drew one
window with 16 more. Both pass, with no M4.W.3 marker.
