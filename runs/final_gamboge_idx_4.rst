Fourth gamboge_idx: top-level ECO steps on the routed database of run 3
======================================================================

The ECO stage and everything after it were run again on the routed
database of run final_gamboge_idx_3 (route.odb of that run, flow of commit
dfd6765), with the stage of commit a30722e: a level may now give the stage
steps of its own (flow/LEVEL/eco.tcl), which run on the extracted
parasitics before the stage's repair. Stages up to routing were not run
again. Command: ``make -f flow/common/stages.mk LEVEL=gamboge_idx
THREADS=8`` with the eco and final targets, in a scratch build whose
route.odb is that of run 3 and whose partition is that of run
final_idx_port_5. Times are in ps at SS unless stated.

Steps
-----

- Slow nets split. Every net with a pin over the 320 ps slew limit on the
  extracted parasitics and more than 16 loads gets its loads split into
  clusters by location, each behind a BUFx4f at its centre. In run 3 most
  of the slew misses sat on one BUFx24 net with 150 loads in a box of 22 x
  13 um, whose routed wire took 263 ps to its farthest load (462 ps of
  slew), with the read rotator's stage_b flops behind it at up to -40 ps.
  repair_design had left that net alone, since its own wire estimate finds
  it fine.
  On this layout it split seven nets (net8253 with 150 loads behind 10
  buffers, net8583 120 behind 8, net8251 107 behind 7, net8277 86 behind
  6, net8512 80 behind 5, net8448 78 behind 5, net7992 22 behind 2: 43
  buffers in all).
- SRAM clock taps. The two buffers at the head of each column's SRAM tree
  are sized down until the column's SRAM clock pins arrive about 50 ps
  ahead of its flops at SS on the extracted parasitics (the plan's lead;
  run 3 had 58 to 77 ps):

  .. list-table::
     :header-rows: 1

     * - column
       - flops (mean, SS)
       - SRAM clock pins before
       - after
       - sized
     * - 0
       - 425.0
       - 360.4
       - 370.9
       - core_clk_sram0 to BUFx8
     * - 1
       - 433.2
       - 356.7
       - 376.6
       - both to BUFx2, the smallest allowed (target 383.2 not reached)
     * - 2
       - 417.8
       - 354.0
       - 364.9
       - core_clk_sram2 to BUFx8
     * - 3
       - 416.8
       - 359.2
       - 369.9
       - core_clk_sram3 to BUFx8

The inserted cells are kept from the stage's repair, which times their new
nets without wires.

Timing ECO
----------

After the two steps the stage's repair found 42 slew nets (16 buffers, 15
cells resized), 40 setup endpoints (37 cells resized, 32 of them to a
faster threshold voltage) and 3 hold endpoints (3 buffers), and 104 nets
were routed again. As in run 3, the first attempt's router stopped with
DRT-1231 on u_slot_control.slot_q[11]/SE, and the second attempt went
through: 2,509 violations after the first pass, 0 after the seventeenth
(56 minutes for the stage).

.. list-table::
   :header-rows: 1

   * - extracted, in the stage
     - before
     - after (run 3's ECO)
     - after (this run)
   * - setup WNS, SS
     - -77.4
     - -59.3
     - -45.5
   * - hold WNS, FF
     - +3.4
     - +5.2
     - +3.9
   * - slew or capacitance misses (pins, both corners)
     - 304
     - 197
     - 10

The hold figure is under the stage's 5 ps margin: repair stopped at +5.2 ps
on its own estimate, and the extraction after routing gives +3.9.

Sign-off
--------

``signoff run signoff/gamboge_idx.toml -D dir=FOLDER -j 14`` on the final
layout of this run (verdict and items in final_gamboge_idx_4/signoff.txt).

The first sign-off of this layout failed grid and could not count ir: the
43 split buffers, marked dont_touch so that the stage's repair keeps them,
were passed over by the final stage's global_connect, which left 86 supply
pins on no net. The final stage now ties such pins (commit 5dca87a, "final:
86 supply pins tied after global_connect"); the final stage was run again
with it, and the sign-off below is on that layout.

Verdict: SIGNOFF OPEN, 27 checks pass (drc, lvs, grid, ir at 2.02% and
2.15%, clocks, routing, crossings, equiv, gatesim, mutants, sdc, exceptions,
levels, goals among them); slack, electrical and record are open, each
with its row in signoff/pending. Figures: power 279.5 mW, cell area 4,492.8
um2, 618,420 um of wire.

Against run 3: setup -47.7 ps on 8 endpoints (was -57.7 on 69), TNS -189.4
ps (was -764); the read rotator's stage_b endpoints no longer miss. The
remaining misses are the read enables of u_bank11, u_bank7, u_bank15 and
u_bank3 (-47.7, -45.2, -38.6, -31.5 ps) from sp_out_ready, and
REPLAY_TIMEOUT into u_port3 (-13.7 ps). Slew: 10 pins over at SS in both
modes (was 142), worst 362 ps on _37291_/Y, none at FF (was 188). Hold
+3.9 ps at FF and +38.4 ps at SS in both modes.

Own checks
----------

The own checks (flat clocks, hand-off report, flat timing, scan shift,
four-state run) were not run on this layout; their figures stand from run
final_gamboge_idx_3. This run's ECO sized the SRAM clock taps, split data
nets and added buffers; the flops' clock trees and the scan chains' order
are those of run 3.

Trials on the same routed database
----------------------------------

Three other sets of steps ran before this one, each on run 3's routed
database in a scratch build of its own:

- With a step that moved the cells of each failing path's detour toward the
  straight line between the path's cells at either end, by at most the side
  inputs' slack less 15 ps at 1 ps of wire delay per um, and with repeaters
  (below). It moved the read enables' decode (ten cells after the
  sp_out_ready input) by up to 58.3 um. The router needed 12 iterations
  after the first pass (110 minutes), and the extracted result was much
  worse: setup -166.9 ps in the stage, from u_drain_control.drain_slot
  through the decode's side inputs into u_drain_control.read_half. Those
  side inputs come from an AND3x1 and an AOI221x1, which now drove about 58
  um more wire (153 ps, and 288 ps of slew at the OR4 input). The repair
  after the move timed those nets on their old parasitics and did not see
  it. The step was dropped.
- The same with 0.6 ps per um, and with the specification's 320 ps set as
  the design's slew limit for the repair, so that the partitions' input
  pins (which carry no limit in their views) are repaired too. Both were
  stopped before routing ended, to keep the machine's memory for the run
  above. The first of them had set the limit as 0.32, which the tools take
  in ps (the kit's Liberty time unit), and stopped with RSZ-0090.
- Splitting and SRAM taps as here, plus a repeater half way on each stage
  of the worst twelve failing endpoints' paths whose load lay more than 100
  um from its driver (ten repeaters: two on the read-enable broadcast to
  the eastern SRAMs, eight on REPLAY_TIMEOUT's wires to u_port3). Routed
  clean after 19 iterations (59 minutes with the DRT-1231 retry). Extracted
  in the stage: setup -82.0 ps, hold +3.8 ps, 9 slew or capacitance misses
  (run 3's ECO: -59.3, +5.2, 197). With sign-off's SS libraries and SDC on
  that extraction: the stage_b misses were gone, but the read enables
  reached -85.6 ps (u_bank11) and REPLAY_TIMEOUT into u_port3 -36.9 ps
  (run 3: -57.7 and -8.1). The repeaters stood where legalization left
  them, off the straight way: the one before u_bank11 took 67.4 ps where
  the wire alone had taken 45. The repeater step was dropped.
