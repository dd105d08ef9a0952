Fourth routed idx_port: signed off
==================================

The partition was rebuilt from synthesis to its views with the flow of
commit 4ebd51a (6 threads), in a build folder of its own, while the top of
run final_gamboge_idx_1 was being routed on the partition of run 3. It was
judged by ``signoff run signoff/idx_port.toml -D dir=FOLDER -j 4 --record``,
which wrote its figures to runs/signoff.csv. Figures come from the excerpts
in final_idx_port_4/ and are in ps unless another unit is given.

Changes from run 3
------------------

- M5 straps of the core grid at a 2.7 um pitch instead of 5.4 um.
- The ECO stage repairs slew and capacitance misses on extracted
  parasitics: here 23 misses before, 0 after, with 12 nets routed again.
  Setup +16.9 and hold +6.2 ps on the flow's own extraction after it.

Sign-off
--------

Every check passes or has nothing to judge (frozen, antenna, rebuilt,
levels, goals, faults); the verdict line is in final_idx_port_4/signoff.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup WNS, SS (func)
     - +17.95
     - +16.9
   * - hold WNS, FF (func and shift)
     - +5.2
     - +6.2
   * - shift hold from rx_data into the capture row, SS
     - +24.2
     - +25.6
   * - static IR drop, VDD and VSS (limit 0.5%)
     - 0.571%, 0.596%
     - 0.329%, 0.350%
   * - pins over the slew limit (SS, FF)
     - 62, 73
     - 0, 0 (worst 285 ps against 320)
   * - port skew at the port registers, SS (core_clk, rx_clk; limit 50)
     - 18.0, 30.6
     - 23.7, 31.9
   * - core_clk at the flops, SS (min, mean, max)
     - 142.7, 162.8, 182.6
     - 146.0, 165.6, 191.7
   * - rx_clk capture row, SS and FF
     - 132.1 to 136.9, 71.2 to 76.5
     - 131.6 to 136.3, 71.2 to 76.5
   * - transmit window margins, SS (setup, hold)
     - 35.4, 31.5
     - 33.8, 28.7
   * - transmit window margins, FF (setup, hold)
     - 46.3, 47.1
     - 44.3, 46.3
   * - power, TT, test=workload
     - 33.7 mW
     - 33.8 mW
   * - cells, buffers and ties aside (sign-off's count)
     - 22,458
     - 22,430

The worst drop is now at core_clk leaf buffers at x = 64.8 um, 2.3 and
2.45 mV. The top of run final_gamboge_idx_1 was built before this partition
and places run 3; the top has not yet been built on this one.
