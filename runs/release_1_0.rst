Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 THREADS=12
PARTITION_SIGNOFF_CORES=3`` ran once on a fresh clone of commit 25a618f
with an empty build folder, from 23:11. It built the partition and the top
to GDS, the timing ECO included, signed off both levels and ran the own
checks on the layout netlists and parasitics that sign-off wrote. Both
levels gave SIGNOFF PASS and every own check passed. ``signoff run
--release`` then passed on both levels and ``make handoff`` collected the
views. Times are in ps at SS unless stated.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition, synthesis to views (THREADS=12)
     - built, routed clean
     - 23:11 to 23:30, 19 min
   * - top, synthesis to GDS (THREADS=12)
     - built, routed clean after 16 passes
     - 23:30 to 01:47, 2 h 17 min
   * - partition sign-off, beside the top's build (-j 3)
     - SIGNOFF PASS, 28 checks (frozen, antenna, rebuilt, levels, faults
       and record N/A)
     - 23:30 to 23:54
   * - top sign-off (-j 12)
     - SIGNOFF PASS, 29 checks (lock and levels passed; frozen, antenna,
       rebuilt, faults and record N/A)
     - 01:47 to 02:10
   * - own checks, side by side
     - all PASS
     - 02:10 to 03:00
   * - ``signoff run --release``, partition (-j 3) and top (-j 6)
     - SIGNOFF PASS, 29 and 30 checks (lock and record passed)
     - 02:11 to 02:39 and 02:11 to 02:49, beside the own checks
   * - ``make handoff THREADS=12``
     - built the top's LEF and SS and FF Liberty and collected both
       levels' views with a MANIFEST; no other stage ran again
     - 03:01 to 03:04

``make signoff`` took 3 h 49 min (23:11 to 03:00) from the clone to its
verdict. The release runs ran from a clone of the same commit with runs/signoff.csv as this run
recorded it, the build folder being this run's.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figure
   * - synthesis
     - 23:31
     - 31,881 cells in sign-off's count
   * - floorplan, placement, clock tree
     - 23:40
     -
   * - global route with two rounds of repair, then detailed route
     - 00:49
     - at global route before repair: setup -83.8, hold -2.6, no
       overflow; after: setup +14.3, hold +10.0. Detailed route: 9,481
       violations after the first pass, 1,248 after the third, 18 after
       the 13th, none after the 16th
   * - ECO, first round
     - 01:24
     - before: setup -23.7, hold +4.5, 32 slew or capacitance misses; 23
       drivers swapped to SLVT, 11 buffers half way along nets still over
       the limit, 5 slew buffers, 6 cells swapped for setup, 1 hold buffer;
       24 nets routed again. After: setup -14.9, hold +5.3, no miss
       (extracted)
   * - ECO, second round
     - 01:44
     - setup repair stopped on RSZ-0074 (a net of 25 loads whose global
       route reached one) and sized 46 cells, 45 of them to a faster
       threshold; 2 nets routed again. After: setup +24.5, hold +5.3, no
       miss (extracted)
   * - fill, GDS, picture
     - 01:47
     -

The first passes of detailed routing met most violations in three 10 um
squares of the corridor at x = 140 to 160 um, y = 80 to 100 um
(end-of-line keep-out and shorts on M2); they cleared by the 13th pass, and
the last two, on M4 and M6 at (170, 100), in the 16th.

