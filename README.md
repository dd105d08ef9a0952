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

Partition figures are from the signed-off run final_idx_port_4; top figures
from run final_gamboge_idx_1 (its partition is that of run final_idx_port_3).
Times at SS unless stated.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | slack >= 0 in func and shift | idx_port +16.9 ps; top +0.2 ps (func), tx_data outputs +18.7 ps with the rewritten tx_clk arc | final_idx_port_4, final_gamboge_idx_1 |
| hold at SS and FF | slack >= 0 in func and shift | idx_port +6.2 ps at FF; top func +7.3 ps at FF, shift -67.8 ps on every rx_data input (open) | final_idx_port_4, final_gamboge_idx_1 |
| tile interval (transpose) | 128 cycles | 128 | bench `test=workload` |
| turnaround | at most 15 core cycles | 15 | bench `test=workload` |
| Galois-scatter tile interval | reported | 154 (TX_GAP 16) | bench `test=galois` |
| core_clk insertion, skew | 600 ps; 100 ps across the hierarchy, 80 ps in a partition | flat: insertion 510.4 ps; 39.9 ps in each partition; 112.2 ps across the hierarchy (open: top flops of column 1 late) | final_gamboge_idx_1 |
| rx_clk insertion, skew | 250 ps; 15 ps in a lane, 40 ps in a port | flat, from the top pin: at most 138.3 ps, 2.0 ps in a lane, 4.8 ps across a port | final_gamboge_idx_1 |
| transmit lanes against tx_clk | within +/-80 ps at SS and FF | partition: window margins 33.8/28.7 ps at SS, 44.3/46.3 ps at FF; at the top pins every lane passes at SS and FF (15 to 4 ps ahead of the clock at SS) | final_idx_port_4, final_gamboge_idx_1 |
| SLVT share | at most 32% | 0.2% of all cells (own cells report); partition 0.1%, top 0.3% | final_gamboge_idx_1 |
| static IR drop | 0.5% in the partition, 2.5% at the top | idx_port 0.33% (VDD), 0.35% (VSS); top 4.72% (VDD), 3.54% (VSS), open | final_idx_port_4, final_gamboge_idx_1 |
| DRC, LVS | clean | idx_port clean; top LVS clean, DRC 146 markers of one rule inside a partition copy (open) | final_idx_port_4, final_gamboge_idx_1 |
| partition starting utilization | 56% | 56% (100 x 79.65 um) | final_idx_port_4 |
| channels between partitions | at most 10 um | 8 um | final_gamboge_idx_1 |
| size | about 20,000 cells a partition, 18,000 at the top; about 98,000 placed in all | sign-off's size counts, buffers and ties aside: partition 22,430, top 22,622; placed after routing (own cells report, taps included, fill aside): partition 25,259, top 30,867, so 131,903 in all | final_idx_port_4, final_gamboge_idx_1 |
| outline | about 5:1 | 560 x 145.80 um, 3.8:1 (the corridor was widened for routing) | final_gamboge_idx_1 |

## Closed and open

Closed:
- Specification, interface note, review table, protocol-model note and
  integration notes (doc/).
- RTL of both levels at full size, frozen. All twelve testbench runs pass on
  it. Mutants 27 of 30 and 17 of 20 at both levels, coverage 99.5% of lines
  at both.
- Murphi models of the link retry and bring-up (`make model`).
- Partition `idx_port`: SIGNOFF PASS, 27 checks, on the layout of run
  final_idx_port_4 (`signoff run signoff/idx_port.toml -D dir=...`, figures
  in runs/signoff.csv).
- Top `gamboge_idx` routed to GDS with a timing ECO stage: 0 routing
  violations, LVS clean, func setup and hold met after extraction, bench,
  gatesim, rtl, equiv and crossings pass (run final_gamboge_idx_1).
- Own checks on the final netlists: scan shift through all 10 chains of the
  top and both of the partition, the four-state check on the netlists of
  both levels, rx_clk insertion and skew from the top pins, and the per-lane
  hand-off report at SS and FF.

Open:
- The top is not yet rebuilt on the signed-off partition (run 4), so its
  `levels` check fails; the next top run also takes the flow changes below.
- Top timing: shift-mode hold on every rx_data input (-67.8 ps), because
  the top's shift SDC references rx_data to the partition's rx_clk pin; the
  tx_data output failure of the run is mended in the partition's views
  (commit 3deebab), not yet in a full top sign-off.
- Flat timing across the hierarchy: with the partition's crossing
  exceptions, func SS setup -135.8 ps on 163 endpoints (top register file
  into the partitions' retry timers, where the top's flops clock 40 to 90 ps
  after the partitions') and hold -1.3 ps on 2.
- Top clocks: flat core_clk skew 112.2 ps against 100 (column 1 late behind
  SRAM clock buffers on its root); the flow now gives the SRAMs taps of
  their own and aims the columns at the partitions' measured latency, but
  the SRAM pins then arrive only about 10 ps ahead of the flops, not 50.
- Top electrical: 29 pins over the slew limit at SS, most of them on
  test_mode (3.29 ns, never buffered because of its case analysis, fixed in
  the flow, not yet rebuilt), the rest on nets that one ECO round did not
  reach.
- Top IR drop: VSS 3.54% and VDD 4.72% against 2.5%, worst at input
  buffers on the north edge, after the bump points were written again for
  the 145.8 um die (VSS had read 8.55% without its top row). The grid near
  the north edge needs more straps or bumps.
- Top DRC: 146 markers of M4.W.3 inside a partition copy at the replay SRAM
  grid, which the partition's sampled drc did not draw.
- `make signoff` and `make handoff` have not run end to end from a clean
  build; the top's sign-off has no row in runs/signoff.csv.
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
| `signoff run signoff/idx_port.toml -D dir=FOLDER` | the partition's sign-off on the build in FOLDER (default build/idx_port) |
| `make -f scripts/checks.mk clock-reports scan-shift xcheck-netlist` | the own checks on the final netlists: flat clocks, hand-off report and flat timing, scan shift, four-state check |
| `make signoff`, `make handoff` | every level from a clean build, signoff and the own checks; hand-off views (written, not yet run end to end) |
| `make model` | the Murphi models of the link protocol (outside CI, about six minutes) |
| `make -f scripts/checks.mk xcheck-rtl` | four-state check that no control output is unknown after reset |

The documents are in doc/: the specification (plan.rst), the interface note,
the design review table, the protocol models note and the integration notes.
Run records are in runs/.
