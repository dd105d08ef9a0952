First placement of gamboge_idx
==============================

The top was synthesized at full size with the partition as a hardened block
(the abstract and Liberty views of the placed partition) and placed on the
designed floorplan. Figures come from the excerpts in place_gamboge_idx_1/.

Synthesis gave 23,523 cells and 3,464 um2, with 4,014 scan flops, against the
plan's 18,000 cells and 7,400 flops. The crossbar (1,320 flops), the rotator
stages (1,024) and the ingress flits (520) make up most of the flops. The
plan's larger flop count had no counterpart in the function, and nothing was
added to reach it.

The outline is 560 x 130.95 um. The partitions are 79.38 um tall instead of
62 um, and with the 4.32 um strip, the 12.42 um corridor and the 33.6 um SRAMs
the aspect ratio is 4.3 rather than the planned 5. We kept the planned width
of 560 um rather than widen the die for the ratio alone.

The first run started at -660 ps WNS. Region guides that tied crossbar stages
1 and 2 to their columns made global placement diverge and detailed placement
hang, so they were taken out, and the top's logic now clusters near the
middle of the band. The run then placed at::

    cells 26297, SLVT 3 (0.0%)
    worst slack max 1.5
    worst slack min -13.4

and a rerun on the same RTL at +13.6 ps. The worst path starts at
``sp_out_ready`` (400 ps input budget) and ends at the read enables of all 16
reorder banks through the drain's stall. The SRAM clock pins are to be tapped
about 50 ps early after the clock tree, which takes 50 ps from exactly this
path, so it is the first candidate for a registered ready if the tree does
not leave room.

Hold at -13.3 ps is before any clock tree and is not a result. Not checked in
this run: clock trees, routing, the transmit window.
