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

![Routed top gamboge_idx of run final_gamboge_idx_5: the four partitions along the south edge, the corridor above them and the sixteen reorder SRAMs along the north edge](runs/final_gamboge_idx_5/final.png)

**Status: both levels reach SIGNOFF PASS; the release is not made.** The
partition `idx_port` passes sign-off (28 checks) on the layout of run
final_idx_port_6 (RTL 553c39e, flow of commit 5811bb6). The top
`gamboge_idx` passes on the layout of run final_gamboge_idx_5 (RTL
6f82d35, partition of run final_idx_port_6): 432 x 138.24 um (59,720 um2),
setup +21.3 ps at SS in sign-off, routed clean in 17 passes. Both rows are in
runs/signoff.csv. Each level was built stage by stage in its own folder,
and the top's ECO took three rounds where the committed flow runs two (see
the run record), so `make signoff` has not yet run end to end from a clean
build, and `signoff run --release` has not run.

## RTL

The RTL was frozen at commit 5eb8ebe. Every change since names its reason
in its commit: a report, a review finding (doc/design_review.rst, rows C1
to C8 and R17 to R24) or a failing test.

| commit | change | reason |
|---|---|---|
| 553c39e | crossing FIFO of 6 entries on a mod-12 Gray code; configuration and slot-control inputs registered at the partition boundary; stage B of the read rotator holds each bank's selected half by its bank; egress buffer of four beats | review rows C1, C2, C3, C6 |
| 1790b86 | the banks read the current rows in every cycle of a tile, so the drain's issue decision reaches no read enable | -187.9 ps into the read enables at global route (route_gamboge_idx_trial_3) |
| 6f82d35 | sp_out_data from a head register; stage A selects from per-column registers; low_banks decoded beside the banks | -94.7 ps on sp_out_data after repair at global route (route_gamboge_idx_trial_4) |

Figures of the flow's synthesis at SS, every flop a scan flop:

