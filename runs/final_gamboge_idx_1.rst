First routed gamboge_idx
========================

The top was built from synthesis to GDS with ``make final-gamboge_idx``
(8 threads, flow of commit 9d982c5 up to routing and of commit 5dc0b29 for
the ECO stage), on the partition of run final_idx_port_3, and judged by
``signoff run signoff/gamboge_idx.toml -j 6``. Checks whose configuration
was mended afterwards were run again on the same layout with ``--only`` and
an out folder of their own; those are marked. Times in ps at SS unless
stated. Excerpts are in final_gamboge_idx_1/.

Flow
----

- Clock stage: trunk of 4 delay buffers, partition core_clk pins at 276.1
  ps; column flops at 439 to 451 ps (means) against 446; 1,739 hold
  buffers. The SRAM clock buffers, measured and moved in three passes,
  ended at 393 to 516 ps against 396.
- Global route: 0 overflow after 12 extra iterations (3 min 27 s); two
  rounds of repair left setup -47.2 ps (from u_slot_control.desc_g into
  u_port3/rx_desc_g), hold +10.0 ps.
- Detailed route: 19 iterations to 0 violations, 79 minutes, 450,311 vias.
- ECO stage on extracted parasitics: before, setup -35.5 ps, hold -18.4 ps
  and 257 slew or capacitance misses over all corners; repair resized 16
  cells and added 16 slew buffers and 15 hold buffers, 122 nets routed
  again (0 violations); after, setup +0.2 ps, hold +4.9 ps, 29 misses.
- 30,836 cells at the top after routing (flow's count), 51% of the core.
- core_clk at the top's flops after extraction: 429.5 to 510.4 ps at SS
  (skew 80.9), 270.9 to 332.3 ps at FF.

Sign-off
--------

22 checks pass, among them bench (20 items), coverage, mutants, gatesim,
rtl, equiv, structure, placement, grid, routing, lvs, macros, clocks,
constrained, exceptions, sdc, corners, parasitics and goals (tile interval
128, turnaround 15). The rest:

- crossings (mended): the partitions' core_rst_n pins and the three
  position bits that the index law ties low were not listed. Listed, it
  passes (10 of 10 items, ``--only crossings``).
- power and ir (mended): the configuration gave the partitions' 64x64 SRAMs
  a macro power at the top, where they are no macros; without it power
  passes (8 of 8 items). IR then read VSS 8.55% and VDD 4.72% against 2.5%,
  worst at input buffers on the north edge (y = 145 um), because the bump
  points had been written for the die before the corridor was widened and
  the top VSS row was missing. Written again by scripts/bump_sources.tcl
  from this layout, ``--only ir`` reads VSS 3.54% and VDD 4.72%, still
  worst at north-edge input buffers (y = 145 um), about 10 um above the
  highest VSS feed point and 31 um above the highest VDD one.
- slack: func setup passes (+0.2 ps), func hold passes. Output setup fails
  on all 640 tx_data outputs (-715 ps at SS), because the partition's view
  gave tx_clk edge arcs and the top's forwarded clock then had no latency
  through the partition. With views that carry tx_clk as a combinational
  arc (commit 3deebab), ``--only slack`` on the same layout passes output
  setup (+18.7 ps) and output hold (+20.1 ps); setup +0.23 ps, hold +7.3
  ps at FF. Still open: shift-mode hold on every rx_data input (-67.8 ps at
  SS, -53.0 at FF), because the top's shift SDC references rx_data to the
  partition's rx_clk pin while the capture flops sit about 135 ps inside.
- electrical: 29 pins over the slew limit at SS, worst 3.29 ns on test_mode,
  which was under case analysis and so never buffered across the die; the
  flow now buffers and repairs it (commit 50ba331). The others are on nets
  that the ECO round did not reach.
- drc: 146 markers of M4.W.3 (width an even multiple of the minimum) at y =
  17.38 um, x = 146.1 to 147.4 um, inside u_port0 at about (78.8, 13.06)
  of the partition. The shapes are the M4 landings (0.216 x 0.096 um) of
  the via4 arrays that join the replay SRAM grid's M5 straps to the second
  SRAM's bottom VSS rail, read from the partition's GDS; 0.096 um is four
  times M4's 0.024 um minimum width. The partition's own drc runs sampled
  windows that hold none of these vias, and other SRAM rails were not in the
  top's sample either. The fix is not yet made.
- levels: the partition run under build/signoff judged run 4's GDS, not run
  3's that this top merges.
- record: no row for the top in runs/signoff.csv yet.

Flat clocks (own script, scripts/clocks)
----------------------------------------

core_clk at SS from the flat netlists and the flow's parasitics: partition
flops 398.2 to 444.6 ps (skew 39.9 in each copy), top flops 429.5 to 510.4;
112.2 ps across the hierarchy against 100, insertion 510.4 against 600. The
late top flops are all in column 1, on leaves of the tree whose root net
also drives three SRAM clock buffers. The flow now gives the SRAMs taps of
their own (commit 50ba331). rx_clk from the top pins to the capture flops:
at most 138.3 ps at SS, 4.8 ps across a port, at most 2.0 ps in a lane.

Other own checks
----------------

The clock reports (make -f scripts/checks.mk clock-reports, on the flow's
final netlists and parasitics) are in final_gamboge_idx_1/clock_reports.txt.
Its flat timing reports ran before the partition's exceptions were added;
the one func SS run with them is at the end of that file. Cells: 131,903
in all with taps, SLVT 0.2%; top 51.0% and partition 59.0% of their cores.

- Scan shift (scripts/scan_shift, Verilator on both final netlists): every
  one of the 10 chains of the top, 22,082 flops, shifts with the expected
  inversions; 38 flops with an asynchronous reset are left out (reset
  synchronizers). The partition alone: 2 chains, 4,517 flops.
- Four-state check (scripts/xcheck, Icarus with the kit's cell models):
  sp_in_ready, sp_out_valid, csr_ack and tx_clk0..3 are known in all 777
  core cycles after reset; data buses carry unknown samples, as expected
  before traffic.
- Hand-off report from the flat netlists: every lane passes at SS and FF.
  At SS each lane has about 238 ps of receive setup slack and 181 ps of
  hold slack, and the transmit lanes arrive 15 to 4 ps ahead of their
  forwarded clock at the pins (window +/-80 ps). A first run without the
  clock gate's tied enable taken as unknown read every lane 520 to 620 ps
  off its clock, which the script now avoids.
- Flat timing (func, SS) fails: hold -172.1 ps on 404 endpoints and setup
  -135.8 ps on 163. The ten worst paths listed are all holds from the
  partitions' Gray pointers into their synchronizers; the failing setup
  paths are not listed in the report. The flat run read only the top's
  SDC, which lacks the partition's own crossing exceptions, so such paths
  were timed as if synchronous. With those exceptions applied to every
  copy (scripts/clocks/partition_exceptions.tcl, one run of the func SS
  report), hold is -1.3 ps on 2 endpoints and setup stays at -135.8 ps on
  163, the worst from u_register_file.replay_timeout into u_port3's retry
  timer and replay pointer. The top's flops there clock 40 to 90 ps after
  the partitions' flops, while the partition's port budget assumes the two
  equal, so this follows the flat skew above. The flat run
  needs the partition's exceptions before its figures mean anything.

