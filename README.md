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

![Routed top gamboge_idx of run guard_build_2: the four partitions along the south edge, the corridor above them and the sixteen reorder SRAMs along the north edge](runs/guard_build_2/final.png)

**Status: both levels signed off at commit 1570a69 (run bench_signoff_1), on
the layout of run guard_build_2, built from commit 977a942; not a release.**
One `make final-gamboge_idx THREADS=10` from a clean clone with an empty
build folder built both levels to GDS, the timing ECO included, and
`make handoff THREADS=10` built the hand-off from that build in 13 minutes,
each mode's constraints as plain SDC that load alone (HANDOFF SDC PASS, 8
files). Every own check passed on that layout. Run bench_signoff_1 signed
off the same build again with the bench of commit 1570a69: SIGNOFF PASS at
the partition `idx_port` (27 checks) and at the top `gamboge_idx`
(28 checks). The commits after 977a942 change only the bench, the
models and documents, none of the flow's stage inputs. This layout holds the
bring-up guard at every end of a link session, the retrain after 16 CRC
errors while down, and the partition's M6 band up to its north edge with
spare cells and fill. The figures below are those of run guard_build_2
unless another run is named. `signoff run --release` was not run and no
second build repeats this one, so release 1.0 (commit 25a618f) stays the
last release.
What stays open is listed under Closed and open.

Since release 1.0 the flow has changed (section Toward release 1.1):
synthesis repeats from folder to folder, both levels' outlines are fixed,
the top's outline is a make variable (`OUTLINE=band`, the release 1.0
outline and the default, or `OUTLINE=wings`), the SRAM clock lead is set in
the clock tree stage and the ECO only reports it, and the top's repair
keeps every net within 80 um and 32 loads. The partition leaves a band of M6
tracks across its width to the top, is timed with that band filled by
grounded wires, and both levels hold spare cells. With the band, the wings
outline of about 5:1 (attempt 5) passed global route with no overflow and
no detour, but it has not been routed.

No ECO or metal-change script or patch for an earlier layout exists: the ECO
is the flow's own scripted stage (flow/common/stage_eco.tcl), which every
build runs on its routed database, so nothing outside the build is needed for
this layout.

## Release 1.0

| item | result |
|---|---|
| commit | 25a618f (RTL of commit 6f82d35) |
| command | `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 THREADS=12 PARTITION_SIGNOFF_CORES=3` on a clean clone, empty build folder, 3 h 49 min |
| `idx_port` | SIGNOFF PASS, 28 checks; `--release` SIGNOFF PASS, 29 checks |
| `gamboge_idx` | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks |
| own checks | all PASS: flat timing in func and shift at SS and FF, flat core_clk and rx_clk, lane report at SS and FF, scan shift through ten chains, four-state run, SLVT share |
| runs/signoff.csv | recorded by this run (`--record`), compared by the release runs |
| hand-off | `make handoff THREADS=12` on this build: GDS, LEF, SS and FF Liberty, netlist, SS and FF SPEF and both SDC modes of each level (build/handoff, with a MANIFEST) |
| not run | the protocol models (`make model`, outside CI and sign-off); sign-off's frozen, antenna, rebuilt and faults checks are N/A for this design (nothing frozen, no antenna rules in the kit, no rebuilt view or fault listed) |

The record is runs/release_1_0.rst. Earlier clean runs (clean_build_1 to
clean_build_3) each stopped short of the release on a fault of the flow
that was fixed before this run; their records are in runs/.

## Toward release 1.1

