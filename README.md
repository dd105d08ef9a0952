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

![Placed top level: four partitions along the south edge, the reorder SRAMs in the band above](runs/place_gamboge_idx_1/place.png)

**Status: not signed off.** The partition is routed to GDS and has had a
complete sign-off run, which passes 23 checks and leaves rtl, static IR and
one shift-mode hold path open (run final_idx_port_2). The top has its clock
tree and timing repair but is not routed. Its first global route did not
converge (run route_gamboge_idx_trial_1), and the wider corridor that cleared
it in a trial has run through the clock stage (run cts_gamboge_idx_2) but not
yet through routing. Placement figures come from the RTL of commit
f33d954, the routed partition and the testbench figures from the frozen RTL
of commit 5eb8ebe, and the sign-off run from the layout of commit e44cad1.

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

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | slack >= 0 in func and shift | idx_port +13.6 ps (sign-off, extracted); top -2.1 ps after the clock stage (estimate, one scan output) | final_idx_port_2, cts_gamboge_idx_2 |
| hold at SS and FF | slack >= 0 in func and shift | idx_port func +6.4 ps at FF, shift -0.5 ps at FF on 5 endpoints; top +3.1 ps after the clock stage (estimate) | final_idx_port_2, cts_gamboge_idx_2 |
| tile interval (transpose) | 128 cycles | 128 | bench `test=workload` |
| turnaround | at most 15 core cycles | 15 | bench `test=workload` |
| Galois-scatter tile interval | reported | 154 (TX_GAP 16) | bench `test=galois` |
| core_clk insertion, skew | 600 ps; 100 ps across the hierarchy, 80 ps in a partition | partition flops 142 to 183 ps from the partition pin at SS (skew 41 ps, sign-off skew 37 ps); top flops 429 to 473 ps at SS (skew 43 ps) before routing, partition pins 279 to 281 ps in run cts_gamboge_idx_1; the flat figure is not measured | final_idx_port_2, cts_gamboge_idx_2 |
| rx_clk insertion, skew | 250 ps; 15 ps in a lane, 40 ps in a port | partition pin to capture flops 150 to 156 ps at SS, 5.4 ps across the port, 2.0 ps in a lane; from the top pin not measured | final_idx_port_2 |
| transmit lanes against tx_clk | within +/-80 ps at SS and FF | partition: setup and hold margins 31.2/24.9 ps at SS and 42.9/47.6 ps at FF inside the window; at the top pins not measured | final_idx_port_2 |
| SLVT share | at most 32% | 0% (idx_port), 3 cells (top) | place_idx_port_1, place_gamboge_idx_1 |
| static IR drop | 0.5% in the partition, 2.5% at the top | idx_port 0.65% (VDD), 0.61% (VSS); top not run | final_idx_port_2 |
| DRC, LVS | clean | idx_port clean; top not run | final_idx_port_2 |
| partition starting utilization | 56% | 56% (100 x 79.65 um), 58.6% after routing | final_idx_port_2 |
| channels between partitions | at most 10 um | 8 um | place_gamboge_idx_1 |
| size | about 20,000 cells a partition, 18,000 at the top; about 98,000 placed in all | 23,429 and 28,998, so 122,714 placed in all | final_idx_port_2, cts_gamboge_idx_2 |
| outline | about 5:1 | 560 x 145.80 um, 3.8:1 (the corridor was widened for routing) | cts_gamboge_idx_2 |

## Closed and open

Closed:
- Specification, interface note, review table, protocol-model note and
  integration notes (doc/).
- RTL of both levels at full size, frozen. All twelve testbench runs pass on
  it. Mutants 27 of 30 and 17 of 20 at both levels, coverage 99.5% of lines
  at both.
- Murphi models of the link retry and bring-up (`make model`).
- Flow through placement for both levels, SDC for both modes, sign-off
  configurations, CI.
- Partition back end: scan stitching, clock trees, repair, routing, GDS, and
  timing views written one corner per run.

Open (the partition's misses are in `signoff/pending` with their figures):
- Partition: static IR 0.65% against 0.5% at the replay SRAMs; shift-mode hold
  -0.5 ps from rx_data into five capture flops at FF; the rtl comparison, whose
  cause is not proven.
- Top: no routed layout, GDS or sign-off run yet. About 1,300 nets cross the
  middle columns against about 800 east-west tracks, because the rotator
  takes all 1,024 raw read bits across the columns; the 27 um corridor works
  around it, and selecting the half inside each bank group would remove the
  cause (a change after RTL freeze, with the route record as its reason).
- The project's own checks on the final layouts: the scan shift passes on the
  partition; flat timing, the clock reports, the hand-off report and the
  four-state check on the netlist need the routed top.
- `make signoff` and `make handoff` are written but have not run end to end.

Known weaknesses, kept as listed:
- A FIFO-overflow mutant (`rx_fifo_write`, the full check stuck at 1) survives.
  An overflow loses whole words either way, and retry resends them, so no legal
  stimulus tells the two apart.
- The clock-gate enable and the third replay SRAM's write enable survive as
  mutants: the enable is tied high, and extra writes reach only the entry
  that the next new flit rewrites before any replay reads it.

## Using it

The project needs the `signoff` command installed on the machine (it is the
project's sign-off), Yosys, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout and the ORFS ASAP7 platform at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: lock, design and bench checks of both levels, the partition through global placement, `signoff run --early` on both levels, the floorplan check |
| `make place-gamboge_idx` | the partition to GDS and its views, then the top through placement |
| `make final-idx_port`, `make cts-gamboge_idx` | the partition to GDS, the top through its clock stage |
| `make signoff`, `make handoff` | every level from a clean build, signoff and the own checks; hand-off views (written, not yet run end to end) |
| `make model` | the Murphi models of the link protocol (outside CI, about six minutes) |
| `make -f scripts/checks.mk xcheck-rtl` | four-state check that no control output is unknown after reset |

The documents are in doc/: the specification (plan.rst), the interface note,
the design review table, the protocol models note and the integration notes.
Run records are in runs/.
