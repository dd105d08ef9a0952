First clock tree of gamboge_idx
===============================

The top was placed again on the routed partition's views, stitched and given
its core_clk trunk, leaf trees and timing repair at both corners. Global
routing had not ended when this record was written. Figures come from the
excerpts in cts_gamboge_idx_1/, in ps at SS unless a corner is named. Area is
the design area with the partitions and SRAMs.

Floorplan changes
-----------------

The first attempt to route stopped in pin access (DRT-0073, no access point
for ``u_port0/cfg_timeout[0]``). The partitions stood at x = 67.986 um, so
their M5 pins were off the top's M5 tracks. Their origins are now on the
0.432 um grid that the sites and the M5 tracks share (67.824 um for the
first), and the router warns of no pin off the grid. The reorder SRAMs were
set down onto the 2.16 um grid for the same reason on M4, which narrows the
corridor from 12.42 to about 11.2 um.

Clock tree
----------

The trunk runs from a root buffer under the core_clk pin to a centre buffer
in the corridor and on to two branch buffers midway between partitions 0 and
1 and between 2 and 3. Each branch feeds, over each of its partitions, a
buffer to the partition's core_clk pin and a buffer to the tap of that
column's leaf tree. Five delay buffers after the root bring the partition
pins to 280.7 ps, and two or three after each tap bring the column's flops to
the partitions' expected 450 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - partition core_clk pins
     - 279.1 to 281.0
     - 183.5 to 185.0
     - within 5 of each other
   * - top core_clk flops
     - 425 to 469
     - 270 to 304
     - 450 +/- 40
   * - top core_clk skew
     - 44
     - 34
     - 100 across the hierarchy
   * - reg_clk flops
     - 83 to 85
     - 46 to 48
     -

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
   * - placement
     - +5.1
     - 0
     - -13.3
     - not routed
     - not routed
     - 26,138
     - 40,370
   * - clock tree, repaired
     - -2.2
     - -2.2
     - +7.7
     - not routed
     - not routed
     - 28,828
     - 40,689

Hold repair found 1,430 endpoints, the worst at the write address of
``u_reorder_buffer.u_bank15`` (-47 ps), and inserted 1,945 buffers. The SRAM
clocks were meant to arrive 50 ps ahead of the flops, but their write clocks
arrive at 436 to 515 ps against the flops' 450. Each SRAM's own clock buffer
drives 50 fF of clock pins, and the tree net it was hung on was chosen for
its driver's arrival with a buffer delay of 25 ps assumed, up to 60 um away.
The hanging must be judged on the arrival at the SRAM pins themselves. The worst setup path after repair runs from
``sp_out_ready`` through the drain's stall into
``u_slot_control.slot_state[2]`` (+1.4 ps at placement estimates).

Global routing was still in its extra iterations against overflow after 14
minutes (iteration 18 of 30, slowing to two minutes each), and was stopped. The congestion map was not
read. The partition pins at FF, the transmit window at the top pins, flat
timing across the hierarchy, routing, DRC and signoff were not reached.
