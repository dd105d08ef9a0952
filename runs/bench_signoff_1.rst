Sign-off with the bring-up tests
================================

This run signs off the layout of run guard_build_2 again with the bench of
commit 1570a69. The RTL, constraints and flow are those of 977a942, so the
layout is unchanged, and only the bench's checks differ.

Cause and fix
-------------

Run guard_build_2 left three gaps in the bench around the bring-up mends.

- Two mutants of ``link_control.sv`` survived at the partition: the error
  count's clear at a drop and while sending TRAIN stuck at 0 (line 91), and
  ``is_code`` stuck at 0 in the far receive tile flag (line 134). In
  ``test=link_errors`` the design now meets ``rx_rst_n`` after a run of CRC
  errors while up, relocks on exactly three clean markers and then reads 15
  or 16 errored words. It must not retrain after 15 and must retrain after
  16. A copy of the RTL with line 91 mutated fails::

      BENCH FAIL port 1 retrained after 15 CRC errors in a row while down and locked, 9 more counted while up before the drop (at 27450.500 ns)

  In ``test=link_drop`` a far core reset follows a LOCKED period whose
  transmit tile word does not reach the design's link logic (as when the
  receive crossing refuses that word), and the new receive tile word comes
  late. The design must send LOCKED until it comes. The mutated copy fails::

      BENCH FAIL port 1: design sent SEE_LOCK at 6586.750 ns after the far reset's TRAIN, before the far receive tile word sent from 6621.172 ns (at 6593.172 ns)

- The bench's case for the guard at a drop passed before the fix. Its far
  die relocked about 14 cycles after a drop, so its pattern words of an
  ended session were gone before the design relocked. ``test=skew`` now
  repeats the rx resets after link-up in 36 rounds with a slower far die
  (receive path 1 to 5 cycles longer, lock 56 to 63 cycles after a drop,
  16 cycles added towards it and 16, 8 or 0 back). On the RTL of commit
  df81c5c, before the drop guard, the part run alone fails at seeds 4 and
  10::

      BENCH FAIL port 2: design came up on the far session that its own code word ended at 1185.108 ns, before any far SEE_LOCK code since (at 1221.108 ns)

  On the current RTL it passes, with far pattern words of before the far
  die's link-up at the design's pins 14 or more cycles after ``rx_rst_n`` in
  8 of the 36 rounds (at most 20.1 cycles, seed 4). The full ``test=skew``
  on the old RTL stops earlier, at the lane burst case of review row G2.

All 13 runs of the bench pass on the RTL in 7 s in all.

Run
---

Both levels were signed off on the build folder of run guard_build_2 after
a fast-forward of its clone to commit 1570a69, with ``--record``. The
partition ran with ``-j 5`` (25 minutes) and the top with ``-j 15``. A first
top run started beside the partition's failed its ``levels`` check ("no run
of its own has judged this GDS") and read 146.3 mW, since the partition's
sign-off folder was still being written, so the top was run again once the
partition had passed.

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - idx_port
     - SIGNOFF PASS, 27 checks: setup +10.9 ps, hold +8.7 ps (FF), 32.72 mW, 22,963 cells synthesized, line and branch coverage 100.0%, mutants 28 of 30 and 19 of 20 (survivors ``clock_gate.sv`` line 11, ``replay_ram.sv`` line 19, ``rx_retry.sv`` line 125)
   * - gamboge_idx
     - SIGNOFF PASS, 28 checks (second run, 17 minutes): setup +18.7 ps, hold +5.2 ps (FF), 277.1 mW with each partition at 32.72 mW, 31,160 cells synthesized, line and branch coverage 99.7%, mutants 28 of 30 and 19 of 20 (survivors ``write_crossbar_group.sv`` line 34, ``rx_deskew.sv`` line 101 and ``rx_check.sv`` line 54)

Both levels' figures equal those of run guard_build_2 to the last digit,
as the layout is the same (summary lines in
bench_signoff_1/), and runs/signoff.csv came out unchanged. Its mutant score rose from 27 of 30 and 18 of 20.
A run of the partition's mutants alone at commit 15bf6b6 (``--only
mutants``) had already shown the two survivors of run guard_build_2 killed.

Not run or open
---------------

- The own checks were not run again. They read the layout, netlists and
  parasitics, which this run does not change, and passed in run
  guard_build_2.
- ``make handoff`` was not run again, for the same reason. The hand-off of
  run guard_build_2 stands.
- The clone has no copy of the locked limits, so its ``lock`` check read
  N/A. ``signoff lock`` passed in the working tree at this commit.
- ``signoff run --release`` was not run, and no second build repeats the
  layout. It is not a release.
