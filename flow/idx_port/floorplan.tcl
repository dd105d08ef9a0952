# SIZE
# The core holds the synthesized cells and the SRAMs at the starting
# utilization over the PHY edge's width; its height follows.
set margin 1.08
set row_height 0.27
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set width $::env(DIE_WIDTH)
set core_width [expr {$width - 2 * $margin}]
set rows [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set height [expr {$core_height + 2 * $margin}]

set record [open $out/floorplan_size.txt w]
puts $record [format "synthesized cells %.1f um2, SRAMs %.1f um2" $cell_area $macro_area]
puts $record [format "core %.2f um wide at %.0f%% gives %d rows, %.2f um" $core_width $::env(CORE_UTILIZATION) $rows $core_height]
puts $record [format "die %.2f x %.2f um" $width $height]
close $record

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
