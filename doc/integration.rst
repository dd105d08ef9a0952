Integration notes
=================

Gamboge-IDX is delivered as one hard block, ``gamboge_idx``, which contains four
placed copies of the hardened port partition ``idx_port``. This note lists what
the chip integrator must provide around it. Ports and registers are defined in
the interface note.

Placement and pins
------------------

- The PHY pins are on the south edge, each port's 320 data pins and its two
  clock pins directly under its partition (port 0 at the west end). Each PHY
  must abut the block so that its lanes reach the pins without repeaters, since
  the receive window leaves no budget for wire outside the block.
- The scratchpad and register pins are on the north edge. Ingress slot p and
  egress lanes k with k mod 4 = p lie above column p.
- The block routes on M1 to M7. M8 and M9 carry only its supply straps, which the
  chip grid must meet at the bump pitch assumed for the IR budget. The top's IR
  figures assume each rail's bumps on a 43.2 um grid, VSS offset by half a pitch
  in both directions, each 16 um pad over the rail's M9 straps (2.0 um wide at a
  5.4 um pitch).

Clocks and resets
-----------------

- core_clk must arrive at the north-edge pin with the chip's core clock
  latency. The block's own insertion delay is about 450 ps at SS.
- rx_clk{p} must come straight from the PHY, and tx_clk{p} goes straight to it.
- Each reset is asynchronous and active low. Hold each one at least its minimum
  length (16 core_clk cycles for core_rst_n, 16 rx_clk cycles for rx_rst_n{p},
  4 reg_clk cycles for reg_rst_n). The PHY must hold rx_rst_n{p} while
  rx_clk{p} is not stable.
- In scan shift, hold ``test_mode`` and ``scan_en`` high and run every clock at
  10 ns or slower.

Software sequence
-----------------

1. Release the resets. The links train by themselves. ``PORT_STATUS{p}`` bit 0
   shows each link up.
2. Set ``TX_GAP`` (0 for a transpose, 16 for a Galois scatter) and
   ``REPLAY_TIMEOUT`` if the default of 256 cycles does not suit the package.
3. For each tile that will arrive, write ``DESC_G``, ``DESC_Q`` and
   ``DESC_TILE`` and then ``DESC_PUSH``. Keep the queue ahead of the traffic.
   A tile that finds the queue empty is refused and replayed, which costs
   bandwidth but loses nothing.
4. Stream ingress tiles of 128 beats and drain egress tiles of 128 beats.
   ``TILE_STATUS`` counts drained tiles, and those with lost flits after a link
   drop.

Timing views
------------

The hand-off holds, for each level, the GDS, LEF, the netlist, SPEF, Liberty
at SS and FF and the SDC of each mode. The partition's Liberty views are written
one corner per OpenROAD run from an SDC without a driving cell on the clock ports.
