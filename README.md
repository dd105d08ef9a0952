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

![Routed top level: four partitions along the south edge, the reorder SRAMs in the band above](runs/final_gamboge_idx_2/final.png)

**Status: the partition is signed off; the top is not.** The partition
`idx_port` reaches SIGNOFF PASS (27 checks) on the layout of run
final_idx_port_5 (flow of commit b52f8c5, bench of commit b5aad16), which is
the partition that the top now places. The top was rebuilt on it and routed
with 0 violations (run final_gamboge_idx_2, flow of commit ec62481), but its
timing ECO stage has not finished a run, so the top has no final layout of
the flow; its sign-off was run on the routed layout without the ECO. The RTL
is the frozen RTL of commit 5eb8ebe throughout.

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
are from run final_gamboge_idx_2, whose sign-off judged the routed layout
without the timing ECO (the ECO stage did not finish), so its timing and slew
figures are those before repair. Times at SS unless stated.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | slack >= 0 in func and shift | idx_port +8.8 ps; top -75.8 ps on 309 endpoints before the ECO (open) | final_idx_port_5, final_gamboge_idx_2 |
| hold at SS and FF | slack >= 0 in func and shift | idx_port +4.5 ps at FF; top -56.7 ps at FF on 280 endpoints before the ECO (open); the top's rx_data shift hold of -67.8 ps is repaired to +20.0 ps in the clock stage | final_idx_port_5, final_gamboge_idx_2 |
| tile interval (transpose) | 128 cycles | 128 | bench `test=workload` |
| turnaround | at most 15 core cycles | 15 | bench `test=workload` |
| Galois-scatter tile interval | reported | 154 (TX_GAP 16) | bench `test=galois` |
| core_clk insertion, skew | 600 ps; 100 ps across the hierarchy, 80 ps in a partition | flat: insertion 524.3 ps; 48.4 ps in each partition; 138.2 ps across the hierarchy (open: partition 1 and column 1 late on the west branch net) | final_gamboge_idx_2 |
| rx_clk insertion, skew | 250 ps; 15 ps in a lane, 40 ps in a port | flat, from the top pin: at most 138.3 ps, 1.8 ps in a lane, 4.5 ps across a port | final_gamboge_idx_2 |
| transmit lanes against tx_clk | within +/-80 ps at SS and FF | partition: window margins 38.2/27.6 ps at SS, 46.1/46.2 ps at FF; at the top pins every lane passes at SS, 2.6 to 20.6 ps ahead of its clock | final_idx_port_5, final_gamboge_idx_2 |
| SLVT share | at most 32% | top 0.6% of its cells after routing (flow's count), partition 0.1% | final_gamboge_idx_2 |
| static IR drop | 0.5% in the partition, 2.5% at the top | idx_port 0.30% (VDD), 0.33% (VSS); top 2.02% (VDD), 2.15% (VSS) | final_idx_port_5, final_gamboge_idx_2 |
| DRC, LVS | clean | idx_port clean; top LVS clean; top DRC not finished, and its finished windows (77 of 168) hold markers of M4.S.2, GCUT.AUX.1, M4.W.5 and M2.A.1 in the band above the partitions (open) | final_idx_port_5, final_gamboge_idx_2 |
| partition starting utilization | 56% | 56% (100 x 79.65 um) | final_idx_port_5 |
| channels between partitions | at most 10 um | 8 um | final_gamboge_idx_2 |
| size | about 20,000 cells a partition, 18,000 at the top; about 98,000 placed in all | sign-off's size count, buffers and ties aside: partition 22,447; top after routing 37,386 cells (flow's count, taps included, with 4,795 shift-hold buffers) | final_idx_port_5, final_gamboge_idx_2 |
| outline | about 5:1 | 560 x 145.80 um, 3.8:1 (the corridor was widened for routing) | final_gamboge_idx_2 |

## Closed and open

Closed:
- Specification, interface note, review table, protocol-model note and
  integration notes (doc/).
- RTL of both levels at full size, frozen. All twelve testbench runs pass on
  it; coverage 99.5% of lines at both levels.
- Murphi models of the link retry and bring-up (`make model`).
- Partition `idx_port`: SIGNOFF PASS, 27 checks, on the layout of run
  final_idx_port_5, which the top places (`signoff run
  signoff/idx_port.toml`, figures in runs/signoff.csv). The replay SRAM grid
  no longer breaks the deck rule M4.W.3.
- Top grid and bumps: static IR 2.02% (VDD) and 2.15% (VSS) against 2.5%
  (run final_gamboge_idx_2; it was 4.72% and 3.54%).
- Top shift-mode hold from the rx_data inputs: repaired in the clock stage
  with the shift constraints (-67.8 ps to +20.0 ps on placement estimates).
- Own checks on the layout netlists of run final_gamboge_idx_2 and partition
  run final_idx_port_5: scan shift through all 10 chains of the top and both
  of the partition, the four-state check, rx_clk insertion and skew from the
  top pins.

Open:
- Top timing ECO: the stage has not finished a run on this top. The ECO of
  run final_gamboge_idx_2 (282 hold buffers, 19 slew buffers, 156 cells
  resized, about 1,600 nets routed again) stopped twice on DRT-1231 (a scan
  flop's SE pin without an access point), and with the routing stage's pin
  access before its incremental global route it began with 29,644 routing
  violations and was stopped. Until it runs, the top misses setup (-75.8
  ps), hold (-56.7 ps at FF) and slew (315 pins at SS).
- Top core_clk tree: after routing, the top's flops span 386.1 to 499.2 ps
  and partition u_port1's 475.9 to 524.3 ps, so the flat skew is 138.2 ps
  against 100. The west branch net of the trunk feeds six buffers across
  126 um, and its routed wire to the east end (port 1's pin buffer and
  column 1's tap) is about 70 ps slower at FF than the mirror-image east
  net. This skew is also what makes the ECO large. The trunk's branch nets
  need buffers of their own per arm or wider wires.
- Top DRC: the sign-off's drc had not finished; its finished windows hold
  markers of four rules beyond the stock ones (M4.S.2, GCUT.AUX.1, M4.W.5,
  M2.A.1) in the band above the partitions, cause not yet read.
- SRAM clock pins arrive about 12 ps ahead of the top's flops, not the
  planned 50 ps.
- Receive window at the top: the shift-mode hold buffers on rx_data leave
  22.3 to 38.1 ps of receive setup slack at SS per lane (hold 322.2 to 347.5
  ps), where 238 and 181 ps had been; it passes, but off centre. A smaller
  shift margin at FF, or a shift constraint that names the partitions'
  capture clock, would re-centre it.
- The top has no row in runs/signoff.csv; `make signoff` and `make handoff`
  have not run end to end from a clean build.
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
| `make signoff`, `make handoff` | every level from a clean build, signoff and the own checks; hand-off views (written, not yet run end to end) |
| `make model` | the Murphi models of the link protocol (outside CI, about six minutes) |
| `make -f scripts/checks.mk xcheck-rtl` | four-state check that no control output is unknown after reset |

The documents are in doc/: the specification (plan.rst), the interface note,
the design review table, the protocol models note and the integration notes.
Run records are in runs/.
