source flow/$::env(LEVEL)/setup.tcl
source flow/common/clock_procs.tcl

# DATABASE AND CONSTRAINTS
read_db $out/place.odb
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_messages [utl::teeStringEnd]
source flow/common/settings.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# SCAN CHAINS AND CLOCK TREES
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's mean of all layers.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
source flow/$level/cts.tcl
write_db $out/cts_tree.odb

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean clock arrival. scan_en is left free,
# so that the shift paths between neighbouring flops get hold repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_touch [get_nets -quiet $clock_dont_touch]

# The transmit lanes were matched to tx_clk at each corner with the tree.
# With both corners loaded OpenSTA times tx_clk with the other corner's
# latency, so repair leaves these paths alone.
set_false_path -to [get_ports -quiet tx_data*]
estimate_parasitics -placement

# TIMING REPAIR
repair_design {*}$repair_design_args
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
global_connect
estimate_parasitics -placement
set stage cts
source flow/common/reports.tcl
source flow/common/clock_reports.tcl
write_db $out/cts.odb
