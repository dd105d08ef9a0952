# Gamboge-IDX

Gamboge-IDX is the inter-die coefficient exchange unit of a 16-chiplet FHE
accelerator, in ASAP7 at 1.0 GHz. Each chiplet has four source-synchronous
die-to-die ports, one per dimension of the package's hypercube, and each port
moves one 128-bit flit per cycle in each direction with CRC and go-back-N
retry. Received coefficients are placed by the Galois index law into a
two-tile reorder buffer of sixteen SRAMs, which the scratchpad drains in
coefficient order at 16 coefficients per cycle.

The design has two levels: the port partition `idx_port`, hardened once and
placed four times, and the top `gamboge_idx` with the write crossbar, the
reorder buffer, the read rotator, the link scheduler and the register port.

![Routed top level: four partitions along the south edge, the reorder SRAMs in the band above](runs/final_gamboge_idx_4/final.png)

**Status: the partition is signed off; the top is not.** The partition
`idx_port` reaches SIGNOFF PASS (27 checks) on the layout of run
final_idx_port_5 (flow of commit b52f8c5, bench of commit b5aad16), which is
the partition that the top places. The top was taken again from its
placement through a rebuilt core_clk trunk, routing and the timing ECO (run
final_gamboge_idx_3, flow of commit dfd6765), and its ECO was then run again
with top-level steps of its own on that routed database (run
final_gamboge_idx_4, ECO of commit a30722e, final stage of commit 5dca87a).
Its clock skew and hold meet their targets, and its slew misses fell from
142 pins to 10, but setup still misses on the scratchpad's sp_out_ready
input (below). The RTL is the frozen RTL of commit 5eb8ebe throughout.

## RTL freeze

The RTL is frozen at commit 5eb8ebe. From there on an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.
Figures of the freeze commit, from the flow's synthesis at SS with every flop
a scan flop:

| level | cells | flops | cell area | SRAMs | core at 56% starting utilization |
|---|---|---|---|---|---|
| idx_port | 22,662 | 4,517 | 3,541 um2 | 3 x 64x64, 702 um2 | 97.84 x 77.49 um (die 100 x 79.65 um) |
| gamboge_idx | 23,523 | 4,014 | 3,467 um2 | 16 x 128x64, 4,494 um2 | 560 x 130.95 um die, partitions as blocks |

## Targets

