Integration notes
=================

Gamboge-IDX is delivered as one hard block, ``gamboge_idx``. It contains four
placed copies of the hardened port partition ``idx_port`` (``u_port0`` to
``u_port3``) along its south edge, and above them the top's own logic and its
sixteen reorder SRAMs. This note gives what the chip integrator needs to place
and connect the block. Ports and registers are defined in the interface note.

The figures below are those of run release_1_0, the release 1.0 layout of
both levels from one ``make signoff`` on a clean checkout, unless another
run is named. The current hand-off comes from run guard_build_2, whose
layout keeps the same outline, pins and floorplan. Its timing, clock, IR and
power figures are in the README's targets table and in the run's record.

Outline
-------

The die is 432 x 138.24 um (59,720 um2) with a core margin of 1.08 um on every
side. The partitions stand unrotated at x = 3.888 + 108p um and y = 4.32 um,
8 um apart, each 100 x 76.68 um. The height is the
strip of port buffers under the partitions (3.24 um), the partition, a
22.32 um corridor and the reorder SRAMs (33.6 um), rounded up to 504 rows of
0.27 um,
plus both margins. The width is the partition row of 424 um and about 4 um at
each end.

The top routes on M1 to M7, and over the partitions on M7 only. M8 and M9
carry nothing but the supply straps. Each partition routes on M1 to M6.

Pins
----

Every signal pin is a 0.024 x 0.288 um shape on M5 at the die edge, on an M5
track (0.048 um pitch). The positions below were read from the final DEF
of run release_1_0, every south-edge pin and the extent of each north-edge
group, and match. Each PHY
pin stands directly under the partition pin that it feeds, with its port
buffer in the strip between them. For port p add 108p um to every x below.
Lane l is bits [16l+15:16l], and lanes 0 to 4 lie west of each clock.

.. table:: South edge, port p, pitch 0.288 um

   =================  ============================================
   x (um)             pins, west to east
   =================  ============================================
   5.292 to 28.044    ``rx_data{p}[0]`` to ``rx_data{p}[79]``
   28.620, 28.908     ``rx_rst_n{p}``, ``rx_clk{p}``
   29.484 to 52.236   ``rx_data{p}[80]`` to ``rx_data{p}[159]``
   55.548 to 78.300   ``tx_data{p}[0]`` to ``tx_data{p}[79]``
   78.876             ``tx_clk{p}``
   79.452 to 102.204  ``tx_data{p}[80]`` to ``tx_data{p}[159]``
   =================  ============================================

On the north edge each column's scratchpad pins stand over the part of the
column that its SRAMs leave free. Column p carries ``sp_in_data`` bits
[128p+127:128p] and then the egress lanes k = p, p+4, p+8 and p+12
(``sp_out_data`` bits [32k+31:32k]), lowest bit first.

.. table:: North edge

   ==================  ==========  ==========================================================
   x (um)              pitch (um)  pins, west to east
   ==================  ==========  ==========================================================
   7.980 to 24.108     0.192       ``reg_clk``, ``reg_rst_n``, ``csr_req``, ``csr_write``,
                                   ``csr_ack``, ``csr_addr``, ``csr_wdata``, ``csr_rdata``
   54.732 to 103.692   0.192       column 0 (256 pins)
   162.732 to 211.692  0.192       column 1
   214.284 to 217.164  0.576       ``sp_in_valid``, ``sp_in_ready``, ``core_rst_n``,
                                   ``core_clk`` (216.012), ``sp_out_valid``, ``sp_out_ready``
   219.900 to 268.860  0.192       column 2
   327.900 to 376.860  0.192       column 3
   425.772 to 429.804  0.192       ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
   ==================  ==========  ==========================================================

.. table:: Partition pins on M5, x from the partition's west edge

   =====  ================  =====  ==============================================================
   edge   x (um)            pitch  pins, west to east
   =====  ================  =====  ==============================================================
   south  1.404 to 48.348   0.288  ``rx_data[79:0]``, ``rx_rst_n``, ``rx_clk`` (25.020), ``rx_data[159:80]``
   south  51.660 to 98.316  0.288  ``tx_data[79:0]``, ``tx_clk`` (74.988), ``tx_data[159:80]``
   north  2.508 to 47.052   0.192  ``rx_desc_*``, ``rx_tile_*``, ``rx_write_*``
   north  48.252 to 52.284  0.576  scan, ``core_rst_n``, ``core_clk`` (49.980), ``test_mode``, ``scan_en``
   north  53.004 to 96.492  0.288  ``status_*``, ``event_*``, ``port_id``, ``cfg_timeout``, ``tx_flit_*``
   =====  ================  =====  ==============================================================