| item | state | run |
|---|---|---|
| one synthesized netlist per commit in any folder | closed: mapping runs in a yosys process of its own, read from the generic netlist; three folders and a second checkout gave one netlist at each level | runs/synth_repeat.rst |
| fixed outlines | closed: the partition is 100 x 76.68 um and stops at floorplan outside 56 +/- 2% (56.5% now, a 70 um die stopped at 62.1%); the top's outlines are fixed per variant | runs/synth_repeat.rst |
| partition on the repeatable netlist | SIGNOFF PASS, 29 checks, setup +9.1 ps, hold +6.9 ps | idx_port_repeat_1 (runs/synth_repeat.rst) |
| SRAM clock lead in the clock tree stage | closed on the band outline: 30 ps on placement estimates became 40.0 to 56.8 ps ahead of the columns' flops after routing, and the ECO left the clock tree as built | runs/rebuild_band_1.rst |
| long nets bounded in repair (80 um) | closed on the band outline: the ECO added no midway buffer and swapped one driver to SLVT (11 and 23 in release 1.0); its 52 misses before were on two wide select nets, split by location | runs/rebuild_band_1.rst |
| wings outline, 537.192 x 111.24 um (4.83:1, 59,757 um2) | planned in the specification and reviewed (rows W1 to W6); attempts 1 to 4 failed at global route, attempt 5 passed it, below; not routed | runs/wings_attempt_5.rst |
| M6 track band over the partitions | closed on the band outline: planned and reviewed (rows B1 to B4); the partition with the band up to its north edge (43.2 to 76.68 um), spare cells and fill signed off in runs guard_build_1 and guard_build_2, and the own checks `partition-band` and `band-timing` passed on both | runs/guard_build_1.rst, runs/guard_build_2.rst |
| partition timed with the band filled | closed in the flow: the ECO and the views' extraction add grounded wires on the 425 free tracks; the own check `band-timing` failed the partition of attempt 4 (SS setup -0.8 ps) and passed a partition rebuilt with the fill (+3.7 ps) | runs/wings_attempt_4.rst |
| structural repair before the ECO | closed: every net held to 32 loads (nets over 32 loads at placement 364 to 3, the clock nets), and the ECO repairs setup by sizing alone, which removes the RSZ-0074 stop; routed and signed off in runs guard_build_1 and guard_build_2 | runs/guard_build_2.rst |
| spare cells | closed: 30 groups of ten cells in the partition (1.2%), 45 at the top (1.1%), signed off in runs guard_build_1 and guard_build_2; own check `spare-cells` with a self-test | runs/guard_build_2.rst |
| floorplan checks in CI | closed: both outlines' top floorplans (die, partitions, SRAMs, channels, pin places and layer, M6 straps in the channels on the partition's pins) and the partition's band (blockage, no wiring, abstract open), each with a self-test | `make test` |
| release 1.1 | not made: it needs `signoff run --release` on a `make signoff` of its commit (about 4 h) and a second build to show the top repeating; runs guard_build_1 and guard_build_2 were single builds without `--release` | none |

Attempts at the wings outline, each judged at global route (the
specification, Wings outline, Attempts, gives the plan and what limits it):

| run | change | result |
|---|---|---|
| wings_trial_0 | first cut, on release 1.0's partition views | 66,059 overflow: cells under and between the partitions; fixed the clock trunk to the wings and the placement limits |
| wings_attempt_1 | the plan, 545.94 x 108 um, egress pins at the centre | 1,152 overflow, 943 of it under the egress pins |
| wings_attempt_2 | egress pins over the wings | global route did not converge and was stopped |
| wings_attempt_3 | 29.16 um corridor from 10 um wing channels, 537.192 x 111.24 um | no overflow, but only after 133 corridor nets went round under the partitions; setup -1,265 ps on the global routes; the repair after global route stopped (GRT-0229) |
| wings_attempt_4 | attempt 3 with the M6 band over the partitions (43.2 to 75.6 um) | 86 overflow, all in the closed strip between the band and the corridor; the band nearly empty, 163 detours; setup -994 ps on the global routes |
| wings_attempt_5 | the band up to the partition's north edge | no overflow, no detour, 118 nets in the band at the middle; setup -189.6 ps on the global routes, on the drain's row address to the far banks; the repair after it reached -97.0 ps (one scan output left) and its incremental global route stopped on GRT-0229, so detailed routing was not started |

## RTL

The RTL was frozen at commit 5eb8ebe. Every change since names its reason
in its commit: a report, a review finding (doc/design_review.rst, rows C1
to C8 and R17 to R24) or a failing test.

| commit | change | reason |
|---|---|---|
| 553c39e | crossing FIFO of 6 entries on a mod-12 Gray code; configuration and slot-control inputs registered at the partition boundary; stage B of the read rotator holds each bank's selected half by its bank; egress buffer of four beats | review rows C1, C2, C3, C6 |
| 1790b86 | the banks read the current rows in every cycle of a tile, so the drain's issue decision reaches no read enable | -187.9 ps into the read enables at global route (route_gamboge_idx_trial_3) |
| 6f82d35 | sp_out_data from a head register; stage A selects from per-column registers; low_banks decoded beside the banks | -94.7 ps on sp_out_data after repair at global route (route_gamboge_idx_trial_4) |
| c02caa8 | a 64-cycle guard after a withdrawal of SEE_LOCK while down and after a core reset, in which no far code or tile number is recorded | review row P6: a port came up on flits of a far session that its own LOCKED word had ended (bench `test=link_drop`) |
| 977a942 | the guard also starts at every link drop; 16 consecutive CRC errors while down with the lanes locked request a retrain; a run of more than 16 ones gives the earliest marker window's phase | review rows G1 and G2: no guard after a drop from up; a lane locked one bit off after an error burst kept the link down until `rx_rst_n` (bench `test=skew`) |

