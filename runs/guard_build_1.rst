Bring-up guard and hand-off constraints
=======================================

This run lays out the design with the bring-up guard of the specification
(Link bring-up) and writes the hand-off with self-contained constraints.

Cause and fix
-------------

A port that fell back from SEE_LOCK while its link was down, on a CRC error
or a far TRAIN code, recorded the far die's pattern words that were still on
their way, sent before the far die came up on the port's last SEE_LOCK. The
port returned to SEE_LOCK and came up on the far die's flits, in a session
that its own LOCKED word had already ended, and acknowledged them into the
far die's next session. The far die then skipped one of the port's tiles.
The bench's new case in ``test=link_drop`` fails on the RTL before the fix
with::

    BENCH FAIL port 0: design came up on the far session that its own code word ended at 8980.687 ns, before any far SEE_LOCK code since (at 8985.687 ns)

and the message model, given corrupted words while a side is down and a
check of every received acknowledgement against the window, finds the same
case in three forms (counterexample runs cex_error_no_guard,
cex_train_no_guard and cex_reset_no_guard, "acknowledgement outside the
window"). The fix is a 64-cycle guard after a withdrawal of SEE_LOCK while
down, and 63 cycles after a core reset, in which the port marks no far code
or tile number as received (``link_control.sv``, commit c02caa8).

The hand-off SDCs were the flow's own files, which source a repository path
and the sign-off tool's procedures and pick their reference pins from the
loaded netlist, so none loaded alone. ``make handoff`` now writes each mode at
SS and at FF with ``write_sdc`` from the final database and checks each file
alone in OpenSTA against the flow's constraints.

Run
---

``make final-gamboge_idx THREADS=12`` ran on a clean clone of commit c02caa8
with an empty build folder, from 02:20 to 05:29. The partition's sign-off
(``-j 3 --record``) ran at commit f99106d, beside the top's build, and the
top's sign-off (``-j 12 --record``), the own checks and ``make handoff
THREADS=12`` at commit df81c5c, after a fast-forward of the clone. The
commits between c02caa8 and df81c5c change the bench, the models, the
hand-off scripts and documents, none of the flow's stage inputs, so ``make``
found every stage of the build up to date at df81c5c.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - partition to views
     - 02:20 to 02:55; ECO on extracted parasitics with the band filled: setup +20.0 ps, hold +9.7 ps, 80 slew or capacitance misses mended
   * - partition sign-off
     - SIGNOFF PASS, 27 checks: setup +20.6 ps, hold +6.0 ps (FF), slew 307.4 ps (FF), IR 0.34% VDD and 0.31% VSS, 32.69 mW, 22,999 cells synthesized, 121,076 um of wire
   * - top placement
     - 35,603 cells, 45 spare groups of ten cells at a 15.7 um pitch; setup +15.3 ps on ideal clocks
   * - clock tree
     - core_clk at 404.4 to 432.2 ps (SS), setup +8.0 ps and hold +7.5 ps after the stage's repair
   * - global route
     - no overflow, 615,959 um; setup -80.1 ps before repair and +1.7 ps after it, hold +10.0 ps
   * - detailed route
     - 9,372 violations after the first pass, one M3 spacing from pass 26, none after pass 32; 551,591 um
   * - ECO, first round
     - setup -6.6 to +1.4 ps, hold +5.0 ps, 5 slew or capacitance misses mended by two SLVT swaps and 5 nets routed again, no midway buffer; SRAM clocks 35.1 to 63.0 ps ahead of their columns' flops, tree left as built
   * - ECO, second round
     - setup +1.4 to +25.2 ps, hold +5.0 ps, no miss (extracted)
   * - top sign-off
     - 05:30 to 05:49; SIGNOFF PASS, 28 checks (lock, frozen, antenna, rebuilt, faults and record N/A)

Sign-off of the top::

    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=31160 die_area_um2=59720 ... cell_area_um2=5575.3 wire_length_um=5.521e+05 power_mw=276.92 ... setup_slack_ns=0.018478 hold_slack_ns=0.005006 ...
    SIGNOFF PASS gamboge_idx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is N/A because the clone stands outside the project's
checkout, where the locked limits are compared; ``signoff lock`` in the
checkout passed.

The own checks ran on the same build (``scripts/checks.mk``) and all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock-reports
     - 12 reports pass; core_clk skew 34.5 ps in each partition and 60.5 ps over the die (SS), insertion 441.2 ps; flat timing func SS setup +12.4 and hold +12.4 ps, FF setup +33.1 and hold +5.0 ps; SLVT 358 of 138,307 cells (0.3%)
   * - lane-report
     - capture setup 220.8 to 222.5 ps and hold 199.4 to 202.0 ps (SS), transmit skew -19.8 to -2.0 ps (SS)
   * - scan-shift
     - 10 chains flushed, 22,580 of 22,783 flops on chains (38 with an asynchronous reset, 165 spare)
   * - xcheck-netlist
     - ready, valid, acknowledge and forwarded clocks known in all 777 core cycles after reset
   * - spare-cells
     - partition 300 cells in 30 groups (1.23%), top 450 in 45 groups (1.10%)
   * - band-timing
     - SS setup +20.0 and hold +42.1 ps, FF setup +156.7 and hold +9.7 ps
   * - partition-band
     - one M6 obstruction, none over the band

``make handoff THREADS=12`` then ran in 17 minutes and ended with
``HANDOFF SDC PASS: 8 files``.

What changed against release 1.0
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_0
     - guard_build_1
   * - partition setup, hold
     - +9.5, +8.0 ps
     - +20.6, +6.0 ps
   * - top setup, hold
     - +17.4, +4.6 ps
     - +18.5, +5.0 ps
   * - top IR drop
     - 2.15%
     - 2.17%
   * - top power (workload)
     - 274.9 mW
     - 276.9 mW
   * - top cells synthesized
     - 31,881
     - 31,160

Not run or open
---------------

- ``signoff run --release`` was not run on this build, and no second build
  repeats it. It is not a release.
- This layout does not hold the later mends of the bring-up logic (design
  review rows G1 and G2: no guard after a drop from up, and a false lane lock
  from an error burst during the lock search, which kept the link down until
  ``rx_rst_n``). Their RTL is in commit 977a942 and is laid out in run
  guard_build_2, so this run's layout and hand-off are superseded.
- ``make model`` ran on commit 8226cdf beside this run's detailed route (all
  six checks pass, link_deep in 282 s of its 300 s limit), and ``make -C
  model counterexamples`` found all ten expected failures.
