First clean make signoff
========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 THREADS=12
PARTITION_SIGNOFF_CORES=3`` ran once on a fresh clone of commit 3d61b94
with an empty build folder. It built the partition and the top to GDS, the
timing ECO included, signed off both levels, and ran the own checks on the
layout netlists and parasitics that sign-off wrote. Sign-off passed at both
levels, and so did ``signoff run --release`` on that build, started beside
the own checks, but
the own flat timing check missed setup by 3.3 ps at SS on two paths, so
``make signoff`` ended with SIGNOFF FAIL and the release was not made. The
cause is in the ECO's second round, which was fixed (commit 722f067) and
run again on this build as run clean_build_1_eco, below. Times are in ps
at SS unless stated.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition, synthesis to views (THREADS=12)
     - built
     - 10:26 to 10:48, 22 min
   * - top, synthesis to GDS (THREADS=12)
     - built, routed clean after 10 passes
     - 10:49 to 13:26, 2 h 37 min
   * - partition sign-off, beside the top's build (-j 3)
     - SIGNOFF PASS, 27 checks
     - 10:49 to 11:12
   * - top sign-off (-j 12)
     - SIGNOFF PASS, 28 checks
     - 13:26 to 13:46
   * - own checks, side by side
     - clock-reports FAIL (flat func setup at SS), lane report, scan shift
       and four-state run PASS
     - 13:47 to 14:29
   * - ``signoff run --release``, partition (-j 3) and top (-j 6)
     - SIGNOFF PASS, 29 and 30 checks, lock and record included
     - 13:49 to 14:19
   * - ``make handoff THREADS=12``
     - built the top's views and collected both levels
     - 3.5 min

The whole ``make signoff`` took 4 h 3 min (243 minutes) from the clone to
its verdict. The release runs ran from a checkout of commit bab65f6 (the
same design, constraints and flow, documents changed) with the figures that
this run recorded.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figure
   * - synthesis
     - 10:49
     - 31,364 cells in the flow's count (31,344 in sign-off's)
   * - floorplan, placement, clock tree
     - 10:59
     - setup +7.5 ps on the estimates after the tree
   * - global route and repair
     - 11:06
     - setup +1.9 ps, hold +1.6 ps after repair
   * - detailed route
     - 12:10
     - 27,119 violations after pass 0, 7,918 after pass 1, 0 after pass 9
       (62 min, 12 threads)
   * - ECO, first round
     - 13:10
     - before: setup -10.1, hold -6.6, 138 slew or capacitance misses.
       After: setup +1.2, hold +5.6, 1 miss (extracted)
   * - ECO, second round
     - 13:22
     - 1 slew buffer, no miss. Setup +1.2, hold +5.6
   * - fill, GDS, picture
     - 13:26
     -

The first round's detailed route stopped on DRT-1231 at
u_egress_buffer.sp_out_data[22]/SE, a pin that the repair had not touched.
The stage added that net to its list and routed again from the repaired
global route, which then finished clean. The repair split three nets of
many loads, resized 42 cells, added 10 hold buffers, and swapped seven
drivers of slow nets to their SLVT twins. The SRAM clocks of columns 1 and
2 were brought from 346.5 and 355.5 ps to 367.1 and 375.7 ps, against
flops at about 430 ps.

