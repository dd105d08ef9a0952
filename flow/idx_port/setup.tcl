source flow/common/procs.tcl
source flow/common/load.tcl

# PLACEMENT
set place_density 0.65

# The forwarded clock's gate stays as the RTL wrote it.
set tx_clock_cells {u_tx_clock_*}
set asynchronous_block_pins {}
