source flow/$::env(LEVEL)/setup.tcl

read_db $out/final.odb
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/common/settings.tcl
set_propagated_clock [all_clocks]

# The forwarded clock's pin becomes a clock output of core_clk, so that the
# top can generate its own forwarded clock through it.
foreach clock [get_clocks -quiet tx_clk*] {
  unset_output_delay -clock $clock [get_ports tx_data*]
  delete_generated_clock $clock
}
read_spef $out/final.spef

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  if {[info exists top_band]} {
    open_top_band $out/$design.lef $top_band_layer {*}$top_band
  }
} else {
  set corner $::env(CORNERS)
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
}