| level | RTL | cells | cell area | SRAMs | die |
|---|---|---|---|---|---|
| idx_port | 553c39e | 22,620 (sign-off's count) | 3,367 um2 | 3 x 64x64, 702 um2 | 100 x 76.68 um at 56% starting utilization |
| gamboge_idx | 6f82d35 | 31,979 (sign-off's count) | 4,480 um2 | 16 x 128x64, 4,494 um2 | 432 x 138.24 um |

## Targets

Partition figures are from its sign-off of run final_idx_port_6 (RTL
553c39e, flow of commit 5811bb6). Top figures are from the sign-off and the
own checks of run final_gamboge_idx_5 (RTL 6f82d35, partition of run
final_idx_port_6, flow of commit 45b5a74 to global route and of commit
e321a5b for the ECO rounds as described in its record). Times at SS unless
stated.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | slack >= 0 in func and shift | idx_port +1.5 ps; top +21.3 ps | final_idx_port_6, final_gamboge_idx_5 |
| hold at SS and FF | slack >= 0 in func and shift | idx_port +9.0 ps; top +4.7 ps | final_idx_port_6, final_gamboge_idx_5 |
| flat timing (own check, both netlists, each partition's parasitics) | slack >= 0 in func and shift at SS and FF | func: setup +1.5 ps, hold +8.8 ps at SS; setup +39.7 ps, hold +5.5 ps at FF; shift: hold +26.1 ps at SS, +5.5 ps at FF | final_gamboge_idx_5 |
| tile interval (transpose) | 128 cycles | 128 | bench `test=workload`, RTL 6f82d35 |
| turnaround | at most 15 core cycles | 15 | bench `test=workload`, RTL 6f82d35 |
| Galois-scatter tile interval | reported | 154 (TX_GAP 16) | bench `test=galois`, RTL 6f82d35 |
| core_clk insertion, skew | 600 ps; 100 ps across the hierarchy, 80 ps in a partition | flat: insertion 442.8 ps at SS; skew 58.1 ps across the hierarchy and 38.5 ps in each partition at SS; insertion 278.0 ps, skew 42.8 and 25.0 ps at FF | final_gamboge_idx_5 |
| rx_clk insertion, skew | 250 ps; 15 ps in a lane, 40 ps in a port | flat, from the top pin at SS: at most 119.0 ps, 1.9 ps in a lane, 3.8 ps across a port; at FF 66.6, 2.0 and 4.1 ps | final_gamboge_idx_5 |
| receive window at the pins | 260 ps each side of the rx_clk edge | capture setup 219.8 to 222.2 ps and hold 199.8 to 203.0 ps a lane at SS; 230.4 to 233.0 and 213.0 to 216.6 ps at FF | final_gamboge_idx_5 (lane report) |
| transmit lanes against tx_clk | within +/-80 ps at SS and FF | every bit -20.8 to -4.6 ps from its clock at SS, -15.5 to -7.8 ps at FF | final_gamboge_idx_5 (lane report) |
| SLVT share | at most 32% | 0.2% of the 132,879 placed cells of all five levels (top 0.3%, partition 0.2%) | final_gamboge_idx_5 |
| static IR drop | 0.5% in the partition, 2.5% at the top | idx_port 0.31% (VDD), 0.32% (VSS); top 2.01% (VDD), 2.15% (VSS) | final_idx_port_6, final_gamboge_idx_5 |
| slew | 320 ps on every pin | met at both levels, SS and FF | final_idx_port_6, final_gamboge_idx_5 |
| DRC, LVS | clean | clean at both levels | final_idx_port_6, final_gamboge_idx_5 |
| partition starting utilization | 56% | 56% (100 x 76.68 um) | final_idx_port_6 |
| partition die area | at most 8,200 um2 | 7,668 um2 | final_idx_port_6 |
| top die area | at most 60,000 um2 | 59,720 um2 (432 x 138.24 um) | final_gamboge_idx_5 |
| channels between partitions | at most 10 um | 8 um | final_gamboge_idx_5 |
| size | about 20,000 cells a partition, 18,000 at the top; about 98,000 placed in all | partition 22,620 synthesized; top 31,979 synthesized; placed 23,739 a partition and 37,923 at the top, 132,879 in all (a third over the estimate, see the specification's Sizes) | final_idx_port_6, final_gamboge_idx_5 |
| outline | about 5:1 | 432 x 138.24 um, 3.1:1 (unmet: the partition and the band of corridor and SRAMs above it need about 135 um of height at any width, so 5:1 would take about 690 um and 95,000 um2, see the specification's Outline) | final_gamboge_idx_5 |
| top power | reported | 275 mW at sign-off's corner, each partition at 32.5 mW | final_gamboge_idx_5 |

## Closed and open

Closed:
- Specification, interface note, review table, protocol-model note and
  integration notes (doc/). The revised specification (outline, egress
  buffer, boundary registers, 6-entry FIFO, far-die errors) was reviewed
  by a reader with no part in it, who worked cases through it; its eight
  findings are rows R17 to R24 of the review table, each with its fix.
  Rows C1 to C8 name the run or test that covers each closure finding.
- Bench: far-die protocol errors (`test=far_errors`: a tile start inside an
  open tile, sequence numbers E + 1 to E + 63, acknowledgements outside the
  window, data flits outside a tile); no replay and no NAK at full rate at
  fixed rx_clk phases near 0 and a full period; egress ready held low 1 to
  300 cycles and toggled. A partition bench (`idx_port_tb`, an extra bench
  of the partition's sign-off) drives the core-side ports as a faulty top
  would and kills the retry-guard mutant that the design's bench could not
  reach.
- Partition `idx_port`: SIGNOFF PASS, 28 checks, run final_idx_port_6.
  Scan shift passes through its two chains (4,248 flops) with rx_data
  toggling every cycle, which shows the shift-mode exception on rx_data
  (the capture flops load their scan input while scan_en is high).
- Top `gamboge_idx`: SIGNOFF PASS, 29 checks, run final_gamboge_idx_5, on
  the 432 x 138.24 um outline. The corridor went from 18 to 22.32 um after
  detailed routing on 18 um held 12,502 violations after three passes, most
  of them in the corridor's middle (run route_gamboge_idx_trial_7); the
  top then routed clean in 17 passes and 61 minutes (trial 8). The ECO
  runs a second round on the first round's routed result, since the
  repair's own figure came out 19.4 ps optimistic once its nets were
  routed.
- Own checks on that layout, all PASS: flat core_clk and rx_clk, flat
  timing in both modes at SS and FF, lane report (every lane at SS and FF;
  the receive window now has 220 ps of setup and 200 ps of hold at SS),
  SLVT share, scan shift through all ten chains (22,552 flops) with rx_data
  toggling, and the four-state run on the layout netlists. The hand-off
  files of both levels were collected from the signed-off layouts by
  scripts/handoff.
- Partition timing views carry a 320 ps slew limit on every input pin
  (flow/common/input_slew_limit.py), and the partition's core-side input
  budgets come from the arrivals measured at the top.
- Detailed routing writes a report each iteration and the flow prints the
  three densest 10 um squares of each (route_drc_iterations.txt).
- CI from a clean clone with an empty HOME: 9 passed, 0 failed, 7.5 min
  (commit ffe7ce9; 8.5 min at commit e321a5b beside the top's sign-off).

Open:
- `make signoff` from a clean checkout has not run end to end. Each level
  was built stage by stage, the top in a scratch folder, and the top's ECO
  took three rounds (the third by the flow's second-round target after a
  fix to the slew step) where the committed flow runs two. A clean build
  therefore will not reproduce run final_gamboge_idx_5 cell for cell.
- `signoff run --release` on each level and release 1.0.
- `make handoff` end to end (the hand-off was collected by scripts/handoff
  from the folders of the signed-off runs).
- Synthesis by ABC gave different netlists for the same RTL in different
  build folders (3,367 and 3,387 um2 for the partition), so a rebuild in
  another folder reproduces a level's function and constraints but not its
  exact layout.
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
| `make signoff`, `make handoff` | every level from a clean build, signoff and the own checks; the hand-off of both levels in build/handoff (GDS, LEF, SS and FF timing views, netlist, signoff's SS and FF parasitics, both SDC modes) with a MANIFEST of the commands that made each file, which stops if signoff has not written the parasitics |
| `make -f scripts/checks.mk lane-report`, `lane-report-selftest` | receive capture slack and transmit pin skew of every lane at SS and FF, with the rx_clk insertion and skew, from signoff's parasitics into build/lane_report; the self-test shows that a missing SPEF, a lane removed from a table, an unreadable figure and a missing lane each fail |
| `make model` | the Murphi models of the link protocol (outside CI, about six minutes) |
| `make -f scripts/checks.mk xcheck-rtl` | four-state check that no control output is unknown after reset |

The documents are in doc/: the specification (plan.rst), the interface note,
the design review table, the protocol models note and the integration notes.
Run records are in runs/.
