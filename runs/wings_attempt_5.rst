Wings outline, attempt 5
========================

Attempt 4 with one change: the M6 track band reaches the partition's north
edge (43.2 to 76.68 um in partition coordinates), which removes the closed
strip of 1.08 um between the band and the corridor where all of attempt 4's
overflow lay. To judge the change at global route without building the
partition again, the top was built from attempt 4's partition views with
the abstract's M6 obstruction above the band (75.6 to 76.68 um) taken out,
which is what a partition with the longer band gives. Its timing views are
attempt 4's, whose partition routes almost nothing on M6 there (0.2 um).
Everything else is attempt 4's flow, so placement and the clock stage gave
the same figures (37,134 cells, setup -2.1 ps after the clock stage). The
top ran with ``make -f flow/common/stages.mk LEVEL=gamboge_idx
OUTLINE=wings THREADS=8 route``, and the global route was run once more on
the clock-tree database with 4 threads to keep its guides.

.. image:: wings_attempt_5/place.png

Global route
------------

Global route ended without overflow::

    M4              722124        300402           41.60%             0 /  0 /  0
    M6              826326        262527           31.77%             0 /  0 /  0
    M7              905199         43900            4.85%             0 /  0 /  0
    Total          4640665       1268579           27.34%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 826616 um

No net of the corridor went under the partitions any more, and the band
took the nets that had gone round (``scripts/cut_crossings.py`` on the
guides):

.. list-table:: Nets crossing each cut
   :header-rows: 1

   * - cut
     - corridor
     - band
     - strip under the partitions
     - total
   * - channel 0 to 1 (x = 160.6 um)
     - 1,034
     - 34
     - 5
     - 1,071
   * - partition 1 (214.6 um)
     - 1,146
     - 20
     - 9
     - 1,170
   * - middle (268.6 um)
     - 1,094
     - 118
     - 1
     - 1,210
   * - partition 2 (322.6 um)
     - 1,215
     - 32
     - 1
     - 1,246

The nets left in the strip are the port buffers' own. Corridor nets routed
below the band: 0 (163 in attempt 4, 133 in attempt 3).

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 3
     - attempt 4
     - attempt 5
   * - overflow
     - 0, after 30 extra iterations
     - 86
     - 0
   * - corridor nets under the partitions
     - 133
     - 163
     - 0
   * - global route wire
     - 906,073 um
     - 930,657 um
     - 826,616 um
   * - setup on the global routes
     - -1,265.2 ps
     - -994.1 ps
     - -189.6 ps, TNS -18.9 ns

The worst paths on the global routes run from the drain's row address
(``u_drain_control.row_low``) to the read addresses of the banks at the far
ends of the row (banks 2, 3, 6 and 14 at -157 to -190 ps), the path that
the specification lists as the longest single-cycle path of the outline
(about 340 um to the farthest bank). The next class is a scan output of
partition 1 at -37.8 ps.

Repair after global route
-------------------------

The setup repair took the worst slack from -213.7 ps to -97.0 ps and left
one violating endpoint::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -213.727 |    -1549.0 |   -30322.0 |    611 | u_reorder_buffer.u_bank3.u_bank/raddr_in[5]
    final |      47 |     254 |       30 |      0 |     2 |    -0.0% |  -97.031 |        0.0 |      -97.0 |      1 | scan_out[3]

The incremental global route that follows then stopped the stage::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (408, 142) usage=65534 limit=3400

This is the fault that stopped attempt 3 and run clean_build_2, here
without gate cloning in the repair.

Verdict
-------

Attempt 5 removes what limited attempts 1 to 4: no overflow, no corridor
net under the partitions, and the drain's read address is the worst class
on the global routes. It does not close yet, because the route stage
stopped on GRT-0229 after its setup repair, so detailed routing was not
started. The wings outline stays a variant and the band outline the
default.

Not run: the partition with the longer band (the views were attempt 4's
with the obstruction edited), the hold repair after global route, detailed
routing, the ECO, sign-off and the own checks on this outline.
