Design review
=============

The plan was read against the requirements by readers with no part in it, who
worked concrete cases through it and reported only faults that they could
show. Each row below gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Rows R1 to R11
come from the first reading of the plan, rows R12 to R16 from a second reading,
and rows P1 onwards from the project's own work. Rows C1 to C8 come from a
reading of the implemented design and its runs, and rows R17 to R24 from a
reading of the plan as revised for them. Rows W1 to W6 come from a reading
of the wings outline, given only the requirements and the specification,
and rows B1 to B4 from a reading of the M6 track band over the partitions,
with the same inputs and the routed partitions with and without the band.
Rows G1 to G3 come from a reading of the bring-up guard (row P6), with the
same inputs and the RTL, whose cases were run in a simulation of two
partitions wired back to back with added lane delay, skew, resets and bit
errors.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Acknowledgements taken from flits that fail CRC. With flits 8 to 50 unacknowledged and the far end at 10, a bit error turns ack 10 into 42 and flits 11 to 42 are released without being delivered.
     - serious
     - Ack and NAK are taken only from flits whose CRC passes, including flits whose data are dropped. An ack outside the window is ignored.
     - Murphi message model with corrupted words; bench run ``test=link_errors`` with bit errors on lanes 8 and 9
   * - R2
     - Deskew could never train, because rx_rst_n was held while the link was down, which is when the pattern arrives.
     - serious
     - rx_rst_n covers only an unstable rx_clk. Training runs after its release, with a LOCKED code in the pattern. FIFO writes wait for lock.
     - bench run ``test=skew`` with lane skews from 0 to 31 bit times
   * - R3
     - A core reset on one die let the two retry states disagree, so the far die accepted a new flit under an old number.
     - serious
     - A core reset forces the TRAIN pattern from its first edge, so the link drops at both ends and both retry states restart at 0.
     - Murphi message model with a reset event; bench run ``test=link_drop`` with a far core reset in mid-traffic, ``test=resets`` with core_rst_n
   * - R4
     - Positions taken from d[10:0] lost the destination tile. N = 65,536, g = 3 mixed three destination blocks in one slot.
     - serious
     - A tile is a residue class mod M. Element j goes to position (q0 + g j) mod 4,096, is stored at (g j) mod 2,048, and the drain adds q0.
     - bench run ``test=galois`` against the reference model at N = 2,048 and 65,536
   * - R5
     - Index and drain settings were read live. Changing g from 3 to 5 mid-tile wrote 479 positions twice.
     - serious
     - Descriptors are queued, frozen per tile and latched by every port. A tile with a new g waits until every port has written the previous one.
     - bench run ``test=registers`` with writes during traffic and a g change with ports out of phase
   * - R6
     - The read rotator dropped the carry. With R = 1 lanes 3, 7, 11 and 15 took the wrong positions.
     - serious
     - Lane k reads bank (k - q0) mod 16, and the in-group rotation includes the carry from the low two bits.
     - bench run ``test=drain`` with drains at every q0 mod 16
   * - R7
     - The sustained rate was below 16 coefficients per cycle and the figure did not show it.
     - serious
     - The drain follows the fill row by row, so a transpose has no gap. The tile interval is a locked goal of 128. The gap for other g is derived in the specification.
     - bench run ``test=workload`` (figure ``tile_interval``); ``test=galois`` reports its own interval
   * - R8
     - The transmit window failed at SS: an ICG's clock-to-output is about 30 ps against 87 ps for the launch flop, plus derate on the partition's model arcs.
     - serious
     - A delay matched to the launch flop after the tx_clk gate, on the launch leaf, and a stated window budget.
     - partition sign-off port budget on tx_data, passed with window margins 33.8/28.7 ps at SS (run final_idx_port_4); at the top, output setup and hold on tx_data pass with the tx_clk view arc rewritten (run final_gamboge_idx_1, ``--only slack``)
   * - R9
     - The core_clk skew budget did not close, with partition pins at 160 and 200 ps.
     - serious
     - A hand-built trunk puts the four partition pins within 5 ps at SS and FF.
     - flat-timing skew and insertion script across the hierarchy: 72.7 ps at SS and 50.7 ps at FF against 100, insertion 468.7 ps, pass (run final_gamboge_idx_3, trunk nets point to point; run final_gamboge_idx_1 had 112.2 ps)
   * - R10
     - The IR split starved the top: 1.6 W/mm2 of SRAM read 2.7% against 2% at the top.
     - serious
     - 0.5% in the partition and 2.5% at the top, bump-sized source areas, M8/M9 supply straps.
     - sign-off ir: partition 0.30%/0.33% (run final_idx_port_5); top 2.02%/2.15% against 2.5%, pass (run final_gamboge_idx_3)
   * - R11
     - Hold buffers were missing from the budgets: 2,304 SRAM inputs at five buffers each.
     - minor
     - SRAM clock pins tapped about 50 ps early, pin channels sized for the rest.
     - routed top: 5 hold buffers in the repair after global route and 3 in the ECO, 137,094 placed cells in all (run final_gamboge_idx_3); SRAM clock pins 58 to 77 ps ahead of their column's flops at SS on the routed layout (run final_gamboge_idx_3), 46.9 to 56.6 ps after the ECO sized their taps (run final_gamboge_idx_4, extracted in the stage)
   * - R12
     - A link that drops in mid-tile left the shared slot stuck, or filled it from the wrong tile, because the header has no tile number.
     - serious
     - Tile numbers are exchanged in the training pattern and both ends resume at the later one. Lost shares are counted as written, the tile is drained whole and counted in ``TILE_STATUS``.
     - bench run ``test=link_drop`` (CRC burst after 64 flits of one port)
   * - R13
     - The link came up on the same pattern that took it down. A side that went up on LOCKED could leave the far side down, or be dropped again by pattern words in flight.
     - serious
     - A third code, SEE_LOCK. The link goes up on SEE_LOCK, or on a good flit after sending it. Once up only TRAIN and LOCKED take it down.
     - Murphi message model with bring-up; bench run ``test=link_drop`` with a lost SEE_LOCK word
   * - R14
     - The drain could read a word in the cycle that the fill wrote its other half. Rows 2m and 2m+1 share a word, and the SRAM does not promise the read.
     - serious
     - The drain reads a row only when both rows of its word pair are complete. The SRAM model returns unknown data for such a read.
     - bench run ``test=workload`` with the SRAM model's collision check
   * - R15
     - Ports could latch different descriptors for one tile when a retry delayed one port's start past a register write.
     - serious
     - The descriptor is frozen per slot when the first port starts the tile. Every port and the drain use that entry.
     - bench run ``test=registers`` with one far die starting 40 cycles late
   * - R16
     - The short clock branch to the launch row broke the core_clk skew targets, with launch flops 70 to 130 ps ahead within a partition.
     - serious
     - The whole partition tree, launch row included, is built to 170 +/- 30 ps, the top trunk is lengthened, and the transmit budget is recomputed.
     - flat-timing skew script: 48.4 ps inside each partition copy, launch row included, and 72.7 ps across the hierarchy at SS (run final_gamboge_idx_3)
   * - P1
     - A two-word deskew history cannot align a 31-bit spread when the latest lane's bit phase is 15, because the earliest lane then needs 46 bits of delay.
     - serious
     - Three words of history and a delay of 0 to 47 bits.
     - bench run ``test=skew`` with spreads of 31 bits at every bit phase
   * - P2
     - Training pattern words could be taken for flits when the link is down, or flits for pattern words when it is up.
     - minor
     - Pattern words carry the same value on all ten lanes and none has a valid CRC (none of the 8,196 values has one).
     - bench runs ``test=skew`` and ``test=link_errors``
   * - P3
     - Deskew took a false alignment one pattern period off for spreads of 17 bits or more (lanes at 0 and 31 bit times). Data flits failed CRC after lock and the link dropped.
     - serious
     - The delays must span at most 31 bits. The search starts only at a marker that follows 33 marker-free bit times, which is the earliest lane's.
     - bench runs ``test=skew`` (both seeds failed before the fix and pass after it)
   * - P4
     - Far code and tile numbers were kept across a reset. A side recorded pattern words during its own retrain, or kept the far die's numbers across its TRAIN or a corrupted TRAIN, and the two dies resumed at different tiles.
     - serious
     - Far values are recorded only while sending LOCKED or SEE_LOCK and cleared by a TRAIN code or a CRC error while down. The pattern starts with the marker and a TRAIN word after a drop or reset.
     - Murphi message model (the three traces reproduce with the old rules); bench runs ``test=link_drop`` (far core reset while down after the numbers were exchanged, with and without corrupted TRAIN and tile words) and ``test=resets`` (core reset while the far SEE_LOCK pattern arrives)
   * - P5
     - A replay that ended when its last read was issued let the read data and a new flit fall due on the launch flops in the same cycle.
     - serious
     - A replay lasts until its last flit has left the SRAM output, and new flits wait for it.
     - Murphi cycle model of the transmit pipeline; bench run ``test=link_errors`` with a NAK in the cycle of flit 0 after a retrain
   * - P6
     - A side that fell back from SEE_LOCK while down (a CRC error or a far TRAIN code) recorded the far pattern words that were still on their way, sent before the far side came up on its last SEE_LOCK, returned to SEE_LOCK and came up on the far side's flits. Its own LOCKED word had ended that far session, so its acknowledgements reached the far side's next session and the far side skipped a tile that had not been lost.
     - serious
     - A withdrawal of SEE_LOCK while down, and a core reset, start a 64-cycle guard in which nothing of the far side is recorded, longer than the round trip to the far die and back.
     - bench run ``test=link_drop`` (fails before the guard); Murphi message model runs link_withdraw and link_deep_reset, with the counterexample runs cex_error_no_guard, cex_train_no_guard and cex_reset_no_guard
   * - C1
     - The top was 562 x 145.8 um (81,950 um2) with about 68 um of empty die beside the partition row and a 27 um corridor, because the read rotator took the 1,024 raw read bits across the columns. The band's cells sat near 20% utilization and every east-west wire was longer than needed.
     - serious
     - The die is 432 um wide from the partition row, stage B selects each bank's half by its bank, so 512 bits cross, and the corridor is sized from the global route on the new outline. The aspect ratio (about 3.1:1) and its cause are stated in the specification.
     - top sign-off goal die_area_um2: 59,720 um2 on 432 x 138.24 um, the corridor raised to 22.32 um for detailed routing (runs route_gamboge_idx_trial_7 and _8, final_gamboge_idx_5)
   * - C2
     - sp_out_ready arrives 400 ps into the cycle and reached the read enables of the reorder SRAMs across the die through the drain's decode, with setup -47.7 ps at SS (run final_gamboge_idx_4).
     - serious
     - An egress buffer of four beats. sp_out_ready moves only the buffer's read pointer and count, and the drain issues from the registered count.
     - bench runs ``test=workload`` (tile interval 128, turnaround 15) and ``test=drain`` with back-pressure; top sign-off setup +21.3 ps at SS with no read enable or sp_out_data among the worst paths (run final_gamboge_idx_5)
   * - C3
     - Flat timing at SS missed by -94.8 ps on 272 endpoints from the top's register file and slot control into u_port3, which the top's sign-off through the partition's views does not see (run final_gamboge_idx_3).
     - serious
     - Configuration and slot-control inputs are registered at the partition's pins, and the partition's input budgets come from the arrivals measured at the top (run final_gamboge_idx_4).
     - partition sign-off with the new budgets (run final_idx_port_6); flat timing in both modes at SS and FF (own check, run final_gamboge_idx_5). The first clean ``make signoff`` (run clean_build_1) missed flat func setup by 3.3 ps at SS on two paths out of u_port0, read at +1.2 ps through the views, because the ECO's second round repaired only a miss. It now repairs up to its 25 ps margin (run clean_build_1_eco). In the release run flat func setup is +9.5 ps at SS and +37.5 ps at FF, hold +12.8 and +4.0 ps (run release_1_0).
   * - C4
     - The partitions' input pins had no slew limit in their views, so neither repair nor sign-off looked at them: 34 of 1,484 over 320 ps, 651 ps at u_port0/scan_in[1] (run final_gamboge_idx_3).
     - serious
     - The views carry a 320 ps max_transition on every input pin, so the top's repair and sign-off's electrical check see them.
     - views of run final_idx_port_6 carry the limit on all 379 input pins and buses; top sign-off electrical passes at SS and FF (run final_gamboge_idx_5). In the clean ``make signoff`` of run clean_build_3 three top pins stayed at 324 to 343 ps, at the ends of 110 to 129 um single-load nets that placement's buffering had made; the top's ECO now buffers such a net half way, and its second round run again with that step passed electrical, worst 314.2 ps (run clean_build_3_eco). In the release run the ECO's first round buffered 11 such nets half way and sign-off's electrical check passed at SS and FF, worst 316.1 ps at the top and 301.2 ps in the partition (run release_1_0). A wire length bound in placement's repair, which would not make those nets, has not been tried.
   * - C5
     - The shift-mode hold repair on rx_data (inputs at min 0 against the capture clock) added delay at the top, leaving receive setup slack of 22.7 to 38.2 ps at SS against 322 to 347 ps of hold.
     - minor
     - rx_data is out of shift-mode timing, because the capture flops load their scan input while scan_en is high. The port buffers stay, since sign-off's electrical check wants a buffer at every switching port.
     - partition scan shift with rx_data toggling every cycle: PASS on both chains (run final_idx_port_6); per-lane report of the new top: receive setup 219.8 to 222.2 ps and hold 199.8 to 203.0 ps at SS (run final_gamboge_idx_5, lane report); 221.2 to 224.5 ps and 197.3 to 201.0 ps at SS, scan shift through all ten chains with rx_data toggling (run release_1_0)
   * - C6
     - The FIFO depth was set to 8 as the only power of two in 6 to 12, but Gray pointers need only an even length, and the partition synthesized 22,662 cells against 20,000.
     - minor
     - Six entries with a mod-12 Gray code. The crossing analysis in the specification shows that 6 never refuse a word at a steady phase.
     - bench ``test=workload`` at three sets of fixed rx_clk phases (near 0, near a full period, mixed) with no replay and no NAK at full rate; ``test=link_errors`` phase drift
   * - C7
     - Detailed routing of the top took 30 iterations and about three hours on violations whose place was not recorded.
     - minor
     - The router writes a report every iteration and the flow prints the three densest 10 um squares of each. On the 18 um corridor the reports put 9,000 of 13,735 violations in the corridor's middle, on five- and six-input cells, with the corridor's horizontal layers about 80% full. The corridor is now 22.32 um.
     - partition routing of run final_idx_port_6 (six iterations); top routing of run route_gamboge_idx_trial_8: 17 passes in 61 minutes, 0 violations (trial 7: 12,502 left after its third pass); run release_1_0: 16 passes, 0 violations
   * - C8
     - Three mutant survivors were argued away because a far die that keeps the protocol never sends the distinguishing input.
     - minor
     - The specification gives the answer to a tile start inside an open tile, an out-of-window sequence number and acknowledgement, and a flit outside a tile.
     - bench run ``test=far_errors``; partition bench ``idx_port_tb`` kills the guard-bit mutant (partition mutants 28 of 30 and 19 of 20, run final_idx_port_6); the remaining survivors and their reasons are in the README
   * - R17
     - As the plan stated the pipeline (a beat entering the buffer three edges after its read), four egress entries would make the drain skip every fifth cycle with sp_out_ready always high, and a tile would drain in 160 cycles.
     - serious
     - The plan's timing was a cycle off. The bank read is the first of the three steps, so a beat enters the buffer two edges after its read is issued and the count holds three beats. Four entries issue every cycle, and the text now says so.
     - bench run ``test=workload``: tile interval 128 and every egress beat at the same cycle and with the same data as before the buffer
   * - R18
     - The top's strip of port buffers puts a cell between each PHY pin and the partition pin, which the requirements' rule of no logic between pins and flops forbids.
     - serious
     - No change, because a buffer is not logic and sign-off's electrical check wants a buffer at every switching port. The transmit budget keeps its 15 ps for the buffers and wire.
     - sign-off electrical; per-lane transmit report
   * - R19
     - The FIFO analysis covered a steady phase only. A link that locks with the core synchronizer late and whose phase then moves by 0.95 ns refuses a word at 6 entries.
     - minor
     - The specification states that 6 entries absorb about 0.9 ns of phase movement after lock, and that each further cycle costs one refused word, which retry recovers.
     - ``test=link_errors`` phase drift
   * - R20
     - No full test was given for the mod-12 Gray code, and the usual tests fail on it (write at count 1, read at 11 read as full).
     - minor
     - Each side decodes the other's pointer to a count. Empty at equal counts and full at a difference of 6 modulo 12.
     - bench runs at full rate; ``test=link_errors`` overflow
   * - R21
     - The Galois gap bound G >= 8 predates the boundary register and the four-cycle rule: the start of tile i+2 is refused for G below 11.
     - minor
     - Recomputed with the boundary register, the bound is G >= 10, and G = 16 leaves 12 cycles for phase differences. rx_tile_ok needs three cycles high, not four, since the boundary register delays the descriptor alike.
     - bench run ``test=galois``
   * - R22
     - The receive rules did not list an open tile among the refusals, so a start inside an open tile could be read as taken, with the dies one tile apart afterwards.
     - minor
     - One list of refusal conditions (open tile, tiles to skip, five cycles after a pulse, rx_tile_ok high for under three cycles), and a refused start leaves E and the acknowledged number as they were.
     - bench run ``test=far_errors``
   * - R23
     - The partition height of 78 um and the reason for 3.2:1 did not follow from the stated figures.
     - minor
     - The derivation uses the partition's 97.84 um core width, and the band above the row is named as the cause of the ratio.
     - floorplan record of the top
   * - R24
     - The sizes table mixed builds, and the placed total (130,000) was not compared with the specification's 98,000.
     - minor
     - Both columns from one build; the total and its cause are stated.
     - run records of the rebuilt levels
   * - W1
     - The corridor's capacity was counted at 53 tracks per um, against the band outline's own "a little over half" of 62. At 33 per um the 25.92 um corridor holds about 850 long nets, and the middle needs 926, with the register file's configuration nets (about 70) left out of the count and the wing mouth taken as 35.5 um where its nets enter the 25.92 um corridor.
     - serious
     - The specification counts M4 and M6 for long nets (890 tracks), adds the register file's nets, and names the middle as the outline's main risk. The register port's pins move between slots 0 and 1, so that the configuration nets start near the middle. The finding held: attempt 1 overflowed at the middle, and attempt 3, with a 29.16 um corridor, cleared it only by routing 133 corridor nets under the partitions. The outline is unmet.
     - global route of wings attempts 1 and 3 (runs wings_attempt_1, wings_attempt_3)
   * - W2
     - The crossbar budget assumed 0.5 ps/um and was not checked against release 1.0, whose worst register slack (+24.5 ps) may itself be a crossbar path. The paths were also understated: about 500 um to a stage 2 register beside the tier 1 write pins, and 385 um from bank 0's stage B to lane 15.
     - serious
     - The specification gives release 1.0's measured slacks per path class (crossbar +24.5 to +112.5 ps, stage B selects +36.6 ps, read addresses +107.8 ps), the make-up of the worst crossbar path, and the corrected lengths. Stage 1 registers are left free to move toward their group.
     - global route of the first wings attempt (worst paths by class)
   * - W3
     - A pipeline register on the crossbar was ruled out by the testbench's figure, although the requirement bounds only the time to readability (12 cycles by the budget).
     - minor
     - No change. The locked testbench holds its turnaround figure, measured at the tile's last egress beat, at 15, and this design meets it exactly, so one more register on the crossbar or the drain breaks that goal. The specification now says why.
     - bench run ``test=workload`` (FIGURE turnaround_cycles 15)
   * - W4
     - The back-to-back SRAMs abut, and the 0.96 um strip between the tiers is boxed in by macros, with no halo stated.
     - minor
     - The specification states that the abutting edges carry no pins and that rows stop 1.08 um from every macro, so the strip holds no cells.
     - floorplan check of the wings outline in CI (make check-floorplan-top); sign-off's placement and macros checks were not run on this outline
   * - W5
     - The 30 ps lead on estimates was calibrated on the band's SRAM taps, and a wing's tree runs about 70 um down its channel.
     - minor
     - The first routed wings layout checks the lead, and the clock stage's target follows from it. The ECO only reports the lead. No wings layout was routed, so this stays open.
     - not covered: no routed wings layout
   * - W6
     - The east side of the width table was called a mirror image, but takes 61.028 um against the west side's 60.912.
     - minor
     - The table says that 0.116 um is left over because the die is a whole number of sites (10,110). On attempt 3's die it is 0.008 um (9,948 sites).
     - floorplan check of the wings outline in CI (die and partition places)
   * - B1
     - Neither level's extraction sees the top's wires in the band over the partition's M4 and M5 wiring: the partition is extracted with the band empty, and the top sees it as its abstract. With grounded M6 wires on all 425 free tracks, the routed partition of run wings_attempt_4 read setup -0.8 ps at SS against +2.5 ps with the band empty (2.19% more net capacitance, 1,196 nets over 10% more), and the partition without the band +5.5 against +9.1 ps.
     - serious
     - The partition's timing ECO and the extraction behind its timing views run with the band filled by grounded M6 wires, which the written databases never keep, and an own check times the final partition that way at SS and FF.
     - own check ``partition-band-timing`` in ``make signoff``, seen to fail on the partition of run wings_attempt_4
   * - B2
     - The band and the top's new M6 strap offset are in both outlines, so the band outline's release build gets a different partition (M6 cut by 43%, setup +2.5 against +9.1 ps) and top grid, and its top may route over the partitions on M6, none of which run rebuild_band_1 covers.
     - serious
     - The specification says that both outlines take the band. The release is built and signed off again on whichever outline it stands on.
     - release 1.1's ``make signoff``
   * - B3
     - The band was said to leave 434 free tracks. The deck keeps a wire 0.072 um from a shape 0.033 um wide or more, so a strap pair takes about 13.3 tracks, and 425 stay free on the top's grid (gaps of 20, 71, 71, 71, 72, 71 and 49 tracks). The middle cut is then 22% over, not 23%.
     - minor
     - Figures corrected in the specification. The 20% margin still holds.
     - wings_attempt_4 (band use at each cut)
   * - B4
     - The slew table gave the driver's output, but the limit applies at every pin. A BUFx2 driving 150 um of band reads 328.5 ps at a single load, over the 320 ps limit, where the table said only the eight-load case missed.
     - minor
     - The table gives slew and arrival at the load pin, and the text says that a BUFx2 on 150 um of band misses with any load and a BUFx4 meets the limit.
     - repair after global route in wings_attempt_4 (slew misses on the global routes)
   * - G1
     - A drop from up starts no guard, and the lane retrain after it is shorter than the round trip once delay is added between the dies. With 12 cycles added each way, a 46-bit skew and one side's ``rx_rst_n`` held for 16 cycles from its link-up, the other side came up on flits of a far session that its own TRAIN had ended, twice, and the link settled at 337.5 ns instead of about 256 ns. The same tiles were lost as without the fault, and no acknowledgement crossed sessions. It needs the two one-way latencies to sum to about 35 cycles or more, and did not show without added delay.
     - minor
     - Every end of a session starts the 64-cycle guard, a drop from up (``going_down``) as well as a withdrawal of SEE_LOCK and a core reset. The specification derives the guard for 16 cycles of PHY and package delay each way, which the interface note allows: a round trip of at most 56 cycles between two of these units.
     - Murphi message model run link_drop_guard, with the counterexample run cex_drop_no_guard (acknowledgement outside the window with only the drop guard turned off); bench run ``test=skew`` with ``rx_rst_n`` held 16 cycles from 0 to 16 cycles after link-up. With 16 cycles added each way alone it passes before the fix as well, because that far die relocks about 14 cycles after a drop, so its pattern words of an ended session are gone before the design has relocked, and no added delay up to 48 cycles reproduced the case. The run then repeats the resets in 36 rounds with a slower far die, whose receive path is 1 to 5 cycles longer and whose lock takes 56 to 63 cycles after a drop, with 16 cycles added towards it and 16, 8 or 0 back. Its last pattern words before link-up then reach the design's pins up to 20 cycles after ``rx_rst_n``. Before the fix the design comes up on the ended far session in 8 of the 36 rounds when each is run alone, and the run stops at the first with ``port 2: design came up on the far session that its own code word ended at 1185.108 ns, before any far SEE_LOCK code since``. The far die starts its own guard at its drop, so the case needs its lock to end close to that guard. With the search started 51 or fewer cycles after the drop (lock at most 58 cycles after it), none of 2,448 rounds on port 2 at eight search starts showed it, while the same run sees the design's own lock 19 to 27 cycles after ``rx_rst_n``
   * - G2
     - A burst of bit errors on one lane during the lock search can lock that lane one bit late (0xFFFE followed by 0x2003 shows 17 ones). Every later word is then a CRC error, and while the link is down a CRC error only clears the recorded far values, so the lanes never retrain and the link stays down until ``rx_rst_n``. Bursts of 10, 12 and 14 cycles on bit 0 of lane 0 stuck 1, 3 and 6 of 25 start times, and 8 cycles or fewer none.
     - serious
     - 16 consecutive CRC errors while the link is down and the lanes are locked request a retrain, as while up, and a run of more than 16 ones gives the earliest window's phase, not a mix of the windows' positions. A flit or a valid pattern word restarts the count, so occasional errors while a link trains cause no retrain.
     - bench run ``test=skew``: bursts of 12 to 16 words on bit 0 or bit 15 of one lane from the first steps of the search, 41 rounds, link up and later tiles delivered (fails before the fix with the link down 300 cycles after the burst); Murphi message model run link_down_retrain
   * - G3
     - The guard's paragraph said that nothing of the far side is recorded, while the tile number registers still load during the guard, and it argued from the far side's receipt of any word since the withdrawal, where only the far side's pattern words matter. It gave no bound on the delay between the dies.
     - minor
     - The paragraph says that no far code or tile number is marked as received and argues from the far pattern words. The delay that the guard is derived for is now in the interface note (row G1).
     - bench run ``test=link_drop``; Murphi runs link_withdraw and link_deep_reset