Figures of the flow's synthesis at SS in run guard_build_2, every flop a scan flop:

| level | RTL | cells | SRAMs | die |
|---|---|---|---|---|
| idx_port | 977a942 | 22,963 in sign-off's count | 3 x 64x64, 702 um2 | 100 x 76.68 um at 56% starting utilization |
| gamboge_idx | 977a942 | 31,160 in sign-off's count | 16 x 128x64, 4,494 um2 | 432 x 138.24 um |

## Targets

Every figure is from run guard_build_2: `make final-gamboge_idx THREADS=10`
from a clean clone of commit 977a942, signed off with `--record` at the
commits named in the status. Times at SS unless stated. The release 1.0
figures are in runs/release_1_0.rst.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS | slack >= 0 in func and shift | idx_port +10.9 ps; top +18.7 ps | guard_build_2 |
| hold at SS and FF | slack >= 0 in func and shift | idx_port +8.7 ps (FF); top +5.2 ps (FF) | guard_build_2 |
| flat timing (own check, both netlists, each level's parasitics) | slack >= 0 in func and shift at SS and FF | func: setup +10.9 ps, hold +7.5 ps at SS; setup +37.3 ps, hold +5.2 ps at FF; shift: hold +41.6 ps at SS, +5.2 ps at FF | guard_build_2 |
| tile interval (transpose) | 128 cycles | 128 | bench `test=workload` in sign-off, guard_build_2 |
| turnaround | at most 15 core cycles | 15 | bench `test=workload` in sign-off, guard_build_2 |
| Galois-scatter tile interval | reported | 154 (TX_GAP 16) | bench `test=galois` in sign-off, guard_build_2 |
| core_clk insertion, skew | 600 ps; 100 ps across the hierarchy, 80 ps in a partition | flat at SS: insertion 448.1 ps, skew 51.1 ps across the hierarchy and 34.3 ps in each partition | guard_build_2 |
| rx_clk, receive window, transmit skew | 250 ps insertion; 260 ps each side of the rx_clk edge; +/-80 ps | lane report PASS at SS and FF on every lane | guard_build_2 (lane report) |
| SLVT share | at most 32% | 0.2% of 138,321 cells of all five levels | guard_build_2 |
| static IR drop | 0.5% in the partition, 2.5% at the top | idx_port 0.34% (VDD), 0.36% (VSS); top 2.03% (VDD), 2.17% (VSS) | guard_build_2 |
| slew | 320 ps on every pin | met at both levels, SS and FF (worst 312.9 ps in the partition, 301.0 ps at the top) | guard_build_2 |
| DRC, LVS | clean | clean at both levels | guard_build_2 |
| partition die area | at most 8,200 um2 | 7,668 um2 | guard_build_2 |
| top die area | at most 60,000 um2 | 59,720 um2 (432 x 138.24 um) | guard_build_2 |
| channels between partitions | at most 10 um | 8 um | guard_build_2 |
| size | about 20,000 cells a partition, 18,000 at the top; about 98,000 placed in all | partition 22,963 synthesized, 24,367 placed; top 31,160 synthesized, 40,853 placed | guard_build_2 |
| outline | about 5:1 | 432 x 138.24 um, 3.1:1 (unmet: cause in the specification's Band outline; the wings outline passed global route in attempt 5 but is not routed) | guard_build_2, wings_attempt_1 to wings_attempt_5 |
| top power | reported | 277.1 mW at sign-off's corner on the workload, each partition at 32.7 mW | guard_build_2 |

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
- Release 1.0 (run release_1_0, commit 25a618f): one `make signoff` from
  a clean clone with an empty build folder, 3 h 49 min. SIGNOFF PASS at
  `idx_port` (28 checks) and `gamboge_idx` (29 checks, lock and levels
  included), every own check passing on that layout, then `signoff run
  --release` passing on both levels (29 and 30 checks, record included)
  and `make handoff THREADS=12` building the views from that build. The
  top routed clean in 16 passes, and its two ECO rounds left no slew miss
  (11 buffers half way along long corridor nets, 23 SLVT swaps) and
  setup +24.5 ps on register paths.
- The specification's as-built tables and the integration notes give the
  figures of run release_1_0.
- Partition timing views carry a 320 ps slew limit on every input pin
  (flow/common/input_slew_limit.py), and the partition's core-side input
  budgets come from the arrivals measured at the top.
- Detailed routing writes a report each iteration and the flow prints the
  three densest 10 um squares of each (route_drc_iterations.txt).
- CI from a clean clone with an empty HOME: 18 passed, 0 failed, 9.8 min
  (commit 5905b8c, beside the route stage of run wings_attempt_5), with
  both outlines' floorplan checks, the band check and the spare-cell
  self-test among them. Later commits change only documents and run
  records.

- Bring-up: the guard at every end of a link session and the retrain after
  16 consecutive CRC errors while down (review rows G1 and G2), laid out,
  signed off and handed off in run guard_build_2; the hand-off constraints
  are plain SDC written from the final database and each loads alone
  (`make handoff`, HANDOFF SDC check).
- `make model` at commit e35d0b3: all eight runs pass within the
  five-minute limit of each run, 6.7 min in all at four threads (the
  longest, link_deep, 2,822,307 states in 92 s), and `make -C model
  counterexamples` finds all eleven. What the runs leave out is listed in
  the protocol models note, with larger runs that were tried beside them.
- Bench tests for the bring-up mends, each seen to fail on the RTL it
  guards against (run bench_signoff_1): the drop guard in `test=skew` with
  a slower far die (fails on the RTL before the guard with the design up
  on a far session that its own TRAIN ended, review row G1), and 15 or 16
  CRC errors after a relock in `test=link_errors` and a far core reset after
  a LOCKED period without its transmit tile word in `test=link_drop`, which
  kill the two mutants of `link_control.sv` that survived run
  guard_build_2 (lines 91 and 134).
- CI from a clean clone with an empty HOME: 19 passed, 0 failed, 11.3 min
  (commit 086959d, on an otherwise idle machine). Later commits change
  only the README.

Open:
- Release 1.1 is not made. It needs one `make signoff` from a clean
  checkout of its commit (about 4 h), `signoff run --release` on both
  levels, `make handoff`, `make model`, and a second build in another
  folder at the same thread count to show that the top's later stages
  repeat.
- The outline of about 5:1 is not met. Release 1.0 is 3.1:1 (cause in
  the specification, Band outline). On the wings outline attempt 5 passed
  global route (runs wings_attempt_1 to wings_attempt_5), but it was
  judged on attempt 4's partition views with the band opened to the north
  edge, and its repair, detailed routing, ECO and sign-off have not run, so
  the band outline stays the default.
- On the wings outline no layout was routed, so the SRAM clock lead on
  routed wires and review row W5 stay open for it.
- The stages count the thread count among their settings, so `make
  handoff` must be given the THREADS of the `make signoff` before it, or
  it rebuilds every stage.
- Release 1.0 itself was synthesized before the fix above, so a rebuild
  of commit 25a618f in another folder gives another netlist (22,620 to
  22,750 partition cells over five builds). From commit ce18375 on, one
  commit gives one synthesized netlist. The partition was built to
  sign-off three times from it (runs idx_port_repeat_1, wings_attempt_3
  and rebuild_band_1, at 8, 12 and 12 threads), with the same sign-off
  figures to the last digit. The top synthesized to one netlist in three
  folders, but its layout was built once on each outline, so the repeat
  of its later stages is not shown.

Known weaknesses, kept as listed:
- The ECO's timing repair times the nets it adds or changes without wire
  (EST-0027), so its own figure is optimistic (by 19.4 ps on the top's first
  round); the second round and its 25 ps aim make up for it rather than
  remove the cause.
- On the top, repair_design at a 20% slew margin in the ECO added 118
  buffers and the detailed placer then crashed (signal 11); the ECO keeps
  the plain limit and swaps slow drivers to SLVT instead (run
  final_gamboge_idx_5).
- At the top, 28 of 30 and 19 of 20 mutants were caught in run bench_signoff_1 (survivors
  `write_crossbar_group.sv` line 34, `rx_deskew.sv` line 101 and
  `rx_check.sv` line 54, below).
- The clock-gate enable and the third replay SRAM's write enable survive as
  mutants at the partition (28 of 30 and 19 of 20 caught in run bench_signoff_1, as
  in release_1_0, whose three survivors are these two and the next): the enable is tied high, and extra writes
  reach only the entry that the next new flit rewrites before any replay
  reads it.
- The retry guard's reset value (`rx_retry.sv` line 125, bit 0 inverted):
  it differs only in the first cycle after a core reset, when no pulse is
  possible in either design (the link is down, and a start needs
  rx_tile_ok high for three cycles, a history that the same reset clears).
- At the top (28 of 30 and 18 of 20 caught in run release_1_0, whose four
  survivors are those below), hand-made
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
| `make test THREADS=N` | the test command that CI runs: lock, design and bench checks of both levels, the spare cell check's self-test, the partition through global placement, `signoff run --early` on both levels, the floorplan checks of the partition and of the top on both outlines, the partition's routing band check, each with its self-test, the hand-off SDC self-test; every tool run takes at most N threads (default 6) and each step prints its time |
| `make check-floorplan-top`, `check-floorplan-top-selftest` | the top's floorplan stage for each outline in build/ci_top on views written from the placed partition (build/ci_views), checked against the specification's band and wings outlines (die, partition and SRAM places, channels, pin places and layer, M6 straps in the channels against the partition's M6 supply pins); `-band` or `-wings` after either target takes one outline; the self-test shows that a turned SRAM, a moved strap and a misplaced column pin (band) or register pin (wings) each fail |
| `make check-handoff-sdc-selftest`, `check-handoff-sdc-top` | the hand-off SDCs as `make handoff` writes and checks them (scripts/handoff_sdc), from the placed partition and from the top's band floorplan on CI's views, without parasitics; the self-test shows that the flow's own constraints copied alone, a renamed port, and a removed or changed input delay, case analysis, SRAM derate, max delay or propagated clock each fail. The top's target (about 7 min at 3 threads) is not part of `make test` |
| `make check-band`, `check-band-selftest` | the partition's band of M6 tracks for the top (flow/idx_port/setup.tcl) on its placed database and CI's views: the M6 blockage over the band and its guard, no signal or clock wiring on M6 there, the abstract open over the band and closed elsewhere, with VDD and VSS M6 pins in the band; the self-test shows that a closed abstract, a removed blockage, an M6 wire and an M6 via in the band each fail |
| `make place-gamboge_idx` | the partition to GDS and its views, then the top through placement |
| `make final-idx_port`, `make final-gamboge_idx` | the partition to GDS; the partition and then the top to GDS (routing, timing ECO, fill) |
| `make ... OUTLINE=wings` | the top on the wings outline, in build/gamboge_idx-wings (the default `OUTLINE=band` builds in build/gamboge_idx-band) |
| `signoff run signoff/idx_port.toml -D dir=FOLDER`, `signoff run signoff/gamboge_idx.toml -D variant=wings -D dir=FOLDER` | each level's sign-off on the build in FOLDER (defaults build/idx_port and build/gamboge_idx-band); the variant picks the top's outline and its bump positions (signoff/outline/) |
| `make -f scripts/checks.mk clock-reports scan-shift xcheck-netlist` | the own checks on the layout netlists and parasitics that signoff writes: flat clocks, hand-off report and flat timing, scan shift, four-state check (TOP_NETLIST, TOP_SPEF_SS, TOP_SPEF_FF and TOP_ODB point them at another build) |
| `make signoff THREADS=N SIGNOFF_CORES=M`, `make handoff THREADS=N` | every level from a clean build (`make clean` first), the partition's sign-off beside the top's build, the top's sign-off, then the own checks side by side with one log each in build/checks (among them the band check on the routed partition and its abstract, `make -f scripts/checks.mk partition-band`) (SIGNOFF_FLAGS=--record writes runs/signoff.csv); the hand-off of both levels in build/handoff (GDS, LEF, SS and FF timing views, netlist, signoff's SS and FF parasitics, and each SDC mode at SS and FF as plain SDC written from the final database) with a MANIFEST of the commands that made each file, which stops if signoff has not written the parasitics or if an SDC, read alone on the delivered netlist, does not time it as the flow's constraints do. Give `make handoff` the THREADS of the build, since the stages count it among their settings |
| `make -f scripts/checks.mk lane-report`, `lane-report-selftest` | receive capture slack and transmit pin skew of every lane at SS and FF, with the rx_clk insertion and skew, from signoff's parasitics into build/lane_report; the self-test shows that a missing SPEF, a lane removed from a table, an unreadable figure and a missing lane each fail |
| `make -f scripts/checks.mk spare-cells`, `spare-cells-selftest` | the spare cells in each level's final DEF (PARTITION_ODB and TOP_ODB name the databases beside them) by type and by quarter of the core; it fails on a level with none or without one of the types. The self-test shows that a DEF without spares, one without XOR2 spares, an unreadable component and a missing DEF each fail |
| `make model` | the Murphi models of the link protocol (outside CI, about 7 minutes at four threads) |
| `make -f scripts/checks.mk xcheck-rtl` | four-state check that no control output is unknown after reset |

The documents are in doc/: the specification (plan.rst), the interface note,
the design review table, the protocol models note and the integration notes.
Run records are in runs/.
