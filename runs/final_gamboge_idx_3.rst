Third routed gamboge_idx: point-to-point trunk arms
===================================================

The top was taken again from its placement (run final_gamboge_idx_2) through
the clock stage, routing and the ECO with ``make -f flow/common/stages.mk
LEVEL=gamboge_idx THREADS=8``, on the partition of run final_idx_port_5. Two
changes went in. The core_clk trunk now runs point to point (commit 89495b2),
and the ECO recipe routes again after DRT-1231 (commits 3210ea9 and dfd6765).
Synthesis, floorplan and placement were not rerun, since their inputs did not
change. Times are in ps at SS unless stated.

Trunk
-----

In run final_gamboge_idx_2 each side of the trunk was one net from a branch
buffer to six loads across 126 um. The router's tree to the far end of the
west net was slow (110.6 ps of wire at FF against 39.6 on the east net), which
made partition u_port1 and column 1 late by about 70 ps. Every trunk net is
now driven from one end and has its loads together at the other end. The
centre buffer drives an arm driver for each side, which feeds a repeater half
way and then the branch buffer. Beside the branch buffer, an arm driver for
each partition feeds the buffer to the partition's core_clk pin and the
column tap. The SRAM taps hang on the branch net, one buffer and one arm ahead
of the column taps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - clock stage, partition pins (mean)
     - 279.4, 3 delay buffers
     - 286.3, 2 delay buffers
   * - clock stage, top flops
     - 411.1 to 447.7
     - 406.8 to 443.7
   * - clock stage, SRAM clock pins
     - 404.9 to 426.6, about 12 ahead
     - 366.8 to 413.6, columns 1 and 2 about 50 ahead, 0 and 3 about 30
   * - after repair on global-route estimates, top flops at SS
     - 393.7 to 496.2, skew 102.5
     - 404.3 to 448.4, skew 44.1
   * - the same at FF
     - 250.8 to 340.7, skew 89.9
     - 250.4 to 285.7, skew 35.3
   * - hold repair after global route
     - 141 endpoints, 200 buffers
     - 83 endpoints, 5 buffers

The clock-stage figures are on placement estimates.

The shift-mode hold session gave the same result as before (-67.8 to +20.1
ps, 4,803 buffers).

Routing
-------

- Global route: no overflow. After the repair round, setup -84.9 ps
  (sp_out_ready into u_drain_control.read_half[0]) and hold +8.6 ps on
  global-route estimates. Hold repair needed 5 buffers, against 200 in run 2.
- Detailed route: 0 violations after 30 iterations, 618,298 um of wire and
  510,707 vias. It took about three hours, against 110 minutes in run 2.
  From iteration 13 onward it worked mostly on one thread, on a cluster of
  34 violations that fell to 2 by iteration 21 and cleared at 30. Where the
  cluster lay was not recorded, since the router writes its report only at
  the end.
- Extracted routing, before the ECO: setup -77.4 ps, hold +3.4 ps at FF, 304
  slew or capacitance misses (run 2: -75.8, -56.7 and 403).

Clock arrivals on the extracted routing, per column (means, ps):

.. list-table::
   :header-rows: 1

   * - column
     - flops, SS
     - SRAM clock pins, SS
     - flops, FF
     - SRAM clock pins, FF
   * - 0
     - 425.0
     - 360.4
     - 265.8
     - 240.3
   * - 1
     - 433.6
     - 357.1
     - 274.3
     - 237.3
   * - 2
     - 417.8
     - 354.0
     - 262.7
     - 234.2
   * - 3
     - 417.2
     - 359.6
     - 260.4
     - 240.5

The top's flops now lie within 399.5 to 449.7 ps at SS in all four columns.
The SRAM clock pins come 58 to 77 ps ahead at SS and 20 to 37 ps at FF,
where the plan asks for about 50. The extra lead at SS is what the SRAM
inputs lose in setup.

Timing ECO
----------

The stage found 49 slew nets (20 buffers, 15 cells resized), 89 setup
endpoints (86 cells resized, 81 of them to a faster threshold voltage) and
3 hold endpoints (3 buffers), and routed 62 nets again. The first attempt's
router stopped with DRT-1231 on u_slot_control.slot_q[11]/SE, a scan flop
that the ECO had not touched, as in run 2 on another flop. The recipe put
the pin on the reroute list, and the second attempt, from the first one's
globally routed database with the wires of that pin's net (net10667)
destroyed, went through: 2,999 violations after the first pass, 0 after
the seventh, in 40 minutes.

.. list-table::
   :header-rows: 1

   * - extracted, in the stage
     - before
     - after
   * - setup WNS, SS
     - -77.4
     - -59.3
   * - hold WNS, FF
     - +3.4
     - +5.2
   * - slew or capacitance misses (pins, both corners)
     - 304
     - 197