Synthesis gave other netlists than in run clean_build_3 (31,881 against
31,305 cells at the top, 22,750 against 22,689 in the partition), though
the RTL, the flow and the clone's path are the same and only the build
folder behind the link differs. Placement then made other buffer chains
along the corridor, and the ECO's first round met 32 misses against 9 in
clean_build_3; the SLVT swaps and midway buffers removed all of them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - idx_port
     - gamboge_idx
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS
     - +9.5 (u_fifo_read.read_select[1] to u_check.pattern_held)
     - +17.4 on the tx_data output budgets (tx_data0[73] to tx_data3[73]), +24.5
       on register paths
   * - hold, worst of SS and FF
     - +8.0 (within u_tx_queue)
     - +4.6 at FF (sp_in_data[228] to the link scheduler's flit_data)
   * - IR drop, VDD and VSS
     - 0.30%, 0.36%
     - 2.01%, 2.15%
   * - worst slew, limit 320 ps
     - 301.2 ps at FF
     - 316.1 ps at SS (_48618_/A)
   * - synthesized cells (sign-off's count)
     - 22,750
     - 31,881
   * - placed cells
     - 23,729
     - 37,801
   * - wire
     - 120,081 um
     - 544,041 um
   * - power at TT on the workload
     - 32.5 mW
     - 274.9 mW, the partitions included
   * - die
     - 100 x 76.68 um, 7,668 um2
     - 432 x 138.24 um, 59,720 um2

Against the last clean run before the fixes of the top's ECO:

.. list-table::
   :header-rows: 1

   * - top figure
     - clean_build_3 (commit a2ca68a)
     - release_1_0 (commit 25a618f)
   * - slew misses before the ECO, after its first and second round
     - 9, 4, 3 (extracted)
     - 32, 0, 0 (extracted)
   * - worst slew in sign-off at SS
     - 343.2 ps, electrical FAIL
     - 316.1 ps, PASS
   * - setup at SS in sign-off
     - +18.7
     - +17.4
   * - hold in sign-off
     - +5.2
     - +4.6
   * - detailed routing
     - 17 passes, 73 min
     - 16 passes, 60 min
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

Sign-off's mutant samples caught 28 of 30 and 19 of 20 in the partition
and 28 of 30 and 18 of 20 at the top. The seven survivors are those that
the README lists with their reasons.

Own checks
----------

The own checks ran inside ``make signoff`` after the top's sign-off, on
its layout netlists and parasitics, and all four passed.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
     - result
   * - flat timing, func: setup, hold
     - +9.5, +12.8
     - +37.5, +4.0
     - PASS
   * - flat timing, shift: hold
     - +23.7
     - +4.0
     - PASS
   * - flat core_clk: insertion, skew across the hierarchy, in a partition
     - 387.8 to 449.1, 61.3, 21.0
     - 235.8 to 291.2, 55.4, 16.5
     - PASS
   * - flat rx_clk: insertion, in a lane, in a port
     - 116.6 to 121.6, 2.0, 4.9
     - 62.9 to 68.4, 2.2, 5.5
     - PASS
   * - receive capture per lane: setup, hold
     - 221.2 to 224.5, 197.3 to 201.0
     - 231.0 to 234.6, 211.5 to 215.6
     - PASS
   * - transmit bits against tx_clk
     - -17.3 to -1.0
     - -12.7 to -5.0
     - PASS
   * - SLVT share
     - 0.3% of 132,717 placed cells (top 0.5%, partition 0.2%)
     -
     - PASS

Scan shift passed through all ten chains (22,552 of 22,590 flops; the 38
reset synchronizer flops are on no chain), and the four-state run found
sp_in_ready, sp_out_valid, csr_ack and tx_clk0 to 3 known in all 777 core
cycles after reset.

Not run
-------

- Sign-off's frozen, antenna, rebuilt and faults checks are N/A for this
  design (the configuration freezes nothing, the kit has no antenna rules,
  no rebuilt view or fault is listed), levels is N/A at the partition,
  which holds no hardened block, and record is N/A in the ``--record``
  run. The release runs compared the figures with runs/signoff.csv, and
  record passed at both levels.
- The protocol models (``make model``) are outside ``make signoff`` and
  did not run here.
- Synthesis gave other netlists than in run clean_build_3, from the same
  RTL and synthesis script (see Top stages), so a rebuild is expected to
  give the same function and constraints but not this exact layout. No
  second build of this commit was made.

Excerpts in release_1_0/: final.png (the routed top), signoff_idx_port.txt
and signoff_gamboge_idx.txt (verdict lines of the ``make signoff`` run and
of the release runs, and the slew report), eco.txt (the ECO rounds' own
lines), route_drc_iterations.txt, lanes.txt (the lane report's tables),
core_clock_ss.txt and handoff_manifest.txt (the MANIFEST of ``make
handoff``).
