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

![Routed top gamboge_idx of run clean_build_1: the four partitions along the south edge, the corridor above them and the sixteen reorder SRAMs along the north edge](runs/clean_build_1/final.png)

**Status: both levels reach SIGNOFF PASS; release 1.0 is not made.**
Three `make signoff` runs from clean clones each stopped short of the
release on a different fault of the flow, each fixed since:

- Run clean_build_1 (commit 3d61b94, 4 h 3 min): SIGNOFF PASS at the
  partition `idx_port` and at the top `gamboge_idx`, and `signoff run
  --release` passed on both afterwards, but the own flat timing check
  missed setup by 3.3 ps at SS on two paths from `u_port0` into the
  descriptor queue. The ECO's second round repaired setup only when it
  started with a miss; it now repairs up to its 25 ps margin (commit
  722f067). That round run again on a copy of the build (run
  clean_build_1_eco) passed sign-off (29 checks, setup +16.0 ps, hold
  +2.6 ps) and every own check.
- Run clean_build_2 (commit 62d9b98) stopped after 46 minutes in the top's
  route stage on GRT-0228: a gate cloned by the setup repair inside an
  incremental global route. The repairs now clone no gate, and setup and
  hold are repaired in incremental routes of their own (commit a2ca68a).
- Run clean_build_3 (commit a2ca68a): SIGNOFF PASS at the partition; the
  top passed every sign-off check but electrical, with three pins at 324
  to 343 ps against the 320 ps slew limit at SS, at the far ends of long
  single-load nets in the corridor. The top's ECO now puts a buffer half
  way along such a net (commits aab66c7 and 1aa54f2). Its second round run
  again on a copy of that build (run clean_build_3_eco) left no slew
  miss (worst 314.2 ps), SIGNOFF PASS with 29 checks (setup +18.7 ps, hold
  +5.2 ps) and every own check passing (flat func setup +8.7 ps and hold
  +10.6 ps at SS). Both ECO rounds run again from that routing at commit
  1aa54f2 (run clean_build_3_eco_full) also left no slew miss (worst
  313.8 ps); its sign-off failed only levels, for a partition report
  copied into the folder after the run had started, which passed when run
  alone.

A clean `make signoff` with these fixes has not run.

## RTL

The RTL was frozen at commit 5eb8ebe. Every change since names its reason
in its commit: a report, a review finding (doc/design_review.rst, rows C1
to C8 and R17 to R24) or a failing test.

| commit | change | reason |
|---|---|---|
| 553c39e | crossing FIFO of 6 entries on a mod-12 Gray code; configuration and slot-control inputs registered at the partition boundary; stage B of the read rotator holds each bank's selected half by its bank; egress buffer of four beats | review rows C1, C2, C3, C6 |
| 1790b86 | the banks read the current rows in every cycle of a tile, so the drain's issue decision reaches no read enable | -187.9 ps into the read enables at global route (route_gamboge_idx_trial_3) |
| 6f82d35 | sp_out_data from a head register; stage A selects from per-column registers; low_banks decoded beside the banks | -94.7 ps on sp_out_data after repair at global route (route_gamboge_idx_trial_4) |

Figures of the flow's synthesis at SS in run clean_build_1, every flop a scan flop:

| level | RTL | cells | cell area | SRAMs | die |
|---|---|---|---|---|---|
| idx_port | 553c39e | 22,629 in sign-off's count (22,620 in run final_idx_port_6) | 3,377 um2 | 3 x 64x64, 702 um2 | 100 x 76.68 um at 56% starting utilization |
| gamboge_idx | 6f82d35 | 31,344 in sign-off's count (31,979 in run final_gamboge_idx_5) | 4,492 um2 | 16 x 128x64, 4,494 um2 | 432 x 138.24 um |

## Targets

