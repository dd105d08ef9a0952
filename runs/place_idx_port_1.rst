First placement of idx_port
===========================

The partition was synthesized at full size with every flop mapped to the scan
flop SDFHx1 and placed on the designed floorplan at 1.0 GHz. Figures come
from the excerpts in place_idx_port_1/.

Synthesis gave 22,525 cells and 3,529 um2, of which 4,516 are scan flops
(1,650 um2). The first synthesis, with all three threshold voltages offered to
ABC, gave 26,825 cells. With LVT and RVT only it came to 22,525 and no SLVT is
used. This is 13% over the plan's 20,000 cells and 29% over its 3,500 flops.
The storage that the specification asks for accounts for most of it: the
crossing FIFO holds 1,280 flops, the transmit input queue 1,032 and the deskew
history about 790. The FIFO depth stays at 8, because Gray pointers need a
power of two and 8 is the only one between 6 and 12.

At 56% starting utilization over a 97.84 um core the cells and the three
replay SRAMs (702 um2) need 286 rows, so the partition is 100 x 79.38 um
instead of the planned 62 um. Every capture and launch flop ended within
3.3 um of its pin (2.3 um on average).

Placement closed setup with margin::

    tns max 0.0
    wns max 0.0
    worst slack max 45.0
    u_index.stage_borrow[0]/D (SDFHx1_ASAP7_75t_R)  929.12  884.16   44.96 (MET)

A later placement of the same RTL reached +54.9 ps. Its worst path starts at
``rx_tile_ok`` (300 ps input budget), goes through the tile-start decision and
ends at the load enable of ``u_index.running_w``, which fans out to 120 flops.
Registering that input would buy back most of the budget if the clock tree
costs more than expected.

Not checked in this run: clock trees, routing, hold after the tree, the
transmit window (judged only once tx_clk has its tree and matched delay).
