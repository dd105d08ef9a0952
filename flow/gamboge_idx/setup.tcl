source flow/common/procs.tcl
source flow/common/load.tcl

# PLACEMENT
set place_density 0.60
set tx_clock_cells {}

# The partitions' reset pins go to their own reset synchronizers, which the
# partition's run times; its views carry no arc for them.
set asynchronous_block_pins {u_port*/core_rst_n u_port*/rx_rst_n}
