Wings outline, attempt 3
========================

The last of the wings outline's three attempts (specification, Wings
outline, Attempts): attempt 1's plan with a 29.16 um corridor from 10 um
wing channels, on a die of 537.192 x 111.24 um (4.83:1, 59,757 um2). It ran
as ``make signoff SIGNOFF_FLAGS=--record THREADS=12 SIGNOFF_CORES=12
PARTITION_SIGNOFF_CORES=3`` on a clean clone of commit 8c9b186, which made
the wings outline the default for that run only. The route stage stopped
it. The global route was run a second time on the same clock-tree
database (8 threads, the stage's commands up to the global route and
``write_guides``) to see where the nets went.

.. image:: wings_attempt_3/place.png

Partition
---------

The partition was built again from the clean clone. Its netlist had the
same MD5 sum as run idx_port_repeat_1's, and its sign-off gave SIGNOFF PASS
(27 checks) with the same figures to the last digit: setup +9.063 ps, hold
+6.921 ps, 3,556.6 um2 of cells, 120,570 um of wire, 32.526 mW.

Top to the clock tree
---------------------

Placement put 36,735 cells at 69% of the free core area and setup at +55.1
ps on ideal clocks. The clock tree met its targets on placement estimates::

    column 1: 1991 flops, 2 tap delay buffers, flops at 421.2 ps against 417.8 (SS)
    column 4: 482 flops, 0 tap delay buffers, flops at 422.8 ps against 417.8 (SS)
    wing 0: 16 SRAM clock pins, 0 delay buffers, at 384.2 ps against 387.8 (SS); no sizing
    SRAM clock pins at 367.9 to 399.9 ps against 387.8 (SS)
    core_clk   slow     5475    403.4    416.8    430.1     26.7

After the clock stage's repair setup was +5.6 ps and hold +6.7 ps.

Global route
------------

Global route ended without overflow, but only in the last of its 30 extra
iterations::

    M2              686611        264713           38.55%             0 /  0 /  0
    M4              743484        318327           42.82%             0 /  0 /  0
    M6              705733        247331           35.05%             0 /  0 /  0
    Total          4329262       1380157           31.88%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 906073 um

Timing on the global routes was far off the clock stage's::

    tns max -285655.2
    wns max -1265.2

The worst path runs from the drain's read address to bank 7. One of its
nets has all five pins at y = 84 to 86 um, between x = 215 and 293 um,
and its route guides reach down to y = 2.9 um. It went down the channel
between partitions 0 and 1, along the strip under partition 1 and back up
the channel between partitions 1 and 2, about 250 um of M2 and M3. Its
BUFx2 driver then saw 79.7 fF and 413 ps of slew, and the inverter behind
it took 1,108 ps. Counted from the guides, 133 nets whose pins all lie in
the corridor were routed through the channels between partitions and the
strip under them, among them the clock trunk's two wing arms:

.. list-table::
   :header-rows: 1

   * - corridor nets' route guides below y = 70 um
     - guides
   * - channel between partitions 0 and 1 (x = 156.6 to 164.6 um)
     - 146
   * - channel between partitions 1 and 2 (x = 264.6 to 272.6 um)
     - 557
   * - channel between partitions 2 and 3 (x = 372.6 to 380.6 um)
     - 252
   * - strip under the partitions
     - 165

The strip and the channels added horizontal capacity for the router, which
used them to clear the corridor's middle. With 12% more height than in
attempt 1 the corridor is still short there, by about the 133 nets that
went round.

The repair after global route then ran for 70 minutes. In its second round
the incremental global route stopped the stage::

    [WARNING RSZ-2021] cannot find a viable buffering solution on pin _42477_/Y after 1 rounds of buffering (no solution meets design rules)
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (209, 163) usage=65534 limit=3400

The same fault stopped runs clean_build_2 and final_gamboge_idx_2 when the
repair still cloned gates. The rounds here run without gate cloning.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 1
     - attempt 3
   * - die
     - 545.94 x 108 um, 58,962 um2, 5.05:1
     - 537.192 x 111.24 um, 59,757 um2, 4.83:1
   * - corridor
     - 25.92 um
     - 29.16 um
   * - global route overflow
     - 1,152
     - 0, after 30 extra iterations
   * - corridor nets detoured under the partitions
     - not counted
     - 133
   * - global route wire
     - 1,044,913 um
     - 906,073 um
   * - setup after the clock stage
     - +4.7 ps
     - +5.6 ps
   * - setup on the global routes
     - not reported (stage stopped)
     - -1,265.2 ps, TNS -285.7 ns

Verdict
-------

Attempt 3 fails at global route. There is no overflow, but the detours give
timing that is nowhere near met, and the repair after global route did not
finish. By the plan's rule, detailed routing was not started. With three
attempts spent, the wings outline stays unmet and release 1.0 on the band
outline stays the release.

Not run: detailed routing, the ECO, the top's sign-off and the own checks
on this outline. The SRAM clock lead and the ECO's slew count were
therefore not measured on a routed wings layout.
