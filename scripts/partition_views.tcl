source flow/$::env(LEVEL)/setup.tcl
set views $::env(VIEWS_DIR)

read_db $::env(ODB)
set ::timing_views 1
read_sdc $::env(SDC_FUNC)
source flow/common/settings.tcl

# As in the abstract stage, the forwarded clock leaves the constraints.
foreach clock [get_clocks -quiet tx_clk*] {
  unset_output_delay -clock $clock [get_ports tx_data*]
  delete_generated_clock $clock
}
estimate_parasitics -placement

# VIEWS
# The pins are placed with the floorplan, so the LEF is final. The timing
# views carry placement estimates and ideal clocks, and are good for the
# top's floorplan only, which does not time.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
if {[info exists top_band]} {
  open_top_band $views/$design.lef $top_band_layer {*}$top_band
}
foreach corner $corners {
  write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}
