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

![Routed partition idx_port of run final_idx_port_6: receive lanes along the south edge on the west, the replay SRAMs above the transmit lanes on the east](runs/final_idx_port_6/final.png)

**Status: the partition is signed off; the top is not.** The partition
`idx_port` reaches SIGNOFF PASS (28 checks) on the layout of run
final_idx_port_6, rebuilt from the RTL of commit 553c39e with
a 6-entry crossing FIFO and registers on its configuration and
slot-control inputs (figures recorded in runs/signoff.csv). The top was
given a new outline of 432 x 133.92 um (57,853 um2, 3.2:1) with the
read rotator's crossing bits halved, an egress buffer that keeps
sp_out_ready away from the SRAM read enables, and the tile-pulse logic
placed in the band's middle. It has been placed and globally routed on
that outline (runs route_gamboge_idx_trial_3 to _7; trial 7 reached
-18.1 ps of setup after repair at global route) but not yet routed to
sign-off, so the last signed-off top layout is still run
final_gamboge_idx_4 on the old 560 x 145.8 um outline, with the frozen RTL.
`make signoff` has not run end to end from a clean build.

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
| gamboge_idx | 6f82d35 | 31,999 | 4,480 um2 | 16 x 128x64, 4,494 um2 | 432 x 133.92 um |

## Targets

