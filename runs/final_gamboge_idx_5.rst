Fifth gamboge_idx: the 432 x 138.24 um top through ECO and sign-off
====================================================================

The layout of run route_gamboge_idx_trial_8 (RTL 6f82d35, partition of run
final_idx_port_6, corridor of 22.32 um, flow of commit 45b5a74) taken
through the timing ECO, fill, GDS and sign-off. Built in a scratch folder:
placement to global route with 6 threads, detailed routing, the first ECO
round, fill and GDS with 12, the later ECO rounds with 8. Times are in ps
at SS unless stated.

Timing ECO
----------

The first round (the stage as it was at commit 45b5a74) repaired on the
extracted routing and routed the changed nets again:

.. list-table::
   :header-rows: 1

   * - round
     - before (extracted)
     - repair's own figure
     - after (extracted)
   * - 1
     - setup -31.1, hold +3.8, 31 slew or capacitance misses
     - +0.5 (16 cells resized, 1 cloned, 11 slew buffers)
     - setup -18.9, hold +6.6, 1 miss
   * - 2, aiming at +25
     - setup -18.9, hold +6.6, 1 miss
     - +28.7 (buffering stopped on RSZ-0074, then 31 cells resized)
     - setup +22.9, hold +6.6, 1 miss
   * - 3, the slow net's driver to SLVT
     - setup +22.9, hold +6.6, 1 miss
     - no timing repair
     - setup +22.9, hold +6.6, no miss

After the first round all 20 failing endpoints were in the descriptor
queue, from u_port0's tile pulses 200 um away (-18.9 ps at
u_descriptor_queue.entry_q0[25]). The repair times the nets that it adds or
changes without wire (EST-0027), so its +0.5 ps came out 19.4 ps worse once
those nets were routed. The stage now runs a second round on the first
round's routed result, aiming at 25 ps (ECO_ROUNDS and ECO_SETUP_MARGIN in
the top's config.mk).

The one pin left over the slew limit was place9388/A at 320.3 ps, on a net
with too few loads for the split step. A third round with repair_design at
the placement stages' 20% slew margin added 118 buffers, and the detailed
placer then crashed (signal 11); that attempt was dropped. The top's ECO
steps now swap the driver of each net that still has a pin over the limit
to the SLVT cell of the same size (place9389 BUFx3 L to SL), which keeps
its footprint and routing. The third round was run by the flow's second
round target (``eco-round2``) on the second round's result. A clean build
of the committed flow runs two rounds with the swap step in both, so it
will not reproduce this layout cell for cell.

Sign-off on the first round's layout
------------------------------------

Sign-off ran once on the first round's final layout (``signoff run
signoff/gamboge_idx.toml -j 8``): 26 checks passed, among them drc, lvs,
ir, clocks, crossings, equiv, gatesim and mutants. It failed on setup
(-18.9 ps on 20 endpoints, the paths above) and on slew (the one pin at
320.3 ps), and on the die-area goal's pending row, which no longer had
anything to excuse (59,720 um2 against 60,000).

Sign-off
--------

``signoff run signoff/gamboge_idx.toml -D dir=FOLDER -j 12 --record`` on
the final layout (after the third round): SIGNOFF PASS, 29 checks, among
them slack, electrical, drc, lvs, ir, clocks, crossings, equiv, gatesim,
mutants and goals; the figures are the top's rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - run final_gamboge_idx_4 (560 um outline)
     - this run
   * - setup at SS
     - -47.7 ps on 8 endpoints
     - +21.3 ps
   * - hold
     - +3.9 ps
     - +4.7 ps
   * - pins over 320 ps
     - 10 at SS
     - none
   * - IR drop, VDD and VSS
     - 2.02% and 2.15%
     - 2.01% and 2.15%
   * - die area
     - 81,950 um2
     - 59,720 um2
   * - detailed routing
     - 30 passes, about three hours
     - 17 passes, 61 minutes
   * - power
     - 279.5 mW
     - 275 mW

Excerpts: signoff.txt (the verdict lines and figures), eco.txt (the ECO
rounds' own lines), route_drc_iterations.txt (where each routing pass left
its violations), lanes.txt (the lane report), core_clock_ss.txt (flat
core_clk latency at SS), final.png.

Own checks
----------

On sign-off's layout netlists and parasitics of this run and of run
final_idx_port_6 (``make -f scripts/checks.mk`` with TOP_ODB pointing at
this run's final database), every check passed:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - flat core_clk: insertion, skew across the hierarchy, in a partition
     - 442.8, 58.1, 38.5 ps
     - 278.0, 42.8, 25.0 ps
   * - flat rx_clk: insertion, in a lane, in a port
     - 119.0, 1.9, 3.8 ps
     - 66.6, 2.0, 4.1 ps
   * - flat timing, func: setup, hold
     - +1.5, +8.8 ps
     - +39.7, +5.5 ps
   * - flat timing, shift: hold
     - +26.1 ps
     - +5.5 ps
   * - receive capture per lane: setup, hold
     - 219.8 to 222.2, 199.8 to 203.0 ps
     - 230.4 to 233.0, 213.0 to 216.6 ps
   * - transmit bits against tx_clk
     - -20.8 to -4.6 ps
     - -15.5 to -7.8 ps

Scan shift passed through all ten chains (22,552 flops, 38 reset
synchronizer flops left out) with rx_data toggling, and the four-state run
found sp_in_ready, sp_out_valid, csr_ack and tx_clk0 to 3 known in all 777
core cycles after reset. The cell report counts 37,923 placed cells at the
top and 23,739 in each partition, 132,879 in all, 0.2% of them SLVT.

What was not run: ``make signoff`` from a clean build, ``signoff run
--release`` and ``make handoff`` as one command; the hand-off files were
collected by scripts/handoff from this run's folder. The placed cells of
the top were not counted by class for this run (run final_gamboge_idx_3's
record has that count for the old top).
