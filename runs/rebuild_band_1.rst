Band outline rebuilt on the current flow
========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=12 SIGNOFF_CORES=12
PARTITION_SIGNOFF_CORES=3`` ran on a clean clone of commit 8485fd2 with an
empty build folder, from 17:06. The commit builds release 1.0's band
outline (432 x 138.24 um) with the flow as it stands after release 1.0: the
repeatable synthesis, the fixed outlines, the SRAM clock lead set in the
clock tree stage and the top's repair bounded to 80 um wires. It is a
rebuild, not a release. The figures that ``--record`` wrote stay in the
clone, and runs/signoff.csv keeps release 1.0's.

Both levels synthesized to the same netlists as the earlier builds of this
flow (MD5 sums equal to those of runs idx_port_repeat_1 and wings_attempt_3,
31,180 top cells).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - partition to views
     - 17:06 to 17:26; sign-off SIGNOFF PASS, 27 checks, with the figures of
       idx_port_repeat_1 and wings_attempt_3 to the last digit
   * - top placement
     - 34,892 cells, setup +39.9 ps on ideal clocks
   * - clock tree
     - columns at 425.3 to 429.7 ps against 426.7 ps, SRAM clock pins at
       395.9 to 404.2 ps (30 ps lead on estimates); setup +1.4 ps, hold
       +7.0 ps after the stage's repair
   * - global route
     - no overflow in 1 min, 613,855 um; setup -86.2 ps before repair and
       +2.2 ps after it, hold +10.0 ps
   * - detailed route
     - 15 passes, none left
   * - ECO, first round
     - before: setup -18.7 ps, hold +5.6 ps, 52 slew or capacitance misses
       (extracted); 2 nets of 74 and 61 loads split behind 9 buffers, 1
       driver swapped to SLVT, no midway buffer; after: setup +5.3 ps, no
       miss
   * - ECO, second round
     - setup repair stopped on RSZ-0074 and sized cells only; after: setup
       +19.9 ps, hold +5.6 ps, no miss (extracted)
   * - fill, GDS and the top's sign-off (-j 12)
     - 19:48 to 20:14; SIGNOFF PASS, 28 checks (lock, frozen, antenna,
       rebuilt, faults and record N/A)

Sign-off of the top::

    PASS  drc          3 of 3 items passed, 1428 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=31160 die_area_um2=59720 ... cell_area_um2=5456.6 wire_length_um=5.5047e+05 power_mw=276.35 ... setup_slack_ns=0.015569 hold_slack_ns=0.005623 ...
    SIGNOFF PASS gamboge_idx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

IR drop was 2.16% (15.1 mV), under the 2.5% target.

What the flow's changes gave
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_0 (commit 25a618f)
     - this run (commit 8485fd2)
   * - top cells synthesized (sign-off's count)
     - 31,881
     - 31,160
   * - slew or capacitance misses before the ECO (extracted)
     - 32
     - 52
   * - midway buffers on long single-load nets
     - 11
     - 0
   * - drivers swapped to SLVT for slew
     - 23
     - 1
   * - high-fanout nets split
     - not counted
     - 2 (74 and 61 loads)
   * - SRAM clock lead after routing, SS
     - about 50 ps ahead, reached only by the ECO sizing down the head
       buffers of columns 1 and 2 after routing
     - 40.0 to 56.8 ps ahead of the columns' flops, clock tree left as
       built
   * - detailed route
     - 16 passes
     - 15 passes
   * - top setup, hold in sign-off (SS)
     - +17.4 ps, +4.6 ps
     - +15.6 ps, +5.6 ps
   * - top power
     - 274.9 mW
     - 276.4 mW

With every net held to 80 um in placement's repair, the ECO met no long
single-load net: its misses were two wide select nets, split by location,
and one flop's output. The SRAM clocks came out 40 to 57 ps ahead of their
columns' flops on the routed layout, and the ECO only reported that.

The own checks then ran side by side on sign-off's netlists and
parasitics and all passed, and ``make signoff`` ended with SIGNOFF PASS at
21:18, 4 h 12 min after the clone:

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - flat timing, func
     - setup +15.9 ps, hold +10.4 ps at SS; setup +36.0 ps, hold +5.6 ps at FF
   * - flat timing, shift
     - hold +36.5 ps at SS, +5.6 ps at FF
   * - clock reports (core_clk, rx_clk, hand-off) at SS and FF
     - CLOCK REPORTS PASS, 12 reports
   * - lane report
     - LANE REPORT PASS, 5 reports
   * - scan shift
     - PASS at both levels
   * - four-state check on the netlist
     - XCHECK PASS

This run was not followed by ``signoff run --release`` or ``make
handoff``, since it is not a release.
