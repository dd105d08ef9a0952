Wings outline, first trial
==========================

The wings outline (specification, Wings outline) was first placed and
routed globally with the first cut of its scripts, at commit 09fb708 with
the register port moved between slots 0 and 1, on release 1.0's partition
views (run release_1_0), since the partition of the repeatable netlist was
still being built. The outline, the pins and the partition row are those
of the later attempts. The trial decided the clock structure and the
placement limits of the attempts, and it is not counted among them.

.. image:: wings_trial_0/place.png

The placed layout shows the middle of the corridor packed and the wings'
open tops nearly empty.

Clock tree
----------

With the wing's taps on an arm from the branch buffer and the SRAM clocks
on a tree built from their tap, the clock stage reported at SS on
placement estimates::

    column 4: 443 flops, 0 tap delay buffers, flops at 462.7 ps against 426.6 (SS)
    wing 0: 16 SRAM clock pins, 0 delay buffers, at 560.1 ps against 396.6 (SS); no sizing
    SRAM clock pins at 501.6 to 627.9 ps against 396.6 (SS)

One buffer for each channel's eight SRAM clock pins (25 fF each) reached
them with 276 ps of slew. The wing arms now start at the centre net with
two repeaters, each SRAM's pins hang on a buffer of their own beside them,
and the column taps hang on the branch net (commit 7fb6131). On the same
placement that gave:

.. list-table::
   :header-rows: 1

   * - figure at SS, placement estimates
     - first cut
     - revised
   * - columns 0 to 3, flops
     - 427.7 to 454.6 ps
     - 408.7 to 430.5 ps
   * - wing flops
     - 455.0 to 462.7 ps
     - 419.0 to 425.0 ps
   * - SRAM clock pins
     - 501.6 to 627.9 ps
     - 369.3 to 403.0 ps (mean 386.0, target 388.0)

Global route
------------

The route stage was stopped after 30 extra iterations had not removed the
overflow. A global route of the revised clock tree with three extra
iterations ended at::

    Total          4185128       1401667           33.49%            25 / 17 / 66059

Most of the overflow lay where the top has no room at all:

.. list-table::
   :header-rows: 1

   * - region
     - overflow
   * - over the partitions and the channels between them
     - 25,892
   * - corridor, most of it between x = 200 and 300 um
     - 5,972
   * - strip under the partitions
     - 1,246

The placement explains it. 1,309 cells, stage B flops among them, stood in
the strip under the partitions and 2,661 in the channels between them,
pulled between the wings' lower banks and the middle, and their nets
crossed the partitions, where only M7 is open. Counted from the pins,
1,392 nets crossed the die's middle, where the specification expected
about 1,000, and 652 the west wing's mouth (675 expected). The extra
crossings at the middle come from the egress buffer and the rotator
packed under the centred egress pins.

Follow-up: the attempts put a soft blockage over the strip and remove the
rows between partitions. Attempt 1 keeps the egress pins at the centre,
and attempt 2 moves them over the wings' open tops.

Not run: detailed routing, and every check after global route.
