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

**Status: not signed off.** Both levels are synthesized at full size and
placed at 1.0 GHz. Clock trees, routing, GDS and the full sign-off run are
open. Figures below come from the runs named in the table, on the RTL of
commit f33d954 for placement and of commit ac4a5cb for the testbench.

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
| clock | 1.0 GHz, setup at SS, hold at SS and FF, both modes | placed setup WNS +54.9 ps (idx_port), +13.6 ps (top), ideal clocks; hold not judged before the tree | place_idx_port_1, place_gamboge_idx_1 |
| tile interval (transpose) | 128 cycles | 128 | bench `test=workload` |
| turnaround | at most 15 core cycles | 15 | bench `test=workload` |
| Galois-scatter tile interval | reported | 154 (TX_GAP 16) | bench `test=galois` |
| core_clk skew, insertion | 100 ps (80 ps in a partition), 600 ps | not built | open |
| rx_clk insertion, skew | 250 ps, 15 ps in a lane, 40 ps in a port | not built | open |
| transmit lanes against tx_clk | within +/-80 ps at SS and FF | not built | open |
| SLVT share | at most 32% | 0% (idx_port), 3 cells (top) | place_idx_port_1, place_gamboge_idx_1 |
| static IR drop | 0.5% in the partition, 2.5% at the top | not run | open |
| partition starting utilization | 56% | 56% (100 x 79.38 um) | place_idx_port_1 |
| channels between partitions | at most 10 um | 8 um | place_gamboge_idx_1 |
| size | about 20,000 cells a partition, 18,000 at the top | 22,316 and 26,283 placed | place_idx_port_1, place_gamboge_idx_1 |
| outline | about 5:1 | 560 x 130.95 um, 4.3:1 | place_gamboge_idx_1 |
| DRC, LVS | clean | not run | open |

## Closed and open

Closed:
- Specification, interface note and review table (doc/).
- RTL of both levels at full size. All twelve testbench runs pass on it.
- Murphi models of the link retry and bring-up (`make model`), whose findings
  are in the specification.
- Flow through placement for both levels, SDC for both modes, sign-off
  configurations, CI.

Open (each with its figure in `signoff/pending` once a full run has given it):
- Mutants: the bench does not yet pass in the mutation harness, which reads
  the RTL through Yosys.
- Coverage figures.
- Scan stitching, clock trees, routing, GDS, partition views from the routed
  partition, and the full sign-off of both levels.
- The project's own checks on the final layout (flat timing, clock skew and
  insertion, per-lane hand-off report, scan shift, four-state reset check on
  the netlist).

## Using it

The project needs the `signoff` command installed on the machine (it is the
project's sign-off), Yosys, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout and the ORFS ASAP7 platform at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: lock, design and bench checks of both levels, the partition through global placement, `signoff run --early` on both levels, the floorplan check |
| `make place-gamboge_idx` | synthesis and placement of the partition, its views, then the top |
| `make model` | the Murphi models of the link protocol (outside CI, about six minutes) |
| `make -f scripts/checks.mk xcheck-rtl` | four-state check that no control output is unknown after reset |

The documents are in doc/: the specification (plan.rst), the interface note,
the design review table, the protocol models note and the integration notes.
Run records are in runs/.
