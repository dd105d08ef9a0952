Global-route trials of gamboge_idx
==================================

The first global route of the top, on the clock-tree database of run
cts_gamboge_idx_1, did not converge. It was stopped after 43 minutes, at the
second round of congestion iterations. These trials were run on copies of
that database and of the floorplan, outside the make flow, to find the cause.
The congestion maps are in route_gamboge_idx_trial_1/.

Diagnosis
---------

The initial overflow was 54,022, almost all of it horizontal (M4 29,289, M2
19,470, M6 5,082). About 83% lies over the eight SRAMs of columns 1 and 2,
where the macros block M1 to M4 and only M6 runs east-west, and 10% in the
corridor beside them. The SRAM pin channels and the columns at the ends are
nearly clean, so blockages in the channels would not help.

Between 1,226 and 1,444 nets with a pin in the band cross a vertical line
through the column 1 and 2 SRAMs, against about 870 in the plan's estimate
(360 from crossbar stage 1 to stage 2 and 512 from rotator stage B), while the
east-west capacity there is about 800 tracks with the stock adjustment of
0.25. The excess comes from three places:

- the read rotator takes all 1,024 raw read bits (both halves of every bank)
  across the columns before the half is selected, not the planned 512;
- its 512 stage B and 512 output flops sit at SRAM height in the middle of
  the band, so their nets run over the SRAMs and back to the egress pins
  above every column;
- crossbar stage 1 is spread over most of the band instead of its own column,
  since the column region guides were taken out at placement.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow, initial and after the iterations
   * - base
     - flow settings
     - 54,022, not cleared after 30 iterations
   * - 1
     - layer adjustments M2-M3 0.25, M4-M5 0.10, M6-M7 0.05
     - 32,776, not cleared after 30 iterations
   * - 2
     - placement density 0.30 instead of 0.60
     - 44,917 with trial 1's adjustments, worse than its control (29,850)
   * - 3
     - corridor 27.0 um instead of 12.42 um, with trial 1's adjustments
     - 2,647, cleared after 10 iterations (2 min 28 s)
   * - 3 without 1
     - corridor 27.0 um with the stock 0.25
     - 9,411, 66 left after 30 iterations

Trials 2 and 3 were placed again from the floorplan with ideal clocks. In
trial 3 placement reached WNS -3.3 ps and global route WNS -52.3 ps before
timing repair.

Decision
--------

The flow now has a corridor of 27.0 um (die 560 x 145.80 um, aspect 3.8) and
the layer adjustments of trial 1 at the top only. Neither has run through the
make flow yet: the clock tree, detailed routing and timing on the new
floorplan are unchecked. The outline moves further from the planned 5:1.
The cheaper fix of the cause is in the RTL: selecting the half inside each
bank group before the rotator's first stage halves the crossing read bits to
the planned 512, and a register stage for sp_out_data near each column's
pins takes the output nets off the SRAMs. That change needs the review that
a change after RTL freeze needs, with this record as its reason.
