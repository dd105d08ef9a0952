source flow/common/procs.tcl
source flow/common/load.tcl

# PLACEMENT
set place_density 0.60
set tx_clock_cells {}

# The partitions' reset pins go to their own reset synchronizers, which the
# partition's run times; its views carry no arc for them.
set asynchronous_block_pins {u_port*/core_rst_n u_port*/rx_rst_n}

# REPAIR AFTER GLOBAL ROUTE
# One round. A second round stopped with GRT-0229 (an edge usage of 65535
# against 3400, in the hold repair's incremental routing; run
# final_gamboge_idx_2), and the ECO stage repairs setup and hold on the
# extracted routing anyway.
set route_repair_rounds 1
