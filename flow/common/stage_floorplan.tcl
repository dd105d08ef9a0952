source flow/$::env(LEVEL)/setup.tcl

# NETLIST
read_verilog $out/synth.v
link_design $design
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_messages [utl::teeStringEnd]
source flow/common/settings.tcl

# OUTLINE
source flow/$level/floorplan.tcl

# SYNTHESIS BUFFERS
# The outline is sized from the synthesized area first. ABC's fanout buffers
# then go, and repair rebuilds them with placement in view.
set synthesis_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match BUF* [[$inst getMaster] getName]] && ![string match $tx_clock_cells $name]} {
    lappend synthesis_buffers $name
  }
}
puts "removing [llength $synthesis_buffers] synthesis buffers"
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}

# MACROS AND PINS
source flow/$level/macros.tcl
source flow/$level/pins.tcl

# ROWS AND TAPS
# Rows stop a halo short of each macro, which keeps its pin edge clear. A
# level may also drop row pieces narrower than row_min_width (um).
set row_options {}
if {[info exists row_min_width]} {
  lappend row_options -row_min_width $row_min_width
}
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] {*}$row_options

# PORT BUFFERS AND PLACEMENT GUIDES
# buffer_ports passes over inputs under case analysis, so scan_en and
# test_mode are freed first.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
source flow/$level/placement.tcl

# POWER
source flow/$level/pdn.tcl
if {$tx_clock_cells ne ""} {
  set_dont_touch [get_cells -quiet $tx_clock_cells]
}
repair_tie_fanout -separation 1.0 */$::env(TIEHI_CELL)/H
repair_tie_fanout -separation 1.0 */$::env(TIELO_CELL)/L

write_db $out/floorplan.odb
