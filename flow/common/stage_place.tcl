source flow/$::env(LEVEL)/setup.tcl

# DATABASE AND CONSTRAINTS
read_db $out/floorplan.odb
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_messages [utl::teeStringEnd]
source flow/common/settings.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Before the tree every clock is ideal, so a forwarded clock stands at the
# launch edge itself and its transmit window says nothing. Placement leaves
# the transmit lanes to the tree stage, where both sides are propagated.
set_false_path -to [get_ports -quiet tx_data*]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
source flow/common/spare_cells.tcl

# REPAIR
# test_mode is left free for repair, as scan_en is from the clock stage on:
# under case analysis its net was left unbuffered across the top, 3.3 ns of
# slew at SS (run final_gamboge_idx_1).
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design {*}$repair_design_args
repair_timing -setup -repair_tns 100

# LEGALIZATION
# The flops set over their pins were fixed for global placement only.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
set stage place
source flow/common/reports.tcl
write_db $out/place.odb
source flow/common/checks.tcl