Repair could not close setup on the paths from the scratchpad input
sp_out_ready (input delay 400 ps after the flops' mean clock arrival) to
the drain control's read_half flops and the read enables of the sixteen
reorder SRAMs. The signal is decoded and then broadcast across the whole
560 um of the die, and the SRAMs' early clocks take another 58 to 77 ps
from the SRAM endpoints. Resizing is all that repair found to do there.

Sign-off
--------

``signoff run signoff/gamboge_idx.toml -j 10`` on the final layout (verdict
and items in final_gamboge_idx_3/signoff.txt): 27 checks pass, among them
drc, lvs, clocks, ir, routing, crossings, equiv, gatesim, mutants, levels
and goals. Three fail:

- slack: setup -57.7 ps in func at SS, from sp_out_ready to
  u_reorder_buffer.u_bank11.u_bank/ren_in, 69 of 11,790 endpoints, -764 ps
  in all. Hold passes in both modes at every corner (worst +5.2 ps), and
  shift setup passes.
- electrical: 142 pins over the 320 ps slew limit at SS, 145 at TT and 188
  at FF, in both modes (worst _32151_/B1, 462 ps at SS and 512 ps at FF).
- record: the top has no row in runs/signoff.csv. This run was not
  recorded, since it does not pass.

The drc check passes on the whole top. The four rule classes that the last
top run's windows held (M4.S.2, GCUT.AUX.1, M4.W.5, M2.A.1) were traced on
that run's GDS. The same deck expressions over the flat GDS found none of
them. GCUT.AUX.1, M4.W.5 and M2.A.1 appear only within 0.15 um of a sampled
window's border, where the window keeps a shape and drops its neighbours
just outside. M4.S.2 lies between the pin stubs and supply rails of the
reorder SRAM's abstract, which stands in for its empty layout. Neither
kind counts in the check.

Other figures: IR 2.02% (VDD) and 2.15% (VSS) against 2.5%, power 279.5
mW, 36,382 placed cells, 51.4% utilization, 618,050 um of wire.

The failing rows are now in signoff/pending with these figures. They were
added after this run, so its verdict line reads FAIL, not OPEN.

Own checks
----------

``make -f scripts/checks.mk clock-reports scan-shift xcheck-netlist`` on
the sign-off's netlist and parasitics of this layout, with the partition's
of run final_idx_port_5 (excerpt in final_gamboge_idx_3/clock_reports.txt):

- core_clk: PASS at SS and FF. At SS the partitions' flops lie at 407.3 to
  455.7 (u_port0), 420.3 to 468.7 (u_port1), 403.2 to 451.6 (u_port2) and
  396.0 to 444.4 ps (u_port3), 48.4 ps within each, and the top's at 399.8
  to 450.4 ps. Across the hierarchy the skew is 72.7 ps at SS and 50.7 ps
  at FF against 100, and the insertion 468.7 ps against 600 (run 2: 138.2
  and 114.3 ps, 524.3 ps).
- rx_clk: PASS at SS, at most 138.3 ps from the top pin, 1.8 ps in a lane,
  4.5 ps across a port.
- Hand-off report: PASS at SS. Receive setup slack per lane 22.7 to 38.2
  ps and hold 322.2 to 347.7 ps; the transmit lanes leave 2.6 to 20.6 ps
  ahead of their forwarded clock.
- Hand-off report: PASS at FF as well.
- Flat timing with the partitions' crossing exceptions, func mode at SS:
  FAIL, setup -94.8 ps on 272 endpoints, -8,296 ps in all, hold +8.4 ps.
  The worst paths run from u_register_file.replay_timeout into u_port3's
  retry timer and replay pointer, and from u_slot_control.desc_q into
  u_port3's index unit (run 2 showed the same pair, behind its skew). The
  top's sign-off reads the partition through its timing views and does not
  see them. Shift mode at SS: PASS (hold +39.7 ps).
- Flat timing at FF: PASS in both modes (func setup +36.3 ps, hold +5.2
  ps).
- Cells: PASS, SLVT 0.3% of the 137,094 placed cells of all five levels
  (top 182 of 36,382, each partition 46 of 25,178).
- Scan shift: PASS. The partition's two chains (2,323 core_clk and 2,194
  rx_clk flops) and the top's ten chains (22,082 of the 22,120 flops of the
  flat netlist, 38 left out for an asynchronous reset) shift their pattern
  through unchanged (``make -f scripts/checks.mk scan-shift`` on copies of
  the two layout netlists, 27 minutes with the four-state run).
- Four-state run on the layout netlists: PASS. sp_in_ready, sp_out_valid,
  csr_ack and tx_clk0..3 are known in all 777 core cycles after reset;
  unknown samples stay on data buses only (tx_data0..3, sp_out_data,
  csr_rdata).

Cells by class
--------------

The 36,382 cells placed at the top, taps aside, against 23,523 from
synthesis, counted by instance name on the final database (own query)::

  synthesized             22,626   (synthesis buffers removed at the floorplan)
  hold buffers             7,895
  placement repair         2,702   (place*)
  port buffers             2,419   (input*, output*)
  clock tree                 526   (clkbuf*, clkload*, core_clk_*)
  other repair               197   (wire*, rebuffer*, load_slew*)
  tie cells                   17
  taps                    10,085   (not in the 36,382)

Walking each hold buffer back to the port or cell that drives its chain:
4,440 stand on the chains from the 640 rx_data pins (about seven a pin,
before and after the port buffer), added by the shift-mode hold repair,
which took the shift inputs at 0 against the capture clock; 1,588 on the
sp_in_data inputs and 51 on the register-port inputs, whose minimum input
delay is 0 against the mean register clock; and the rest behind top flops
(read rotator 85, slot control 55, crossbar stage 1 20, and others) and
ahead of SRAM inputs. The rx_data chains go with the shift-mode exception
on rx_data (commit 6c90438), which leaves those pins out of shift timing.