Partition figures are from its sign-off of run final_idx_port_6 (RTL
553c39e, flow of commit 5811bb6). Top figures are from the sign-off of run
final_gamboge_idx_4 (frozen RTL, old outline) where that run is named, from
its run 3 for the own checks, and from the global routes of trials 3 to 6
for the new outline (trial 7: RTL 6f82d35, flow of commit 3d9855b). Times
at SS unless stated.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | slack >= 0 in func and shift | idx_port +1.5 ps; top -47.7 ps in func on the old outline (open); on the new outline -18.1 ps after repair at global route with the pins over the SRAM-free parts (trial 7; trial 6 -331.6 ps with the pins over the SRAMs) | final_idx_port_6, final_gamboge_idx_4, route_gamboge_idx_trial_6 and _7 |
| hold at SS and FF | slack >= 0 in func and shift | idx_port +9.0 ps at FF, +36.9 ps in shift at SS; top +3.9 ps at FF on the old outline | final_idx_port_6, final_gamboge_idx_4 |
| tile interval (transpose) | 128 cycles | 128 | bench `test=workload`, RTL 6f82d35 |
| turnaround | at most 15 core cycles | 15 | bench `test=workload`, RTL 6f82d35 |
| Galois-scatter tile interval | reported | 154 (TX_GAP 16) | bench `test=galois`, RTL 6f82d35 |
| core_clk insertion, skew | 600 ps; 100 ps across the hierarchy, 80 ps in a partition | flat, at SS: insertion 468.7 ps; 48.4 ps in each partition; 72.7 ps across the hierarchy (old outline); partition port skew 17.8 ps | final_gamboge_idx_3, final_idx_port_6 |
| rx_clk insertion, skew | 250 ps; 15 ps in a lane, 40 ps in a port | flat, from the top pin: at most 138.3 ps, 1.8 ps in a lane, 4.5 ps across a port (old outline) | final_gamboge_idx_3 |
| transmit lanes against tx_clk | within +/-80 ps at SS and FF | partition: output setup +25.5 ps at SS, output hold +35.5 ps at FF; at the top pins every lane 2.6 to 20.6 ps ahead of its clock at SS, 5.2 to 13.8 ps at FF (old outline) | final_idx_port_6, final_gamboge_idx_4 (`make -f scripts/checks.mk lane-report`) |
| SLVT share | at most 32% | partition 0.1%; top 0.5% (old outline) | final_idx_port_6, final_gamboge_idx_3 |
| static IR drop | 0.5% in the partition, 2.5% at the top | idx_port 0.31% (VDD), 0.32% (VSS); top 2.02% (VDD), 2.15% (VSS) on the old outline | final_idx_port_6, final_gamboge_idx_4 |
| slew | 320 ps on every pin | idx_port met (worst 309 ps at FF); its views now carry 320 ps on every input pin, so the top's repair and sign-off see them; top 10 pins over at SS on the old outline (open) | final_idx_port_6, final_gamboge_idx_4 |
| DRC, LVS | clean | idx_port clean; top clean on the old outline | final_idx_port_6, final_gamboge_idx_4 |
| partition starting utilization | 56% | 56% (100 x 76.68 um) | final_idx_port_6 |
| partition die area | at most 8,200 um2 | 7,668 um2 | final_idx_port_6 |
| top die area | at most 60,000 um2 | 57,853 um2 on the new outline (not signed off); 81,950 um2 on the old | route_gamboge_idx_trial_3 to _6, final_gamboge_idx_4 |
| channels between partitions | at most 10 um | 8 um | route_gamboge_idx_trial_3 to _6 |
| size | about 20,000 cells a partition, 18,000 at the top; about 98,000 placed in all | partition 22,620 synthesized (sign-off's count); top 31,999 synthesized and 38,032 placed after the clock trees and global route; with four partitions of about 23,000 placed cells, about 130,000 in all | final_idx_port_6, route_gamboge_idx_trial_6 |
| outline | about 5:1 | 432 x 133.92 um, 3.2:1 (unmet: the partition and the band of corridor and SRAMs above it need about 130 um of height at any width, so 5:1 would take about 650 um and 85,000 um2, see the specification's Outline) | route_gamboge_idx_trial_3 to _6 |

## Closed and open

Closed:
- Specification, interface note, review table, protocol-model note and
  integration notes (doc/). The revised specification (outline, egress
  buffer, boundary registers, 6-entry FIFO, far-die errors) was reviewed
  by a reader with no part in it, who worked cases through it; its eight
  findings are rows R17 to R24 of the review table, each with its fix.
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
- Partition timing views carry a 320 ps slew limit on every input pin
  (flow/common/input_slew_limit.py), and the partition's core-side input
  budgets come from the arrivals measured at the top (run
  final_gamboge_idx_4).
- Hand-off: `make handoff` and `make -f scripts/checks.mk lane-report` are
  written and were run on the layouts of runs final_gamboge_idx_4 and
  final_idx_port_5: every lane passes at both corners.
- Detailed routing writes a report each iteration and the flow prints the
  three densest 10 um squares of each (route_drc_iterations.txt); the
  partition routed in six iterations.
- CI from a clean clone with an empty HOME: 9 passed, 0 failed, 11.4 min
  (commit e9e72c3, beside a detailed route at 12 threads; 6.4 min alone at
  commit 943e7f8).

Open:
- The top on the new outline does not yet reach detailed routing with its
  timing nearly met. Over trials 3 to 6 the worst setup slack after repair
  at global route went from -16.2 to -331.6 ps with small RTL changes, and
  the worst paths moved between units (the read enables, the egress pins,
  the descriptor queue, the write crossbar). On the clock-tree database of
  trial 6, timed with placement parasitics, the worst core_clk path is
  -10.0 ps: the global route, not the placement, made the long nets (a
  clock leaf at 681 ps, a data net at 57.5 fF), and its incremental route
  then stopped with GRT-0228 at a GCell over u_port3. Read guide by
  guide, hundreds of nets carry 400 to 600 um of route for 50 to 150 um
  boxes, most between the north-edge pins above the SRAMs and the corridor
  (run route_gamboge_idx_trial_6). With each column's pins moved over
  the part of the column that its SRAMs leave free (run
  route_gamboge_idx_trial_7), the detours are gone and setup after repair
  at global route is -18.1 ps (TNS -424 ps), close enough to route; its
  detailed routing was started and not finished. Next: that run through
  detailed routing, ECO, fill and sign-off, then the own checks.
- The top's sign-off, flat timing, clock and lane reports, scan shift and
  four-state run on the new outline have not run. The figures of the old
  outline (run final_gamboge_idx_4: setup -47.7 ps at SS on the read
  enables and REPLAY_TIMEOUT into u_port3, 10 slew misses; run 3's flat
  timing -94.8 ps into u_port3) are what the new RTL and outline address.
- `make signoff` and `make handoff` end to end from a clean build, and the
  top's row in runs/signoff.csv.
- Synthesis by ABC gave different netlists for the same RTL in different
  build folders (3,367 and 3,387 um2 for the partition), so a rebuild in
  another folder reproduces a level's function and constraints but not its
  exact layout.
- The aspect ratio of about 5:1 is not met (3.2:1, cause above).

Known weaknesses, kept as listed:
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
