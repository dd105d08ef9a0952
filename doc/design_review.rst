Design review
=============

The plan was read against the requirements by readers with no part in it, who
worked concrete cases through it and reported only faults that they could
show. Each row below gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Rows R1 to R11
come from the first reading of the plan, rows R12 to R16 from a second reading,
and rows P1 onwards from the project's own work.

"Planned" in the last column means that the test or run is named but has not
run yet. The status of each is kept in the README's table of open items.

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
     - Murphi message model with corrupted words; bench run ``test=errors`` with bit errors on lanes 8 and 9
   * - R2
     - Deskew could never train, because rx_rst_n was held while the link was down, which is when the pattern arrives.
     - serious
     - rx_rst_n covers only an unstable rx_clk. Training runs after its release, with a LOCKED code in the pattern. FIFO writes wait for lock.
     - bench run ``test=skew`` with lane skews from 0 to 31 bit times
   * - R3
     - A core reset on one die let the two retry states disagree, so the far die accepted a new flit under an old number.
     - serious
     - A core reset forces the TRAIN pattern from its first edge, so the link drops at both ends and both retry states restart at 0.
     - Murphi message model with a reset event; bench run ``test=linkdrop`` with a far core reset in mid-traffic, ``test=resets`` with core_rst_n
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
     - bench run ``test=backpressure`` with drains at every q0 mod 16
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
     - bench run ``test=linkdrop`` (CRC burst after 64 flits of one port)
   * - R13
     - The link came up on the same pattern that took it down. A side that went up on LOCKED could leave the far side down, or be dropped again by pattern words in flight.
     - serious
     - A third code, SEE_LOCK. The link goes up on SEE_LOCK, or on a good flit after sending it. Once up only TRAIN and LOCKED take it down.
     - Murphi message model with bring-up; bench run ``test=linkdrop`` with a lost SEE_LOCK word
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
     - The short clock branch to the launch row broke the core_clk skew targets: launch flops 70 to 130 ps ahead within a partition.
     - serious
     - The whole partition tree, launch row included, is built to 170 +/- 30 ps, the top trunk is lengthened, and the transmit budget is recomputed.
     - flat-timing skew script: 48.4 ps inside each partition copy, launch row included, and 72.7 ps across the hierarchy at SS (run final_gamboge_idx_3)
   * - P1
     - A two-word deskew history cannot align a 31-bit spread when the latest lane's bit phase is 15: the earliest lane then needs 46 bits of delay.
     - serious
     - Three words of history and a delay of 0 to 47 bits.
     - bench run ``test=skew`` with spreads of 31 bits at every bit phase
   * - P2
     - Training pattern words could be taken for flits when the link is down, or flits for pattern words when it is up.
     - minor
     - Pattern words carry the same value on all ten lanes and none has a valid CRC (all 8,195 values checked when the format was chosen).
     - bench runs ``test=skew`` and ``test=errors``
   * - P3
     - Deskew took a false alignment one pattern period off for spreads of 17 bits or more (lanes at 0 and 31 bit times): data flits failed CRC after lock and the link dropped.
     - serious
     - The delays must span at most 31 bits. The search starts only at a marker that follows 33 marker-free bit times, which is the earliest lane's.
     - bench runs ``test=skew`` (both seeds failed before the fix and pass after it)
   * - P4
     - Far code and tile numbers kept across a reset: a side recorded pattern words during its own retrain, or kept the far die's numbers across its TRAIN or a corrupted TRAIN, and the two dies resumed at different tiles.
     - serious
     - Far values are recorded only while sending LOCKED or SEE_LOCK and cleared by a TRAIN code or a CRC error while down. The pattern starts with the marker and a TRAIN word after a drop or reset.
     - Murphi message model (the three traces reproduce with the old rules); bench runs ``test=link_drop`` (far core reset while down after the numbers were exchanged, with and without corrupted TRAIN and tile words) and ``test=resets`` (core reset while the far SEE_LOCK pattern arrives)
   * - P5
     - A replay that ended when its last read was issued let the read data and a new flit fall due on the launch flops in the same cycle.
     - serious
     - A replay lasts until its last flit has left the SRAM output, and new flits wait for it.
     - Murphi cycle model of the transmit pipeline; bench run ``test=link_errors`` with a NAK in the cycle of flit 0 after a retrain

