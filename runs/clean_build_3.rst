Third clean make signoff
========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 THREADS=12
PARTITION_SIGNOFF_CORES=3`` ran on a fresh clone of commit a2ca68a (the
route stage's repair without gate cloning, after run clean_build_2) with an
empty build folder, from 17:14. The partition signed off. The top was
built to GDS and passed every sign-off check but electrical, where three
pins stayed over the 320 ps slew limit at SS, so the top did not sign off
and the release was not made. Times are in ps at SS unless stated.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition, synthesis to views (THREADS=12)
     - built
     - 17:14 to 17:35, 21 min
   * - top, synthesis to GDS (THREADS=12)
     - built, routed clean after 17 passes
     - 17:35 to 19:54, 2 h 19 min
   * - partition sign-off, beside the top's build (-j 3)
     - SIGNOFF PASS, 28 checks (frozen, antenna, rebuilt, levels, faults
       and record N/A)
     - 17:35 to 17:59
   * - top sign-off (-j 12)
     - SIGNOFF FAIL: 28 passed, electrical failed (lock passed)
     - 19:54 to 20:12
   * - own checks, side by side
     - see below
     - from 20:12

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figure
   * - synthesis
     - 17:36
     - 31,325 cells in the flow's count (31,305 in sign-off's)
   * - floorplan, placement, clock tree
     - 17:46
     -
   * - global route and repair, two rounds
     - 17:52
     - before repair: setup -56.0, hold -15.9, no overflow. After: setup
       +7.9, hold +10.2
   * - detailed route
     - 19:05
     - 21,536 violations after pass 0, 7,631 after pass 1, 47 after passes
       11 and 12, 0 after pass 16 (73 min, 12 threads)
   * - ECO, first round
     - 19:31
     - before: setup -39.6, hold +7.4, 9 slew or capacitance misses; nine
       drivers swapped to SLVT; the setup repair stopped on RSZ-0074 (a net
       of 107 loads whose global route reached one) and sized only. After:
       setup -2.1, hold +7.4, 4 misses (extracted)
   * - ECO, second round
     - 19:51
     - 76 cells sized, 2 slew buffers. After: setup +25.8, hold +7.4,
       3 misses (extracted)
   * - fill, GDS, picture
     - 19:54
     -

