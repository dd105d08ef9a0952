Runs
====

One row for each run that decided something. Slacks are at SS with 5%
derates and the specified uncertainty, in ps. Placement runs use ideal
clocks, so their hold figure says little until the clock tree is built.
Area is the standard-cell area in um2, SRAMs and partitions aside.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
   * - place_idx_port_1
     - f33d954
     - global and detailed placement
     - +54.9
     - 0
     - -1.6
     - not routed
     - not routed
     - 22,316
     - 3,529
   * - place_gamboge_idx_1
     - f33d954
     - global and detailed placement
     - +13.6
     - 0
     - -13.3
     - not routed
     - not routed
     - 26,283
     - 3,464
   * - final_idx_port_1
     - 5eb8ebe
     - GDS, extracted
     - +16.2
     - 0
     - +8.1
     - 0
     - 0
     - 23,391
     - 4,438
   * - final_idx_port_2
     - 5eb8ebe
     - GDS, extracted
     - +13.6
     - 0
     - +8.8
     - 0
     - 0
     - 23,429
     - 4,440
   * - cts_gamboge_idx_1
     - 5eb8ebe
     - clock tree and repair
     - -2.2
     - -2.2
     - +7.7
     - not ended
     - not routed
     - 28,828
     - see the record
   * - route_gamboge_idx_trial_1
     - 5eb8ebe
     - global route trials, outside the flow
     - -76.4 (base, no repair)
     - -732
     - -7.9
     - 54,022 (base); 0 with a 27 um corridor
     - not routed
     - 28,828
     - see the record
   * - cts_gamboge_idx_2
     - 5eb8ebe
     - clock tree and repair, 27 um corridor
     - -2.1
     - -2.1
     - +3.1
     - not routed
     - not routed
     - 28,998
     - see the record
   * - route_gamboge_idx_trial_2
     - 5eb8ebe
     - routing of run cts_gamboge_idx_2, outside the flow
     - +0.02 after setup repair, -90.8 after hold repair (global route)
     - see the record
     - -2.0 (global route)
     - 0
     - 0 after 27 iterations
     - 29,792
     - see the record
   * - rtl_idx_port_1
     - 5eb8ebe
     - comparisons of netlists with the RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 24,169 (synthesis)
     - see the record
   * - final_idx_port_3
     - 5eb8ebe
     - GDS, extracted, timing ECO
     - +17.95
     - 0
     - +5.2
     - 0
     - 0
     - 22,458 (sign-off's count)
     - 3,756
   * - final_gamboge_idx_1
     - 5eb8ebe
     - GDS, extracted, timing ECO; partition of run final_idx_port_3
     - +0.2 (func)
     - 0 (func)
     - +7.3 (func, FF); -67.8 (shift, rx_data)
     - 0
     - 0 (router); 146 deck markers
     - 30,836
     - see the record
   * - final_idx_port_4
     - 5eb8ebe
     - GDS, extracted, timing ECO; SIGNOFF PASS
     - +16.9
     - 0
     - +6.2
     - 0
     - 0
     - 22,430 (sign-off's count)
     - 3,754
   * - final_idx_port_5
     - 5eb8ebe
     - GDS, extracted, timing ECO; SIGNOFF PASS; the top's partition
     - +8.8
     - 0
     - +4.5
     - 0
     - 0
     - 22,447 (sign-off's count)
     - 3,721
   * - final_gamboge_idx_2
     - 5eb8ebe
     - routed (0 violations), ECO unfinished; sign-off of the layout without it; partition of run final_idx_port_5
     - -75.8 (extracted, before the ECO)
     - see the record
     - -56.7 (FF, before the ECO); shift rx_data repaired
     - 0
     - 0 (router)
     - 37,386 (flow's count)
     - see the record
   * - final_gamboge_idx_3
     - 5eb8ebe
     - GDS, extracted, timing ECO; sign-off fails slack, electrical and record only; partition of run final_idx_port_5
     - -57.7 (sign-off)
     - -764
     - +5.2 (FF, sign-off)
     - 0
     - 0 (sign-off's drc passes)
     - 22,622 (sign-off's count); 36,382 placed
     - 4,489
   * - final_gamboge_idx_4
     - 5eb8ebe
     - ECO with the top's own steps, fill and GDS on run 3's routed database; sign-off OPEN: 27 checks pass, slack, electrical and record open as listed in signoff/pending
     - -47.7 (sign-off)
     - -189
     - +3.9 (FF, sign-off)
     - 0
     - 0 (sign-off's drc passes)
     - 36,421 placed (own count of the final DEF)
     - 4,493
   * - route_gamboge_idx_trial_3
     - 553c39e
     - global route, repair (stopped in detailed route)
     - -16.2 (-187.9 before repair)
     - -22.0
     - not judged
     - 0 (19 with M6 at 0.05)
     - not routed
     - 39,105
     - see the record
   * - route_gamboge_idx_trial_4
     - 1790b86
     - global route, repair (stopped in detailed route)
     - -94.7 (-591.5 before repair)
     - -3,114.6
     - not judged
     - 0
     - not routed
     - 39,247
     - see the record
   * - final_idx_port_6
     - 553c39e
     - GDS, extracted, SIGNOFF PASS
     - +1.5
     - 0
     - +9.0
     - 0
     - 0
     - 22,620 (sign-off's count)
     - 3,518
   * - route_gamboge_idx_trial_5
     - 6f82d35
     - global route, repair (stopped in hold repair)
     - -216.9 (-669.5 before repair)
     - -77,591.9
     - not judged
     - 0
     - not routed
     - 37,886
     - see the record
   * - route_gamboge_idx_trial_6
     - 6f82d35
     - global route, design repair; stopped by GRT-0228 in the setup repair
     - -331.6 after design repair (-878.4 before)
     - -57,830.8
     - not judged
     - 0
     - not routed
     - 38,032 before repair
     - see the record
   * - route_gamboge_idx_trial_7
     - 6f82d35
     - global route, repair; detailed routing stopped after three passes
     - -18.1 (-99.5 before repair)
     - -424.4
     - not judged
     - 0
     - 12,502 after pass 2
     - 38,544
     - see the record
   * - route_gamboge_idx_trial_8
     - 6f82d35
     - global route, repair, detailed routing
     - -5.2 (-86.0 before repair)
     - -5.2
     - not judged
     - 0
     - see the record
     - 37,902
     - see the record
   * - final_gamboge_idx_5
     - 6f82d35
     - GDS, extracted, ECO in three rounds; SIGNOFF PASS
     - +21.3 (sign-off)
     - 0
     - +4.7
     - 0
     - 0
     - see the record
     - 5,097
   * - route_gamboge_idx_trial_9
     - 6f82d35
     - global route, repair
     - -44.3 (-73.1 before repair)
     - -619.7
     - not judged
     - 0
     - not routed
     - 37,952
     - see the record

   * - clean_build_1, idx_port
     - 6f82d35
     - ``make signoff`` from a clean clone, GDS, SIGNOFF PASS
     - +8.3 (sign-off)
     - 0
     - +2.3
     - 0
     - 0
     - 22,629 (sign-off's count)
     - 3,513
   * - clean_build_1, gamboge_idx
     - 6f82d35
     - ``make signoff`` from a clean clone, ECO in two rounds, GDS, SIGNOFF PASS; own flat timing FAIL (-3.3 at SS)
     - +1.2 (sign-off)
     - 0
     - +2.2
     - 0
     - 0
     - 31,344 (sign-off's count)
     - 5,102

   * - clean_build_1_eco, gamboge_idx
     - 6f82d35
     - second ECO round of clean_build_1 again with its margin, GDS, SIGNOFF PASS
     - +16.0 (sign-off)
     - 0
     - +2.6
     - 0
     - 0
     - 31,344 (sign-off's count)
     - 5,102

   * - clean_build_2, idx_port
     - 6f82d35
     - ``make signoff`` from a clean clone of commit 62d9b98, GDS, SIGNOFF PASS
     - +8.8 (sign-off)
     - 0
     - +6.8
     - 0
     - 0
     - 22,686 (sign-off's count)
     - 3,524
   * - clean_build_2, gamboge_idx
     - 6f82d35
     - the same ``make signoff``; stopped in the repair after global route (GRT-0228)
     - -67.5 before repair
     - -6,158
     - -8.1
     - 0
     - not routed
     - 31,901 (flow's count)
     - 4,457 (synthesis)


   * - clean_build_3, idx_port
     - 6f82d35
     - ``make signoff`` from a clean clone of commit a2ca68a, GDS, SIGNOFF PASS
     - +8.7 (sign-off)
     - 0
     - +5.0
     - 0
     - 0
     - 22,689 (sign-off's count)
     - 3,521
   * - clean_build_3, gamboge_idx
     - 6f82d35
     - the same ``make signoff``, ECO in two rounds, GDS; SIGNOFF FAIL on electrical (3 pins at 324 to 343 ps slew)
     - +18.7 (sign-off)
     - 0
     - +5.2
     - 0
     - 0
     - 31,305 (sign-off's count)
     - 5,100
   * - clean_build_3_eco, gamboge_idx
     - 6f82d35
     - second ECO round of clean_build_3 again with midway buffers (commit 1aa54f2), GDS, SIGNOFF PASS; own checks all PASS
     - +18.7 (sign-off)
     - 0
     - +5.2
     - 0
     - 0
     - 31,305 (sign-off's count)
     - 5,100

   * - clean_build_3_eco_full, gamboge_idx
     - 6f82d35
     - both ECO rounds of clean_build_3 again at commit 1aa54f2, GDS; 28 sign-off checks PASS, levels failed on a partition report copied in late and passed alone
     - +18.7 (sign-off)
     - 0
     - +5.3
     - 0
     - 0
     - 31,305 (sign-off's count)
     - 5,100

   * - release_1_0, idx_port
     - 6f82d35
     - ``make signoff`` from a clean clone of commit 25a618f, GDS, SIGNOFF PASS; ``--release`` PASS
     - +9.5 (sign-off)
     - 0
     - +8.0
     - 0
     - 0
     - 22,750 (sign-off's count)
     - 3,516
   * - release_1_0, gamboge_idx
     - 6f82d35
     - the same ``make signoff``, ECO in two rounds, GDS, SIGNOFF PASS; own checks all PASS; ``--release`` PASS; ``make handoff``
     - +17.4 (sign-off)
     - 0
     - +4.6
     - 0
     - 0
     - 31,881 (sign-off's count)
     - 5,079
   * - idx_port_repeat_1
     - 6f82d35
     - repeatable synthesis and fixed outline, GDS and views, SIGNOFF PASS (29 checks)
     - +9.1 (sign-off)
     - 0
     - +6.9
     - 0
     - 0
     - 22,951 (sign-off's count)
     - 3,557
   * - wings_trial_0
     - 6f82d35
     - wings outline on release 1.0's partition views, global route stopped with overflow
     - +1.2 (clock stage)
     - 0
     - +3.8
     - 66,059
     - not routed
     - 31,180 synthesized
     - not measured
   * - wings_attempt_1
     - 6f82d35
     - wings outline, egress pins at the centre, global route ended with overflow
     - +4.7 (clock stage)
     - 0
     - +5.4
     - 1,152
     - not routed
     - 31,180 synthesized
     - not measured
   * - wings_attempt_2
     - 6f82d35
     - egress pins over the wings, global route stopped, not converging
     - 0.0 (clock stage)
     - 0
     - +5.8
     - not reported
     - not routed
     - 31,180 synthesized
     - not measured
   * - wings_attempt_3
     - 6f82d35
     - global route without overflow by 133 detours under the partitions;
       repair after it stopped (GRT-0229)
     - -1,265.2 (global route)
     - -285,655
     - +6.7 (clock stage)
     - 0
     - not routed
     - 40,611
     - 5,705
   * - rebuild_band_1
     - 6f82d35
     - GDS, extracted; top SIGNOFF PASS
     - +15.6
     - 0
     - +5.6
     - 0
     - 0
     - 31,160 synthesized
     - 5,457
   * - wings_attempt_4
     - 6f82d35
     - partition with the M6 band SIGNOFF PASS; top global route with 86
       overflow and 163 detours under the partitions
     - -994.1 (global route); partition +2.5
     - not reported
     - -2.1 setup after the clock stage; partition hold +5.6
     - 86
     - not routed
     - 37,134 placed
     - not measured
   * - wings_attempt_5
     - 6f82d35
     - top global route with no overflow and no detour under the
       partitions, on attempt 4's partition views with the band open to the
       north edge
     - -189.6 (global route)
     - -18,878 (global route)
     - -2.1 setup after the clock stage
     - 0
     - not routed
     - 37,134 placed
     - not measured
   * - guard_build_1, idx_port
     - c02caa8
     - GDS, extracted; SIGNOFF PASS
     - +20.6
     - 0
     - +6.0
     - 0
     - 0
     - 22,999 synthesized
     - 3,596.9
   * - guard_build_1, gamboge_idx
     - c02caa8
     - GDS, extracted; SIGNOFF PASS, own checks and hand-off pass
     - +18.5
     - 0
     - +5.0
     - 0
     - 0
     - 31,160 synthesized
     - 5,575.3
   * - guard_build_2, idx_port
     - 977a942
     - GDS, extracted; SIGNOFF PASS
     - +10.9
     - 0
     - +8.7
     - 0
     - 0
     - 22,963 synthesized
     - 3,585.7
   * - guard_build_2, gamboge_idx
     - 977a942
     - GDS, extracted; SIGNOFF PASS, own checks pass
     - +18.7
     - 0
     - +5.2
     - 0
     - 0
     - 31,160 synthesized
     - 5,577.4
   * - bench_signoff_1, idx_port
     - 977a942 (bench of 1570a69)
     - sign-off of the guard_build_2 layout; SIGNOFF PASS
     - +10.9
     - 0
     - +8.7
     - 0
     - 0
     - 22,963 synthesized
     - 3,585.7
   * - bench_signoff_1, gamboge_idx
     - 977a942 (bench of 1570a69)
     - sign-off of the guard_build_2 layout; SIGNOFF PASS
     - +18.7
     - 0
     - +5.2
     - 0
     - 0
     - 31,160 synthesized
     - 5,577.4

The record of each run is the .rst file of its name. Run clean_build_1_eco
is recorded in clean_build_1.rst, and runs clean_build_3_eco and
clean_build_3_eco_full in clean_build_3.rst, and run idx_port_repeat_1 in
synth_repeat.rst. Where a run kept
report excerpts or a layout picture, they are in the folder of the same
name.

runs/signoff.csv holds the figures that ``signoff run --record`` wrote for
both levels in the sign-off of run bench_signoff_1.
The sign-off check ``record`` compares later runs with them.