Clocks
------

The figures below are flat, with both netlists and each level's extracted
parasitics (the project's clock reports), except ``reg_clk``, which comes
from the flow's final report on the top's own extraction.

.. table:: Insertion from the pin to the registers, run release_1_0

   ===============  ======  ====================  ================  ================
   pin              period  source                SS (ps)           FF (ps)
   ===============  ======  ====================  ================  ================
   ``core_clk``     1 ns    chip PLL              387.8 to 449.1    235.8 to 291.2
   ``reg_clk``      4 ns    asynchronous          81.7 to 91.1      46.1 to 54.1
   ``rx_clk{p}``    1 ns    far die, any phase    116.6 to 121.6    62.9 to 68.4
   ``tx_clk{p}``    1 ns    ``core_clk``          not recorded      not recorded
   ===============  ======  ====================  ================  ================

The chip's clock tree must take ``core_clk`` as a sink with this insertion,
which the specification holds to 600 ps. Its skew across the hierarchy is
61.3 ps at SS and 55.4 ps at FF, and 21.0 ps (SS) within each partition.
The ``rx_clk{p}`` figures are at the capture flops, at most 2.2 ps apart
within a lane and 5.5 ps across a port. No run records the delay from
``core_clk`` to ``tx_clk{p}`` on its own, which the views carry as a
combinational arc. The transmit skew below is what the PHY sees.

The scratchpad and register ports are timed against the mean arrival of their
clock at the block's own registers. Each delay below is the time that the
chip's side of the path may use. Every input is taken as driven by a
BUFx4_ASAP7_75t_R and every output as loaded with 4 fF, and the views hold
every input pin to 320 ps of slew.

.. table:: Port budgets

   ============================================================  ============  =============
   ports                                                         clock         max, min (ps)
   ============================================================  ============  =============
   ``sp_in_valid``, ``sp_in_data``, ``sp_out_ready`` (in)        ``core_clk``  400, 0
   ``sp_in_ready``, ``sp_out_valid``, ``sp_out_data`` (out)      ``core_clk``  400, 0
   ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata`` (in)  ``reg_clk``   2000, 0
   ``csr_ack``, ``csr_rdata`` (out)                              ``reg_clk``   2000, 0
   ============================================================  ============  =============

Forwarded clocks
~~~~~~~~~~~~~~~~

The PHY must present every lane of ``rx_data{p}`` valid from 260 ps before to
260 ps after each rising edge of ``rx_clk{p}``, at the block's pins, at SS and
FF (the interface note, section PHY lanes). The window is taken at the pins,
so each PHY must abut the block and reach the pins without repeaters. In run
release_1_0 every lane meets it with 221.2 to 224.5 ps of setup slack
and 197.3 to 201.0 ps of hold slack at SS, and 231.0 to 234.6 ps and 211.5 to
215.6 ps at FF (lane report).

``tx_clk{p}`` is ``core_clk`` through a clock gate in the middle of the
partition's launch row, followed by a delay matched to the launch flops'
clock-to-output, and its port buffer stands in the strip beside the lanes'.
The PHY will see every lane of ``tx_data{p}`` change within 80 ps of each
rising edge of ``tx_clk{p}``. In run release_1_0 every bit reaches
its pin 1.0 to 17.3 ps ahead of the clock at SS and 5.0 to 12.7 ps ahead at
FF (lane report). The gate's enable is held high in function, and ``tx_clk{p}`` keeps
running through every reset of the block because the far die needs it.

Resets
------

Every reset is asynchronous and active low. Its clock must run while it is
held, because it is released through a reset synchronizer in its own domain.

=================  ==========================================================
reset              minimum length
=================  ==========================================================
``core_rst_n``     16 ``core_clk`` cycles
``rx_rst_n{p}``    16 ``rx_clk{p}`` cycles, and while ``rx_clk{p}`` is unstable
``reg_rst_n``      4 ``reg_clk`` cycles
=================  ==========================================================

The interface note, section Resets, gives the effect of each reset on its own
and sets no order between them. At power-up our testbench holds all of them
for 24 core cycles, then releases the four receive resets, then ``reg_rst_n``
and last ``core_rst_n``. A core reset restarts the exchange. Software must
reset or drain every die of the exchange before it pushes new descriptors
(the specification, section Tile resume after a link drop).

Scan
----

Every flop except those of the reset synchronizers is a scan flop (SDFHx1,
which has only QN), and each chain stays in one clock domain. In the
functional mode ``scan_en`` and ``test_mode`` must be held low.

.. table:: Chains (run release_1_0, scan-shift run on the layout netlists)

   ======  ===========  ==============  =====  ========================
   chain   level        clock           flops  ``scan_out`` inverted
   ======  ===========  ==============  =====  ========================
   0       top          ``core_clk``    5,475  yes
   1       top          ``reg_clk``     85     yes
   2 + 2p  partition p  ``core_clk``    2,367  yes
   3 + 2p  partition p  ``rx_clk{p}``   1,881  yes
   ======  ===========  ==============  =====  ========================

The 38 flops of the reset synchronizers are on no chain. Every chain shifts
a pattern through unchanged in the scan-shift run, with ``rx_data``
toggling.

For shift, ``scan_en`` and ``test_mode`` are held high, the resets are
released, and every clock runs at 10 ns or slower, ``rx_clk0`` to ``rx_clk3``
included. ``test_mode`` bypasses the reset synchronizers and clock gates take
``scan_en`` on their test enable. The shift constraints give every port a
fifth of the 10 ns period against its own clock. The capture flops of the
receive lanes load their scan input in shift, so ``rx_data`` may toggle and is
not timed. Capture with ``test_mode`` high is not timed either, because only
the func and shift modes are constrained.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are the M9 straps, and
the partition's are its M6 straps, which the top's M7 straps cross. Each pitch
is that of one rail, with the other rail's strap beside it.

======  ====================================  ============================================
layer   top, width at pitch (um)              partition, width at pitch (um)
======  ====================================  ============================================
M1, M2  0.018 rails on the cell rows          the same
M5      0.12 at 2.7                           0.12 at 2.7, and 0.216 at 1.35 over the SRAMs
M6      0.288 at 5.4                          0.288 at 5.4
M7      0.544 at 10.8, over the partitions
M8, M9  2.0 at 5.4
======  ====================================  ============================================

The M5 straps over each SRAM land on its M4 supply rails. Those over the
replay SRAMs (fakeregfile_64x64) land with one row of cuts, because the deck
forbids an M4 shape whose height is an even multiple of the 24 nm minimum.

The IR figures assume each rail's bumps on a 43.2 um grid, VSS offset by half
a pitch in both directions, with the rows centred on the die's height. Each
16 um pad feeds the M9 straps of its rail under it at four points. On this die
that gives 30 VDD bumps (x = 21.6 + 43.2i um, y = 15.12, 58.32 and 101.52 um)
and 27 VSS bumps (x = 43.2j um for j = 1 to 9, y = 36.72, 79.92 and 123.12
um), and sign-off's power configuration lists 358 VDD and 323 VSS source
points under them. The chip's bumps over the block must be at least this
dense.

.. table:: Static IR drop, budget 3% a rail

   ==============================  ============  ============  =====  ===================================
   level                           VDD           VSS           limit  run
   ==============================  ============  ============  =====  ===================================
   ``idx_port``                    0.30%         0.36%         0.5%   release_1_0
   ``gamboge_idx``                 2.01%         2.15%         2.5%   release_1_0
   ==============================  ============  ============  =====  ===================================

Sign-off gives 274.9 mW for the whole block at TT on the workload, each
partition counted at the 32.5 mW of its own sign-off (run release_1_0).

What was estimated
------------------

The SRAM models have a typical timing view only, which every corner reads.
The constraints derate the SRAMs' cell delays to 0.90 early and 1.10 late,
where the other cells take 0.95 and 1.05. Every SS or FF figure on a path
into or out of an SRAM is therefore an estimate.

The SRAM models state no power. Sign-off takes 2 mW for each reorder SRAM and
1 mW for each replay SRAM, and the power and IR figures hold only as far as
those do. The models have no layout either. Each SRAM is an empty cell in
the GDS, and LVS and DRC take it as its LEF pins.

Software sequence
-----------------

1. Release the resets. The links train by themselves, and ``PORT_STATUS{p}``
   bit 0 shows each link up.
2. Set ``TX_GAP`` (0 for a transpose, 16 for a Galois scatter), and
   ``REPLAY_TIMEOUT`` if the default of 256 cycles does not suit the package.
3. For each tile that will arrive, write ``DESC_G``, ``DESC_Q`` and
   ``DESC_TILE`` and then ``DESC_PUSH``. Keep the queue ahead of the traffic
   (``DESC_STATUS`` shows its depth). A tile that finds the queue empty is
   refused and replayed, which costs bandwidth but loses nothing.
4. Stream ingress tiles of 128 beats and drain egress tiles of 128 beats.
   ``TILE_STATUS`` counts drained tiles, and those with lost flits after a
   link drop.

Hand-off views
--------------

``make handoff`` builds the top's final layout and the abstract views of both
levels, then copies one set of files a level into the hand-off folder with a
manifest giving each file's size and the command that made it. It reads the
parasitics that sign-off extracts and stops without them, which means
``make signoff`` must run first. LEVEL below is ``gamboge_idx`` or
``idx_port``.

==================================  ==============================================  ==================================
file                                contents                                        made by
==================================  ==============================================  ==================================
LEVEL.gds                           layout, the top's with the partition's merged   ``make final-LEVEL``
LEVEL.lef                           abstract                                        ``make abstract-LEVEL``
LEVEL_slow.lib, LEVEL_fast.lib      timing model at SS and FF                       ``make abstract-LEVEL``
LEVEL.v                             layout netlist                                  ``make final-LEVEL``
LEVEL.slow.spef, LEVEL.fast.spef    sign-off's extraction at SS and FF              ``signoff run signoff/LEVEL.toml``
LEVEL.MODE.slow.sdc, .fast.sdc      constraints of the func and shift modes         ``make handoff``
==================================  ==============================================  ==================================

The timing models are written from the final database with propagated
clocks, one corner per OpenROAD run. They carry each ``tx_clk`` pin as a
combinational arc from ``core_clk`` and a 320 ps slew limit on every input
pin, and they are written without driving cells, because the tool would add a
clock port's driver to every arc.

Sign-off writes one extraction for both corners, since one set of RC rules
serves SS and FF, so the two SPEF files of a level are the same.

``make -f scripts/checks.mk lane-report`` gives the receive capture slack and
transmit skew of every lane at SS and FF from the same files. Both ran on the
layouts of runs final_gamboge_idx_5 and final_idx_port_6, where every lane
passes at both corners. In run release_1_0 the lane report ran inside
``make signoff`` and passed, and ``make handoff THREADS=12`` then ran end
to end on that build in 3.4 minutes, building only the top's abstract views.

Constraints
~~~~~~~~~~~

The constraints are plain SDC, one file for each mode (``func`` or
``shift``) and corner. ``make handoff`` reads the flow's constraints of a mode
on the level's final database with sign-off's parasitics of the corner, in a
session of its own as sign-off does, and writes them with ``write_sdc``.
Every value and object in them is fixed, and they source no file and call no
procedure of the sign-off tool. Each port budget counts from the register
whose clock arrival is nearest the mean of its clock at that corner
(``-reference_pin``), which can be another register at SS than at FF, so each
corner has its own file.

A file is read alone in an OpenSTA session for its corner, after the kit's
Liberty of that corner (every threshold voltage and the SRAM views), the
level's netlist and its SPEF, and at the top ``idx_port_slow.lib`` or
``idx_port_fast.lib``. For the partition at SS:

.. code-block:: tcl

   read_liberty ...
   read_verilog idx_port.v
   link_design idx_port
   read_spef idx_port.slow.spef
   read_sdc idx_port.func.slow.sdc

The file makes every clock propagated. Sign-off also enables recovery,
removal and clock gating checks (``sta_recovery_removal_checks_enabled``,
``sta_gated_clock_checks_enabled``). OpenSTA passes no rising edge through a
clock gate whose enable is tied high, so in the partition's netlist the
enable of ``u_tx_clock_gate`` must be taken as unknown (``set_logic_dc``)
before the transmit lanes are timed.

The shift mode holds ``scan_en`` and ``test_mode`` high and every clock at
10 ns, gives every port a fifth of that period against its own clock and
leaves ``rx_data`` untimed (section Scan).

``make handoff`` stops unless each file, read alone in this way, times the
delivered netlist as the flow's constraints do: the clocks, the endpoints
that ``check_setup`` finds unconstrained, the arrivals at every input and
cell output and the worst setup and hold slack at every endpoint must agree
within 0.01 ps.
