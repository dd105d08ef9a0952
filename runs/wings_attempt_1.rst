Wings outline, attempt 1
========================

The first of the wings outline's three attempts (specification, Wings
outline): the outline, banks, pins and clock of the plan, with the egress
pins and buffer at the centre, the revised clock trunk of the first trial,
a soft blockage over the strip and no rows between the partitions. Built
with ``make -f flow/common/stages.mk LEVEL=gamboge_idx OUTLINE=wings
THREADS=7 route`` at commit 6d916ff on the partition of run
idx_port_repeat_1, to global route.

.. image:: wings_attempt_1/place.png

The picture shows no cell under or between the partitions any more, the
group and stage B logic in the wing channels and the corridor's middle
packed under the egress pins.

Clock tree at SS on placement estimates::

    core_clk trunk: 3 delay buffers, partition pins at 271.6 ps (SS)
    column 0: 677 flops, 3 tap delay buffers, flops at 414.4 ps against 416.6 (SS)
    column 4: 565 flops, 0 tap delay buffers, flops at 417.9 ps against 416.6 (SS)
    wing 0: 16 SRAM clock pins, 0 delay buffers, at 386.0 ps against 386.6 (SS); no sizing
    SRAM clock pins at 370.1 to 403.7 ps against 386.6 (SS)

Every column and wing came within 7 ps of its target, and the SRAM clock
pins 30 ps ahead. After the clock stage's repair setup was +4.7 ps and hold
+5.4 ps.

Global route ended with congestion after 30 extra iterations, and the stage
stopped (GRT-0116)::

    M2              668860        285365           42.66%             2 /  0 / 328
    M4              721493        336013           46.57%             4 /  0 / 369
    M6              688326        237405           34.49%             3 /  0 / 325
    Total          4195527       1536547           36.62%             9 /  2 / 1152

.. list-table::
   :header-rows: 1

   * - figure
     - first trial
     - attempt 1
   * - overflow
     - 66,059
     - 1,152
   * - overflow over and under the partitions
     - 27,138
     - 332
   * - overflow in the corridor
     - 5,972
     - 782, 943 of the 1,114 located between x = 250 and 350 um

The overflow left is horizontal (M2, M4, M6) and lies under the egress
pins, where the egress buffer and the rotator stand with the crossbar and
stage B buses passing through, as the review (row W1) expected. No timing
after global route was reported, since the stage stopped.

Not run: repair after global route, detailed routing and every later check.