The passes from 5 to 12 spent their time on one cluster in the corridor
at x = 229.3 to 229.8 um, y = 89.7 to 94.4 um (32 of the 47 violations
after pass 12, M2 to M4 shorts and end-of-line spacing among the slot
control's g_next and q0_next nets), which cleared in pass 16.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - idx_port
     - gamboge_idx
   * - setup at SS
     - +8.7
     - +18.7
   * - hold, worst of SS and FF
     - +5.0
     - +5.2
   * - IR drop (worse rail)
     - 0.40%
     - 2.16%
   * - worst slew at SS, limit 320 ps
     - met
     - 343.2 ps at place10995/A; 332.9 at place10866/A, 324.4 at
       _51854_/A
   * - synthesized cells (sign-off's count)
     - 22,689
     - 31,305
   * - placed cells
     - 23,822
     - 37,174
   * - wire
     - 119,777 um
     - 541,735 um
   * - power
     - 32.5 mW
     - 275.2 mW

The three pins over the limit are the far ends of single-load nets in
placement's buffer chains along the corridor: net10996 from place10996 at
x = 287.6 um to place10995 at x = 158.3 um (129 um), net15353 from
wire15353 (125 um) and net10946 from place10946 (110 um). The ECO's first
round had swapped those drivers to SLVT, the only step it had for a net
with too few loads to split, and repair_design, which times the nets it
changes without wire, found nothing to do.

Own checks
----------

The own checks ran inside ``make signoff`` after the top's sign-off, on
its layout netlists and parasitics, and all four passed (20:12 to 20:55).
``make signoff`` ended with SIGNOFF FAIL for the top's sign-off alone,
after 3 h 41 min.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
     - result
   * - flat timing, func: setup, hold
     - +8.7, +10.6
     - +37.4, +6.0
     - PASS
   * - flat timing, shift: hold
     - +24.1
     - +6.0
     - PASS
   * - flat core_clk: insertion, skew across the hierarchy, in a partition
     - 462.2, 65.1, 39.0
     - 292.8, 49.1, 24.0
     - PASS
   * - flat rx_clk: insertion, in a lane, in a port
     - 119.9, 2.9, 4.8
     - 67.4, 3.0, 5.4
     - PASS
   * - receive capture per lane: setup, hold
     - 219.7 to 223.4, 198.8 to 203.0
     - 230.0 to 233.8, 212.0 to 216.9
     - PASS
   * - transmit bits against tx_clk
     - -19.6 to -1.6
     - -14.1 to -3.9
     - PASS
   * - SLVT share
     - 0.2% of 132,462 placed cells
     -
     - PASS

Scan shift passed through all ten chains (22,552 of 22,590 flops; the 38
reset synchronizer flops are on no chain), and the four-state run found
sp_in_ready, sp_out_valid, csr_ack and tx_clk0 to 3 known in all 777 core
cycles after reset.

Second ECO round with midway buffers
------------------------------------

Run clean_build_3_eco took a copy of this build, put the first round's
database back in place of the second's, and ran the second ECO round again
at commit 1aa54f2 (``make -f flow/common/stages.mk LEVEL=gamboge_idx
THREADS=12 eco-round2``), then the final stage. Routing, the partition and
the first round are this run's. A first try at commit aab66c7 stopped in
the detailed placer with signal 11: the four new buffers were padded, and
a probe on the same database showed the placer crash with only those four
padded and pass with them unpadded, so the level now names them as cells
that take no padding.

.. list-table::
   :header-rows: 1

   * - figure
     - clean_build_3
     - clean_build_3_eco
   * - second round
     - 76 cells sized, 2 slew buffers
     - 4 buffers half way along net10996, net10867, net10988 and net10946;
       76 cells sized; 15 nets routed again, clean after 3 passes
   * - after the round (flow's extraction)
     - setup +25.8, hold +7.4, 3 slew misses
     - setup +31.1, hold +7.4, no slew or capacitance miss
   * - top sign-off, setup at SS
     - +18.7
     - +18.7 (u_csr_bridge.core_address[2] to u_register_file.read_data[21])
   * - top sign-off, hold
     - +5.2
     - +5.2
   * - worst slew at SS, limit 320 ps
     - 343.2 ps
     - 314.2 ps (place11266/A)
   * - top sign-off verdict
     - SIGNOFF FAIL, electrical
     - SIGNOFF PASS, 29 checks (lock passed; record N/A in a ``--record``
       run)
   * - flat timing, func: setup, hold at SS; at FF
     - +8.7, +10.6; +37.4, +6.0
     - +8.7, +10.6; +37.4, +5.5
   * - flat timing, shift: hold at SS, FF
     - +24.1, +6.0
     - +23.2, +5.5
   * - own checks in all
     - all PASS
     - all PASS (clock reports 12 of 12, lane report, scan shift through
       ten chains, four-state run)

The flat func setup of +8.7 equals the partition's own sign-off figure;
the flat check reports no path, so where it lies was not read. The clock, lane and SLVT figures are
those of clean_build_3 above to 0.1 ps; the SLVT share is 0.2% of 132,464
placed cells. Sign-off ran as ``signoff run signoff/gamboge_idx.toml -j 10
--record`` from a clone of commit 1aa54f2 beside the project, and the own
checks as in ``make signoff`` (``make -f scripts/checks.mk`` with each
check side by side, started once sign-off had written its parasitics).

Both ECO rounds with midway buffers
-----------------------------------

Run clean_build_3_eco_full took another copy of this build and ran both
ECO rounds again from the routed database at commit 1aa54f2 (``make -f
flow/common/stages.mk LEVEL=gamboge_idx THREADS=12 eco``, the partition's
views held with ``-o``), then the final stage: the ECO as the next clean
``make signoff`` runs it on this routing.

.. list-table::
   :header-rows: 1

   * - round
     - steps
     - after (flow's extraction)
   * - first
     - nine drivers swapped to SLVT; one buffer half way along net10996;
       setup repair stopped on RSZ-0074 and sized 14 cells; 4 nets routed
       again
     - setup -0.3, hold +7.4, 4 slew misses
   * - second
     - four buffers half way (net11269, net10867, net10946, net10988); 74
       cells sized; 15 nets routed again, clean after 7 passes
     - setup +26.2, hold +7.4, no slew or capacitance miss

Sign-off (``signoff run signoff/gamboge_idx.toml -j 10 --record``) passed
28 checks, electrical among them (worst slew 313.8 ps at SS), with setup
+18.7 and hold +5.3, and failed levels: the partition's sign-off report
was copied into the build folder after the run had started. Run again
alone with the report in place (``--only levels``), levels passed. The
same omission left the partitions' 4 x 32.5 mW out of the power figure
(145.2 mW), so that figure is not the block's. The run is therefore not a
SIGNOFF PASS of this layout; it shows the ECO of commit 1aa54f2 leaving no
electrical miss on this routing.

The own checks ran on that layout as in ``make signoff`` and all passed:
flat func setup +8.7 and hold +10.6 at SS, +37.4 and +6.4 at FF; flat
shift hold +23.2 at SS and +6.4 at FF; clock reports 12 of 12; every lane
of the lane report at SS and FF (the figures of clean_build_3 above); scan
shift through ten chains; the four-state run; SLVT 0.2% of 132,465 placed
cells.

Not run
-------

- ``signoff run --release`` and ``make handoff`` did not run on either
  layout, since neither came from one clean ``make signoff`` that passed.
- runs/signoff.csv was not taken from these runs: it keeps the figures of
  runs clean_build_1 and clean_build_1_eco, which the README and the
  documents describe.

Excerpts: signoff_idx_port.txt, signoff_gamboge_idx.txt (verdict lines
and the slew report), eco.txt (the ECO rounds' own lines),
route_drc_iterations.txt. Run
clean_build_3_eco: signoff_gamboge_idx.txt (verdict lines, slew report and
the second round's own lines) and final.png in clean_build_3_eco/. Run
clean_build_3_eco_full: signoff_gamboge_idx.txt in clean_build_3_eco_full/.