Partition figures are from run clean_build_1, built by `make signoff` from
a clean clone of commit 3d61b94 (RTL of commit 6f82d35). Top figures are
from run clean_build_1_eco, which is that run's top with its second ECO
round run again at commit 722f067, unless clean_build_1 is named. Times
at SS unless stated. The later runs clean_build_3 and clean_build_3_eco
(a new netlist of the same RTL, see below) are in their own record in
runs/.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | slack >= 0 in func and shift | idx_port +8.3 ps; top +16.0 ps, on the tx_data2[79] output budget, and +25.3 ps on register paths (+1.2 ps in clean_build_1) | clean_build_1, clean_build_1_eco |
| hold at SS and FF | slack >= 0 in func and shift | idx_port +2.3 ps; top +2.6 ps | clean_build_1, clean_build_1_eco |
| flat timing (own check, both netlists, each level's parasitics) | slack >= 0 in func and shift at SS and FF | func: setup +8.4 ps, hold +6.0 ps at SS; setup +36.7 ps, hold +2.6 ps at FF; shift: hold +17.3 ps at SS, +2.6 ps at FF | clean_build_1_eco (clean_build_1: func setup -3.3 ps at SS, FAIL) |
| tile interval (transpose) | 128 cycles | 128 | bench `test=workload` in sign-off, clean_build_1 |
| turnaround | at most 15 core cycles | 15 | bench `test=workload` in sign-off, clean_build_1 |
| Galois-scatter tile interval | reported | 154 (TX_GAP 16) | bench `test=galois` in sign-off, clean_build_1 |
| core_clk insertion, skew | 600 ps; 100 ps across the hierarchy, 80 ps in a partition | flat: insertion 449.2 ps, skew 44.8 ps across the hierarchy and 33.5 ps in each partition at SS; 289.1, 36.5 and 25.5 ps at FF | clean_build_1 |
| rx_clk insertion, skew | 250 ps; 15 ps in a lane, 40 ps in a port | flat, from the top pin: at most 120.2 ps, 1.6 ps in a lane, 4.6 ps across a port at SS; 67.3, 1.7 and 5.0 ps at FF | clean_build_1 |
| receive window at the pins | 260 ps each side of the rx_clk edge | capture setup 220.2 to 223.3 ps and hold 198.5 to 202.6 ps a lane at SS; 230.4 to 233.4 and 211.7 to 216.5 ps at FF | clean_build_1 (lane report) |
| transmit lanes against tx_clk | within +/-80 ps at SS and FF | every bit -21.4 to -1.0 ps from its clock at SS, -15.1 to -5.6 ps at FF | clean_build_1 (lane report) |
| SLVT share | at most 32% | 0.2% of the 131,543 placed cells of all five levels (top 0.3%, partition 0.2%) | clean_build_1_eco |
| static IR drop | 0.5% in the partition, 2.5% at the top | idx_port 0.31% (VDD), 0.36% (VSS); top 2.02% (VDD), 2.16% (VSS) | clean_build_1, clean_build_1_eco |
| slew | 320 ps on every pin | met at both levels, SS and FF (worst 298.4 ps in the partition, 319.6 ps at the top) | clean_build_1, clean_build_1_eco |
| DRC, LVS | clean | clean at both levels | clean_build_1, clean_build_1_eco |
| partition starting utilization | 56% | 56% (100 x 76.68 um) | clean_build_1 |
| partition die area | at most 8,200 um2 | 7,668 um2 | clean_build_1 |
| top die area | at most 60,000 um2 | 59,720 um2 (432 x 138.24 um) | clean_build_1 |
| channels between partitions | at most 10 um | 8 um | clean_build_1 |
| size | about 20,000 cells a partition, 18,000 at the top; about 98,000 placed in all | partition 22,629 synthesized; top 31,344 synthesized; placed 23,609 a partition and 37,107 at the top, 131,543 in all (a third over the estimate, see the specification's Sizes) | clean_build_1 |
| outline | about 5:1 | 432 x 138.24 um, 3.1:1 (unmet: the partition and the band of corridor and SRAMs above it need about 135 um of height at any width, so 5:1 would take about 690 um and 95,000 um2, see the specification's Outline) | clean_build_1 |
| top power | reported | 275.2 mW at sign-off's corner, each partition at 32.5 mW | clean_build_1_eco |

## Closed and open

Closed:
- Specification, interface note, review table, protocol-model note and
  integration notes (doc/). The revised specification (outline, egress
  buffer, boundary registers, 6-entry FIFO, far-die errors) had a reading
  independent of its writing, with concrete cases worked through it. Its
  eight findings are rows R17 to R24 of the review table, each with its fix.
  Rows C1 to C8 name the run or test that covers each closure finding.
- Bench: far-die protocol errors (`test=far_errors`: a tile start inside an
  open tile, sequence numbers E + 1 to E + 63, acknowledgements outside the
  window, data flits outside a tile); no replay and no NAK at full rate at
  fixed rx_clk phases near 0 and a full period; egress ready held low 1 to
  300 cycles and toggled. A partition bench (`idx_port_tb`, an extra bench
  of the partition's sign-off) drives the core-side ports as a faulty top
  would and kills the retry-guard mutant that the design's bench could not
  reach.
- `make signoff` from a clean clone (run clean_build_1): the partition and
  the top built to GDS in one command, the partition's sign-off beside the
  top's build and the own checks side by side. SIGNOFF PASS at `idx_port`
  (27 checks; lock N/A, see below) and at `gamboge_idx` (28 checks). The
  top routed clean in 10 passes and 62 minutes. `signoff run --release`
  then passed on both levels (29 and 30 checks, lock and record included).
  Scan shift through all ten chains (22,552 flops) with rx_data toggling,
  the four-state run, the lane report at SS and FF, flat core_clk and
  rx_clk, flat timing in shift mode and in func mode at FF, and the SLVT
  share passed on that layout.
- Lock: in run clean_build_1, whose clone stood outside the project's
  folder, signoff's lock check found no locked limits and reported N/A;
  runs clean_build_2 and clean_build_3 ran from a clone beside the project
  and lock passed in every sign-off that they reached.
- `make handoff` ran end to end on the build of run clean_build_1 (on a copy, see the run
  record) and collected GDS, LEF, SS and FF views, netlist, sign-off's
  SPEF and both SDC modes of each level with a manifest.
- Earlier layouts that passed every check: partition run final_idx_port_6
  (28 checks) and top run final_gamboge_idx_5 (29 checks, own checks all
  PASS), each built stage by stage.
- The specification's as-built tables and the integration notes give the
  figures of runs clean_build_1 and clean_build_1_eco.
- Partition timing views carry a 320 ps slew limit on every input pin
  (flow/common/input_slew_limit.py), and the partition's core-side input
  budgets come from the arrivals measured at the top.
- Detailed routing writes a report each iteration and the flow prints the
  three densest 10 um squares of each (route_drc_iterations.txt).
- CI from a clean clone with an empty HOME: 9 passed, 0 failed, 8.9 min
  (commit 5080b20, beside an ECO run; 11.5 min at commit fdada65 beside the
  top's detailed routing).

Open:
- Release 1.0. It needs one `make signoff` from a clean checkout with the
  fixes above (about 4 hours), then `signoff run --release` on each level
  and `make handoff`. The fixes of runs clean_build_1 and clean_build_3
  were each shown by running the top's second ECO round again on that
  run's build, not by a whole clean run.
- The long nets of run clean_build_3 were made by placement's buffering
  (110 to 129 um between buffers along the corridor) and are mended in the
  ECO. A wire length bound in placement's repair would remove them where
  they are made; it has not been tried.
- The stages count the thread count among their settings, so `make
  handoff` must be given the THREADS of the `make signoff` before it, or
  it rebuilds every stage.
- Synthesis by ABC gives different netlists for the same RTL in different
  build folders (22,620, 22,629 and 22,689 cells for the partition,
  31,979, 31,344 and 31,305 for the top in sign-off's count), so a rebuild in another folder reproduces a level's
  function and constraints but not its exact layout.
- The aspect ratio of about 5:1 is not met (3.1:1, cause above).

Known weaknesses, kept as listed:
- The ECO's timing repair times the nets it adds or changes without wire
  (EST-0027), so its own figure is optimistic (by 19.4 ps on the top's first
  round); the second round and its 25 ps aim make up for it rather than
  remove the cause.
- On the top, repair_design at a 20% slew margin in the ECO added 118
  buffers and the detailed placer then crashed (signal 11); the ECO keeps
  the plain limit and swaps slow drivers to SLVT instead (run
  final_gamboge_idx_5).
- The clock-gate enable and the third replay SRAM's write enable survive as
  mutants at the partition: the enable is tied high, and extra writes
  reach only the entry that the next new flit rewrites before any replay
  reads it.
- The retry guard's reset value (`rx_retry.sv` line 125, bit 0 inverted):
  it differs only in the first cycle after a core reset, when no pulse is
  possible in either design (the link is down, and a start needs
  rx_tile_ok high for three cycles, a history that the same reset clears).
- At the top (28 of 30 and 18 of 20 in the latest samples), hand-made
  copies of these survivors pass every run:
  - the crossbar group's bank match stuck at 0 for port 0
    (`write_crossbar_group.sv` line 34): it hits only port 0's term for bank
    3 of group 0, and port 0's only group-0 coefficient (k = 0, stored at
    16 g t) always lands in bank 0; only an even g, which the
    specification rules out, reaches the affected bank.
  - deskew ARMED stuck at 0 (`rx_deskew.sv` line 101): one lane's delay
    comes out wrong after a retrain when that lane is among the first to
    show the marker; the next search locks about 16 rx cycles later, inside
    the 64-cycle lock bound.
  - `read_valid` stuck at 1 for `word_header` (`rx_check.sv` line 54): the
    header register differs only while the word is not valid, and every
    reader is qualified by a valid strobe.
  - bit 4 of the slot's flit-count reload (`slot_control.sv` line 142):
    144 still reads as all 128 flits counted, and no write of a tile comes
    after its port's next pulse, so no count follows the reload before the
    slot is claimed again.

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
| `make signoff THREADS=N SIGNOFF_CORES=M`, `make handoff THREADS=N` | every level from a clean build (`make clean` first), the partition's sign-off beside the top's build, the top's sign-off, then the own checks side by side with one log each in build/checks (SIGNOFF_FLAGS=--record writes runs/signoff.csv); the hand-off of both levels in build/handoff (GDS, LEF, SS and FF timing views, netlist, signoff's SS and FF parasitics, both SDC modes) with a MANIFEST of the commands that made each file, which stops if signoff has not written the parasitics. Give `make handoff` the THREADS of the build, since the stages count it among their settings |
| `make -f scripts/checks.mk lane-report`, `lane-report-selftest` | receive capture slack and transmit pin skew of every lane at SS and FF, with the rx_clk insertion and skew, from signoff's parasitics into build/lane_report; the self-test shows that a missing SPEF, a lane removed from a table, an unreadable figure and a missing lane each fail |
| `make model` | the Murphi models of the link protocol (outside CI, about six minutes) |
| `make -f scripts/checks.mk xcheck-rtl` | four-state check that no control output is unknown after reset |

The documents are in doc/: the specification (plan.rst), the interface note,
the design review table, the protocol models note and the integration notes.
Run records are in runs/.
