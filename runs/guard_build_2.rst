Session guard and retrain while down
====================================

This run lays out the design with the bring-up guard at every end of a link
session, the retrain after 16 CRC errors while the link is down, and the
self-contained hand-off constraints, and writes the hand-off from it.

Cause and fix
-------------

Two faults remained in the bring-up logic after run guard_build_1.

- A drop from up started no guard. A side that came up on the far die's
  SEE_LOCK and then lost lock (its own ``rx_rst_n``) could relock on far
  pattern words sent before the far die came up on its last SEE_LOCK, and
  come up on flits of the far session that its own TRAIN had ended. The
  guard now starts at every end of a session (``going_down`` as well as a
  withdrawal and a core reset). The message model finds the case with only
  that part of the guard turned off (cex_drop_no_guard, "acknowledgement
  outside the window"). The bench case with 16 cycles added between the dies
  each way passes before the fix as well, because the bench's far die comes
  up about 14 cycles after a drop (design review, row G1).
- A burst of bit errors on one lane during the lock search could lock that
  lane one bit off. Every later word was a CRC error, and while down a CRC
  error only cleared the recorded far values, so the link stayed down until
  ``rx_rst_n``. Now 16 consecutive CRC errors while down with the lanes
  locked request a retrain, and a run of more than 16 ones takes the
  earliest window's phase. The new bursts of ``test=skew`` fail before the
  fix::

      BENCH FAIL port 0: link still down 300 cycles after a burst of 14 words on bit 0 of lane 0 from step 1, PORT_STATUS0 ff00010a (at 8585.086 ns)

  and pass after it, with 13 wrong locks retrained in 41 bursts (seed 4).

The specification now derives the 64-cycle guard from a PHY and package
delay of at most 16 cycles each way, which the interface note states.

Run
---

``make final-gamboge_idx THREADS=10`` ran on a clean clone of commit 977a942
with an empty build folder, from 14:22 to 18:39. The partition's sign-off
(``-j 3 --record``) ran at commit b644a09 beside the top's build, and the
top's sign-off (``-j 12 --record``), the own checks and ``make handoff
THREADS=10`` at commit 6a5dba7, after a fast-forward of the clone. The commits
after 977a942 change the bench, the models and documents, none of the flow's
stage inputs, and ``make`` found every stage up to date.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - partition ECO
     - setup +7.3 ps, hold +8.8 ps before it on extracted parasitics, nothing to repair
   * - partition sign-off
     - SIGNOFF PASS, 27 checks: setup +10.9 ps, hold +8.7 ps (FF), slew 312.9 ps (FF), IR 0.34% VDD and 0.36% VSS, 32.72 mW, 22,963 cells synthesized, 120,400 um of wire, mutants 27 of 30 and 18 of 20
   * - top ECO, first round
     - setup -51.2 ps and hold +3.7 ps before it, 15 slew or capacitance misses; one net of 32 loads split, one SLVT swap, 8 nets routed again; SRAM clocks 44.8 to 63.4 ps ahead of their columns' flops
   * - top ECO, second round
     - setup +2.7 ps, hold +5.2 ps, no miss (extracted)
   * - top sign-off
     - SIGNOFF PASS, 28 checks: setup +18.7 ps, hold +5.2 ps (FF), IR 2.03% VDD and 2.17% VSS, 277.1 mW, 31,160 cells synthesized, 552,607 um of wire, mutants 28 of 30 and 19 of 20, line coverage 99.7%
   * - own checks
     - all pass: clock-reports (core_clk insertion 448.1 ps, skew 51.1 ps, 34.3 ps in each partition; flat func setup +10.9 and hold +7.5 ps at SS, setup +37.3 and hold +5.2 ps at FF; SLVT 0.2% of 138,321 cells), lane-report, scan-shift (10 chains), xcheck-netlist, spare-cells, partition-band, band-timing (SS setup +7.3 ps, FF hold +8.8 ps)

Sign-off excerpts are in guard_build_2/ with the ECO lines and the layout
picture.

.. list-table::
   :header-rows: 1

   * - figure
     - guard_build_1
     - guard_build_2
   * - partition setup, hold
     - +20.6, +6.0 ps
     - +10.9, +8.7 ps
   * - top setup, hold
     - +18.5, +5.0 ps
     - +18.7, +5.2 ps
   * - top IR drop
     - 2.17%
     - 2.17%
   * - top power
     - 276.9 mW
     - 277.1 mW

``make handoff THREADS=10`` then ran on this build in 13 minutes and ended
with ``HANDOFF SDC PASS: 8 files``.


Not run or open
---------------

- ``signoff run --release`` was not run on this build, and no second build
  repeats it. It is not a release.
- The bench's case for the guard at a drop does not fail before the fix
  (design review, row G1). The model's counterexample is the test that does.
- The protocol models cover a drop and a retrain while down in separate runs,
  never both in one (protocol models note).