The second round repairs setup only where the first left a miss. Here the
first left +1.2 ps, so the second did not aim at its 25 ps margin, and
sign-off's setup came out at +1.2 ps. Run final_gamboge_idx_5 came out at
+21.3 ps because its first round left -18.9 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - idx_port, final_idx_port_6
     - idx_port, this run
     - gamboge_idx, final_gamboge_idx_5
     - gamboge_idx, this run
   * - setup at SS
     - +1.5
     - +8.3
     - +21.3
     - +1.2
   * - hold, worst of SS and FF
     - +9.0
     - +2.3
     - +4.7
     - +2.2
   * - IR drop, VDD and VSS
     - 0.31%, 0.32%
     - 0.31%, 0.36%
     - 2.01%, 2.15%
     - 2.02%, 2.16%
   * - worst slew at SS, limit 320 ps
     - 300.1 ps
     - 298.4 ps
     - 318.2 ps
     - 319.6 ps
   * - synthesized cells (sign-off's count)
     - 22,620
     - 22,629
     - 31,979
     - 31,344
   * - placed cells
     - 23,739
     - 23,609
     - 37,923
     - 37,107
   * - wire
     - 119,580 um
     - 119,836 um
     - 545,669 um
     - 543,100 um
   * - power
     - 32.5 mW
     - 32.5 mW
     - 275.0 mW
     - 275.2 mW
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

DRC, LVS, routing, electrical, crossings, equivalence, gate simulation,
clocks and goals passed at both levels (die 7,668 um2 and 59,720 um2). The
partition's worst hold is on the input budget of tx_flit_data[69] at FF,
and the top's is inside the top. The netlists differ from those of runs
final_idx_port_6 and final_gamboge_idx_5 because ABC's result depends on
the build folder, so this is a new layout and not a copy of those.

Excerpts: signoff_idx_port.txt, signoff_gamboge_idx.txt and
signoff_gamboge_idx_eco.txt (the verdict lines), eco.txt (the ECO rounds' own lines), route_drc_iterations.txt
(where each routing pass left its violations), lanes.txt (the lane
report), core_clock_ss.txt, timing_func_ss.txt and timing_func_ss_eco.txt (flat
clock reports), final.png.

Own checks
----------

On sign-off's layout netlists and parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
     - result
   * - flat timing, func: setup, hold
     - -3.3 (2 endpoints, -5.0 in all), +6.0
     - +36.7, +2.8
     - FAIL at SS
   * - flat timing, shift: hold
     - +18.2
     - +2.8
     - PASS
   * - flat core_clk: insertion, skew across the hierarchy, in a partition
     - 449.2, 44.8, 33.5
     - 289.1, 36.5, 25.5
     - PASS
   * - flat rx_clk: insertion, in a lane, in a port
     - 120.2, 1.6, 4.6
     - 67.3, 1.7, 5.0
     - PASS
   * - receive capture per lane: setup, hold
     - 220.2 to 223.3, 198.5 to 202.6
     - 230.4 to 233.4, 211.7 to 216.5
     - PASS
   * - transmit bits against tx_clk
     - -21.4 to -1.0
     - -15.1 to -5.6
     - PASS
   * - SLVT share
     - 0.2% of 131,543 placed cells (top 0.3% of 37,107, partition 0.2% of
       23,609)
     -
     - PASS

Scan shift passed through all ten chains (22,552 flops, 38 reset
synchronizer flops left out) with rx_data toggling, and the four-state run
found sp_in_ready, sp_out_valid, csr_ack and tx_clk0 to 3 known in all 777
core cycles after reset.

The two failing paths start at u_port0/u_rx_retry.tile_skip and end in the
descriptor queue (-3.3 ps at u_descriptor_queue.entry_g[29]/D, -1.7 ps at
entry_q[18]/D). The top's sign-off times the partition by its views and
read +1.2 ps on the worst path, so the views are about 4.5 ps kinder than
the flat netlist on this path, and the ECO left the top with no margin for
it. The ECO's second round was meant to aim at 25 ps, but it repaired
setup only when it started with a miss. The first round had left +1.2 ps,
so the second round added one slew buffer and stopped.

Second ECO round with its margin
--------------------------------

Run clean_build_1_eco took a copy of this build and ran the flow's second
ECO round again with the fix of commit 722f067 (``make -f
flow/common/stages.mk LEVEL=gamboge_idx eco-round2``), then the final
stage. Routing, the partition and the first round are this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - clean_build_1
     - clean_build_1_eco
   * - second round
     - skipped the setup repair at +1.2, one slew buffer
     - repaired to +25.06 in its own timing with 8 threshold swaps, no net
       routed again
   * - setup after the round (flow's extraction)
     - +1.2
     - +25.3
   * - top sign-off, setup at SS
     - +1.2 (register path from u_port0/rx_tile_skip)
     - +16.0 (tx_data2[79] output budget); register paths +25.3
   * - top sign-off, hold
     - +2.2
     - +2.6
   * - top sign-off verdict
     - SIGNOFF PASS, 28 checks (lock N/A)
     - SIGNOFF PASS, 29 checks
   * - flat timing, func at SS: setup, hold
     - -3.3, +6.0 (FAIL)
     - +8.4, +6.0
   * - flat timing, func at FF: setup, hold
     - +36.7, +2.8
     - +36.7, +2.6
   * - flat timing, shift: hold at SS, FF
     - +18.2, +2.8
     - +17.3, +2.6
   * - lane report
     - PASS
     - PASS, the same figures
   * - own checks in all
     - clock-reports FAIL, the rest PASS
     - all PASS (clock reports 12 of 12, lane report, scan shift through ten chains, four-state run)

Sign-off ran as ``signoff run signoff/gamboge_idx.toml -j 12 --record``
from a checkout of commit bab65f6 with the fix of commit 722f067, in
which signoff found the locked limits, so lock passed. runs/signoff.csv holds
the partition's figures from clean_build_1 and the top's from this run.

Not run or not judged
---------------------

- In the ``make signoff`` run, signoff's lock check found no locked copy
  of the limits beside the clean clone and reported N/A. The release runs
  ran from a checkout where it did, and lock passed there.
- The record check is N/A in a ``--record`` run. The release runs compared
  the figures with runs/signoff.csv.
- ``make handoff`` was first started in this run's folder with THREADS=2.
  The stages count the thread count among their settings, so it began to
  rebuild the partition's floorplan and was stopped after two stages had
  written their stamps and the floorplan database. No input of sign-off or
  of the own checks was touched (they read the final databases, netlists,
  GDS and views, all from before). ``make handoff THREADS=12`` then ran on
  a copy of the build with those two stamps set back, and rebuilt nothing
  but the top's views.
- Run clean_build_1_eco rebuilt nothing before the ECO's second round, and
  neither ``signoff run --release`` nor ``make handoff`` ran on it. Its own
  checks ran as in ``make signoff`` (``make -f scripts/checks.mk`` with
  each check side by side).
