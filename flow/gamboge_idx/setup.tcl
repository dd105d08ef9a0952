source flow/common/procs.tcl
source flow/common/load.tcl

# PLACEMENT
set place_density 0.60
set tx_clock_cells {}

# Placement's repair splits a wide net only where its estimate misses the
# slew limit. It left the read rotator's column select with 61 and 74 loads
# behind single buffers, which came out at 333 and 343 ps against the 320 ps
# limit once extracted (run rebuild_band_1). On that layout every net of 9
# to 32 loads stayed under 256 ps extracted (the limit less the slew
# margin), while 17 wider ones went over, so every net is held to 32 loads.
set repair_max_fanout 32

# The partitions' reset pins go to their own reset synchronizers, which the
# partition's run times; its views carry no arc for them.
set asynchronous_block_pins {u_port*/core_rst_n u_port*/rx_rst_n}

# REPAIR AFTER GLOBAL ROUTE
# Two rounds. On the netlist of run clean_build_2 the
# first round ended at -20.0 ps after the hold repair's routing and the
# second at +8.0 ps, hold +10.1 ps. A second round had stopped before with
# GRT-0229 (an edge usage of 65535 against 3400, run final_gamboge_idx_2),
# the same fault as GRT-0228 from gate cloning, which the rounds now leave
# out.
set route_repair_rounds 2

# SPARE CELLS
# Groups for metal-only ECOs, placed after global placement by
# flow/common/spare_cells.tcl. Rows within 5 um of the partitions' north
# edge get none, since the core_clk trunk, the partition pins' buffers and
# the east-west buses cross the corridor there.
set spare_groups 45
set spare_mix {NAND2x1 NOR2x1 INVx1 BUFx2 AOI21x1 OAI21x1 AO22x1 XOR2x1 DFFHQNx1}
set spare_clock core_clk
set spare_clearance {2.0 1.08} ;# um from each partition and SRAM, x and y
set spare_reserved_rows 3 ;# port buffers under the partitions
set spare_north_clearance {idx_port 5.0}
