source flow/common/procs.tcl
source flow/common/load.tcl

# PLACEMENT
set place_density 0.65

# The forwarded clock's gate stays as the RTL wrote it.
set tx_clock_cells {u_tx_clock_*}
set asynchronous_block_pins {}

# TOP ROUTING BAND
# M6 tracks across the partition that are left to the top's east-west nets,
# in partition coordinates (um), with six strap pairs inside them. The
# partition's own M6 wiring stays a guard further out, so that a top wire
# at the band's edge meets no partition wire (specification, M6 track band
# over the partitions).
set top_band_layer M6
set top_band {43.2 76.68}
set top_band_guard 0.128
# The partition stands 4.32 um above the top's die edge, which puts the
# top's M6 tracks at y = 0.048 + 0.064 k um here (fill_top_band).
set top_band_partition_y 4.32

# SPARE CELLS
# Groups for metal-only ECOs, placed after global placement by
# flow/common/spare_cells.tcl. The kit has no 2:1 mux, so AO22x1 with the
# group's inverter on the select stands in for one.
set spare_groups 30
set spare_mix {NAND2x1 NOR2x1 INVx1 BUFx2 AOI21x1 OAI21x1 AO22x1 XOR2x1 DFFHQNx1}
set spare_clock core_clk
set spare_clearance {2.0 1.08} ;# um from each SRAM, x and y
set spare_reserved_rows 8 ;# capture and launch rows
set spare_north_clearance {}