Partition figures are from the signed-off run final_idx_port_5. Top figures
are from the sign-off of run final_gamboge_idx_4 where that run is named,
and otherwise from run final_gamboge_idx_3 (flow of commit dfd6765), whose
own checks (flat clocks, hand-off, flat timing, scan shift, four-state)
were not run again on run 4 (its ECO sized the SRAM clock taps, split data
nets and added buffers; the flops' clock trees and the order of the scan
chains are as in run 3). Times at SS unless stated.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | slack >= 0 in func and shift | idx_port +8.8 ps; top -47.7 ps in func on 8 endpoints: the read enables of four eastern reorder SRAMs from the scratchpad input sp_out_ready (-47.7 to -31.5 ps) and REPLAY_TIMEOUT into u_port3 (-13.7 ps) (open); shift met | final_idx_port_5, final_gamboge_idx_4 |
| hold at SS and FF | slack >= 0 in func and shift | idx_port +4.5 ps at FF; top met in both modes at every corner (worst +3.9 ps at FF) | final_idx_port_5, final_gamboge_idx_4 |
| tile interval (transpose) | 128 cycles | 128 | bench `test=workload` |
| turnaround | at most 15 core cycles | 15 | bench `test=workload` |
| Galois-scatter tile interval | reported | 154 (TX_GAP 16) | bench `test=galois` |
| core_clk insertion, skew | 600 ps; 100 ps across the hierarchy, 80 ps in a partition | flat, at SS: insertion 468.7 ps; 48.4 ps in each partition; 72.7 ps across the hierarchy; sign-off's port skew passes | final_gamboge_idx_3 |
| rx_clk insertion, skew | 250 ps; 15 ps in a lane, 40 ps in a port | flat, from the top pin: at most 138.3 ps, 1.8 ps in a lane, 4.5 ps across a port | final_gamboge_idx_3 |
| transmit lanes against tx_clk | within +/-80 ps at SS and FF | partition: window margins 38.2/27.6 ps at SS, 46.1/46.2 ps at FF; at the top pins every lane passes at SS, 2.6 to 20.6 ps ahead of its clock | final_idx_port_5, final_gamboge_idx_3 |
| SLVT share | at most 32% | 0.3% of all 137,094 placed cells (top 0.5% of 36,382, partition 0.2% of 25,178), own count | final_gamboge_idx_3 |
| static IR drop | 0.5% in the partition, 2.5% at the top | idx_port 0.30% (VDD), 0.33% (VSS); top 2.02% (VDD), 2.15% (VSS) | final_idx_port_5, final_gamboge_idx_4 |
| slew | 320 ps on every pin | idx_port met (worst 264 ps); top 10 pins over at SS (worst 362 ps, mostly driver outputs of long nets), none at FF (open; run 3: 142 at SS, 188 at FF); the partitions' input pins, which carry no limit in their views, up to 651 ps in run 3 (open, own query) | final_idx_port_5, final_gamboge_idx_4 |
| DRC, LVS | clean | idx_port clean; top LVS clean; top DRC clean (sign-off's drc) | final_idx_port_5, final_gamboge_idx_4 |
| partition starting utilization | 56% | 56% (100 x 79.65 um) | final_idx_port_5 |
| channels between partitions | at most 10 um | 8 um | final_gamboge_idx_3 |
| size | about 20,000 cells a partition, 18,000 at the top; about 98,000 placed in all | sign-off's size count, buffers and ties aside: partition 22,447; top 22,622 (placed, with taps and buffers: 36,382 at the top and 25,178 in each partition, 137,094 in all) | final_idx_port_5, final_gamboge_idx_3 |
| outline | about 5:1 | 560 x 145.80 um, 3.8:1 (the corridor was widened for routing) | final_gamboge_idx_3 |

## Closed and open

Closed:
- Specification, interface note, review table, protocol-model note and
  integration notes (doc/).
- RTL of both levels at full size, frozen. All twelve testbench runs pass on
  it; coverage 99.5% of lines at both levels.
- Murphi models of the link retry and bring-up (`make model`).
- Partition `idx_port`: SIGNOFF PASS, 27 checks, on the layout of run
  final_idx_port_5, which the top places (`signoff run
  signoff/idx_port.toml`, figures in runs/signoff.csv).
- Top layout of the flow, to GDS (run final_gamboge_idx_3): routed with 0
  violations, timing ECO finished, fill and GDS. Its sign-off passes every
  check except slack and electrical (below): drc, lvs, clocks, ir, hold in
  both modes at every corner, crossings, equivalence, gate-level simulation
  and mutants among them.
- Top-level ECO steps (flow/gamboge_idx/eco.tcl, run by the ECO stage before
  its repair): nets with a pin over the slew limit and more than 16 loads get
  their loads split into clusters behind buffers, and each column's SRAM tap
  is sized toward the plan's 50 ps lead. On run 3's routed database (run
  final_gamboge_idx_4) the sign-off's slew misses fell from 142 pins to 10
  at SS and to none at FF, the read rotator's stage_b misses cleared, and
  setup went from -57.7 to -47.7 ps; the SRAM clock pins now lead their
  columns' flops by 46.9 to 56.6 ps at SS (58 to 77 before). The final
  stage ties the supply pins of cells that global_connect passes over
  (dont_touch), which the first sign-off of run 4 found on the 43 new
  buffers.
- Top core_clk tree: the trunk's nets now run point to point. The flat
  clock report gives 72.7 ps of skew across the hierarchy at SS against
  100 (138.2 ps in run final_gamboge_idx_2), 48.4 ps in each partition, and
  468.7 ps of insertion. Sign-off's port skew passes.
- Top DRC: the markers of M4.S.2, GCUT.AUX.1, M4.W.5 and M2.A.1 that the
  last top run's drc windows held are not in the GDS. Three of the rules
  fire only where a sampled window cuts a polygon at its border, and M4.S.2
  only between the pin stubs and rails of the SRAM's abstract, which stands
  in for its empty layout. The drc check counted none of them, and it
  passes on this layout.
- Top grid and bumps: static IR within 2.5% (run final_gamboge_idx_3).
- ECO stage: when the router stops with DRT-1231 on a pin that the ECO did
  not touch, the recipe routes that pin's net again from the repaired
  database (the top's ECO needed it once).
- Own checks on the layout netlists of run final_gamboge_idx_3 and partition
  run final_idx_port_5: flat core_clk skew and insertion PASS at SS and FF
  (72.7 and 50.7 ps across the hierarchy), rx_clk PASS at SS and FF, and
  the hand-off report PASS at SS and FF. Flat timing in shift mode at SS
  passes, and so does every flat run at FF (func setup +36.3 ps, hold
  +5.2 ps). SLVT is 0.3% of the 137,094 cells of all five placed levels.
  Scan shift passes through the top's ten chains (22,082 flops) and the
  partition's two, and the four-state run on the layout netlists passes.

Open:
- Top setup: -47.7 ps at SS in func on 8 endpoints (sign-off of run
  final_gamboge_idx_4; run 3: -57.7 ps on 69): the read enables of the
  reorder SRAMs u_bank11, u_bank7, u_bank15 and u_bank3 (-47.7 to -31.5 ps)
  from the scratchpad input sp_out_ready, and REPLAY_TIMEOUT from the
  register file into u_port3 at the far end of the die (-13.7 ps). The input arrives 400 ps after the clock; its
  read-enable decode stands about 85 um west of the input buffer and of the
  buffer that takes the enables east, so the path runs out and back before
  the broadcast. Two ECO trials did not help (run final_gamboge_idx_4's
  record): moving the decode toward the straight way lengthened its side
  inputs from weak gates (-166.9 ps), and repeaters half way on long stages
  stood off the straight way after legalization (-85.6 ps). A register on
  sp_out_ready ahead of the broadcast (an RTL change, with this report as
  its reason), or placement that keeps the decode by the input, are the
  candidate fixes.
- Flat timing across the hierarchy, func mode at SS (run
  final_gamboge_idx_3): setup -94.8 ps on
  272 endpoints (hold met), on paths from the top's register file
  (replay_timeout) and slot control into u_port3's retry and index logic.
  The top's sign-off, which reads the partition through its timing views,
  does not see them, and no exception covers them yet.
- Slew at the partitions' input pins at the top: the partition's timing
  views give these pins no slew limit, so sign-off's electrical check and
  the flow's repair do not look at them. On the extracted layout of run
  final_gamboge_idx_3 (own query of the sign-off's parasitics at SS), 245 of
  the 1,484 partition input pins see more than 150 ps and 34 more than
  320 ps, the worst 651 ps (u_port0/scan_in[1]), 629 ps (u_port3/tx_flit_start)
  and 585 ps (u_port3/rx_desc_q[16]). The flat timing misses into u_port3
  start on such nets.
- Top slew: 10 pins over 320 ps at SS in both modes, worst 362 ps on
  _37291_/Y, most of them driver outputs of long nets (sign-off of run
  final_gamboge_idx_4); none at FF. The ECO's split step takes only nets
  with more than 16 loads, and repair_design does not see these on its own
  estimates (run 3: 142 at SS and 188 at FF, worst 462 ps).
- Receive window at the top: the shift-mode hold buffers on rx_data leave
  22.7 to 38.2 ps (hold 322.2 to 347.7 ps) of receive setup slack at SS per lane. It passes, but off
  centre. A smaller shift margin at FF, or a shift constraint that names
  the partitions' capture clock, would re-centre it.
- Top detailed routing took 30 iterations (about three hours) on a cluster
  of violations whose place was not recorded.
- The top has no row in runs/signoff.csv, since it does not pass. `make
  signoff` and `make handoff` have not run end to end from a clean build.
- The RTL change that would halve the rotator's crossing read bits (the
  cause of the wide corridor) is not made.

Known weaknesses, kept as listed:
- A FIFO-overflow mutant (`rx_fifo_write`, the full check stuck at 1) survives.
  An overflow loses whole words either way, and retry resends them, so no legal
  stimulus tells the two apart.
- The clock-gate enable and the third replay SRAM's write enable survive as
  mutants: the enable is tied high, and extra writes reach only the entry
  that the next new flit rewrites before any replay reads it.
- Survivors of the latest mutant samples (``--only bench,coverage,mutants``
  on the bench of commit b5aad16 at both levels: top 28 of 30 and 18 of 20,
  partition 27 of 30 and 18 of 20). The rx reset synchronizer's first stage
  never reset and `rx_rst_n` stuck at 1 in the FIFO reset are now killed by
  `test=skew` (lanes held low through an rx reset) and `test=resets` (an rx
  reset with the last flit of a tile in the crossing). Hand-made copies of
  the others pass all twelve runs, for these reasons:
  - deskew ARMED stuck at 0 in the logic of `offset` (`rx_deskew.sv` line
    101): one lane's delay comes out wrong after a retrain when that lane
    is among the first to show the marker, the first search fails and the
    next locks, about 16 rx cycles later. Lock stays inside its 64-cycle
    bound, so no test tells the two apart.
  - the partition's retry guard stuck at 0 or reset to 1 (`rx_retry.sv`
    lines 123 and 124): the top already holds `rx_tile_ok` low for the
    cycle that the guard covers, except after a tile start inside an open
    tile, which a far die that keeps the protocol never sends. The reset
    value is held equivalent by the two-cycle reset of `tile_ok_delay` (a
    bounded check found no difference in 12 cycles; induction did not
    close).
  - the crossbar group's bank match stuck at 0 for port 0 (`write_crossbar_group.sv`
    line 34): for odd g, port 0 never sends group 0 to the affected bank;
    only an even g, which the specification rules out, reaches it. The same
    fault on port 1 fails four runs.
  - `read_valid` stuck at 1 for `word_header` (`rx_check.sv` line 54):
    the header register then differs only while `word_valid` is low, and
    every reader is qualified by a valid strobe.
  - bit 4 of the slot's flit count reload (`slot_control.sv` line 142):
    144 still has bit 7 set and its row-pair value is above every row the
    drain asks for, and no write follows a skip or abort before the slot is
    claimed again.
  - the partition's FIFO full check, clock-gate enable latch and third
    replay SRAM's write enable, as listed above.

