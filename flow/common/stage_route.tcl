source flow/$::env(LEVEL)/setup.tcl
source flow/common/clock_procs.tcl

# DATABASE AND CONSTRAINTS
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/common/settings.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

# The transmit lanes were matched to tx_clk at each corner with the tree.
# With both corners loaded OpenSTA times tx_clk with the other corner's
# latency, so repair leaves these paths alone.
set_false_path -to [get_ports -quiet tx_data*]

# GLOBAL ROUTE
# Signals from M2 up, M1 only for pin access. At the top the partitions'
# abstracts block M1 to M6, so only M7 crosses them.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {[file exists flow/$::env(LEVEL)/route.tcl]} {
  source flow/$::env(LEVEL)/route.tcl
}
if {[info exists route_layer_adjustments]} {
  foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
} else {
  set_global_routing_layer_adjustment M2-$top_layer 0.25
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
set stage global_route
source flow/common/reports.tcl

# REPAIR AFTER GLOBAL ROUTE
# Setup and hold are repaired in incremental global routes of their own,
# without gate cloning: a gate cloned by the setup repair left the
# incremental route with an edge usage below zero, which stopped the stage
# with GRT-0228 at the next update (run clean_build_2,
# and again with the hold repair taken out of that session).
proc repair_after_global_route {round} {
  global out repair_design_args
  global_route -start_incremental
  if {$round == 0} {
    repair_design {*}$repair_design_args
  }
  repair_timing -setup -repair_tns 100 -skip_gate_cloning
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair${round}_setup.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair${round}_hold.rpt
  estimate_parasitics -global_routing
}

# A level may ask for further rounds. Hold repair leaves setup alone, but the
# incremental global route after it moves wires: at the top a setup miss of
# -90.8 ps came back after a round that had ended at +0.02 ps (run
# route_gamboge_idx_trial_2).
if {![info exists route_repair_rounds]} {
  set route_repair_rounds 1
}
for {set round 0} {$round < $route_repair_rounds} {incr round} {
  repair_after_global_route $round
}
set stage repair
source flow/common/reports.tcl
source flow/common/clock_reports.tcl

write_db $out/global_route.odb

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so this only confirms that.
check_antennas

# DETAILED ROUTE
# A report of every iteration, so that the place of slow-clearing
# violations is kept.
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 1 -verbose 1
write_db $out/route.odb
