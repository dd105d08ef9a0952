Wings outline, attempt 4
========================

The first attempt with the M6 track band over the partitions (specification,
Wings outline, M6 track band over the partitions), on attempt 3's outline of
537.192 x 111.24 um. The partition was rebuilt with the band
(``make final-idx_port abstract-idx_port THREADS=8``) and signed off, and the
top was built to global route with ``make -f flow/common/stages.mk
LEVEL=gamboge_idx OUTLINE=wings THREADS=8 route``, on the flow of commit
36ebb4b (band, top M6 straps on the partition's pitch, repair held to 32
loads, ECO by sizing). Spare cells came later and are not in this run. The
route stage stopped at global route. The global route was then run once more
on the clock-tree database with congestion allowed, to keep its guides.

.. image:: wings_attempt_4/place.png

Partition with the band
-----------------------

The partition kept its outline, pins and synthesized netlist (the same MD5
sum as run idx_port_repeat_1). Sign-off gave SIGNOFF PASS with 28 checks.

.. list-table::
   :header-rows: 1

   * - figure
     - idx_port_repeat_1 and rebuild_band_1 (the same figures)
     - wings_attempt_4
   * - setup at SS, sign-off
     - +9.1 ps
     - +2.5 ps
   * - hold, sign-off
     - +6.9 ps
     - +5.6 ps
   * - wire
     - 120,570 um
     - 120,620 um
   * - M6 on the global routes, resource and use
     - 124,570, 2.37%
     - 71,784, 3.91%
   * - M2 to M5 on the global routes
     - 46.3%, 36.3%, 15.8%, 5.8%
     - 46.8%, 36.5%, 15.4%, 5.4%
   * - overflow
     - 0
     - 0
   * - detailed route violations, first pass to last
     - 9,887 to 0
     - 9,707 to 0
   * - setup after the repair at global route
     - +0.3 ps
     - -3.0 ps, +2.5 ps after the ECO (sizing only, -11.2 ps before it)
   * - IR drop, VDD and VSS
     - 0.33%, 0.29%
     - 0.32%, 0.29%
   * - power
     - 32.5 mW
     - 32.5 mW

The band leaves the partition's congestion and IR drop as they were. It
costs setup, and the review of the band (row B1) then showed that the top's
wires over the band cost the partition another 3.3 ps, which its ECO and
views now take into account.

Top
---

Placement put 37,134 cells with setup met on ideal clocks, and the clock
stage met its targets on estimates::

    wing 0: 16 SRAM clock pins, 0 delay buffers, at 384.0 ps against 388.1 (SS); no sizing
    SRAM clock pins at 368.2 to 400.0 ps against 388.1 (SS)
    core_clk   slow     5475    389.6    409.9    433.8     44.2

After the clock stage setup was -2.1 ps. Global route then ended with
overflow after its 30 extra iterations::

    M4              722124        325053           45.01%             1 /  0 /  7
    M5              719431        211650           29.42%             0 /  1 /  2
    M6              818604        247322           30.21%             1 /  0 /  9
    M7              894781         54171            6.05%             0 /  1 / 68
    Total          4622525       1421729           30.76%             2 /  2 / 86
    [ERROR GRT-0116] Global routing finished with congestion.

The band added 113,000 to M6's resource. Every one of the 86 overflows lies
in the two rows of global-route cells between the band's top edge (y = 79.92
um) and the partitions' north edge (81.0 um), between x = 201 and 335 um,
that is over partitions 1 and 2. There the partition's abstract still closes
M1 to M6, so a net can pass from the corridor into the band only on M7.

The band was hardly used. Counted from the guides
(``scripts/cut_crossings.py``):

.. list-table:: Nets crossing each cut, attempt 4
   :header-rows: 1

   * - cut
     - corridor
     - band
     - strip under the partitions
     - total
   * - partition 1 (x = 214.6 um)
     - 1,134
     - 8
     - 85
     - 1,195
   * - middle (268.6 um)
     - 1,072
     - 52
     - 48
     - 1,211
   * - partition 2 (322.6 um)
     - 1,193
     - 9
     - 109
     - 1,278

Only 49 M7 guides cross the strip between band and corridor over all four
partitions, and 163 corridor nets still went round through the channels
and the strip under the partitions (133 in attempt 3). Setup on the global
routes was -994.1 ps, on the drain's rotation into bank 2, against -1,265.2
ps in attempt 3.

Verdict
-------

Attempt 4 fails at global route: 86 overflow, 163 detours under the
partitions and setup far from met. Detailed routing was not started. The
cause is the closed strip of 1.08 um between the band and the corridor,
where M7 alone crosses and the router found almost no room, so the band
stayed nearly empty while the strip under the partitions filled again.
Attempt 5 takes the band up to the partition's north edge, which removes
that strip.

Not run: the repair after global route, detailed routing, the ECO, the
top's sign-off and the own checks on this outline.