## Using it

The project needs the `signoff` command installed on the machine (it is the
project's sign-off), Yosys, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout and the ORFS ASAP7 platform at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: lock, design and bench checks of both levels, the partition through global placement, `signoff run --early` on both levels, the floorplan check |
| `make place-gamboge_idx` | the partition to GDS and its views, then the top through placement |
| `make final-idx_port`, `make final-gamboge_idx` | the partition to GDS; the partition and then the top to GDS (routing, timing ECO, fill) |
| `signoff run signoff/idx_port.toml -D dir=FOLDER`, `signoff run signoff/gamboge_idx.toml -D dir=FOLDER` | each level's sign-off on the build in FOLDER (defaults build/idx_port and build/gamboge_idx) |
| `make -f scripts/checks.mk clock-reports scan-shift xcheck-netlist` | the own checks on the layout netlists and parasitics that signoff writes: flat clocks, hand-off report and flat timing, scan shift, four-state check (TOP_NETLIST, TOP_SPEF_SS, TOP_SPEF_FF and TOP_ODB point them at another build) |
| `make signoff`, `make handoff` | every level from a clean build, signoff and the own checks; the hand-off of both levels in build/handoff (GDS, LEF, SS and FF timing views, netlist, signoff's SS and FF parasitics, both SDC modes) with a MANIFEST of the commands that made each file, which stops if signoff has not written the parasitics |
| `make -f scripts/checks.mk lane-report`, `lane-report-selftest` | receive capture slack and transmit pin skew of every lane at SS and FF, with the rx_clk insertion and skew, from signoff's parasitics into build/lane_report; the self-test shows that a missing SPEF, a lane removed from a table, an unreadable figure and a missing lane each fail |
| `make model` | the Murphi models of the link protocol (outside CI, about six minutes) |
| `make -f scripts/checks.mk xcheck-rtl` | four-state check that no control output is unknown after reset |

The documents are in doc/: the specification (plan.rst), the interface note,
the design review table, the protocol models note and the integration notes.
Run records are in runs/.
