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
set top_band {43.2 75.6}
set top_band_guard 0.128
