# OUTLINE
# The outline is the partition's contract with the top, so it is fixed. It
# was derived once from the synthesized cells and SRAMs at the starting
# utilization (specification, Outline), and synthesis must still fit it at
# about that utilization.
set margin 1.08
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# UTILIZATION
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
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set record [open $out/floorplan_size.txt w]
puts $record [format "die %.2f x %.2f um, core %.1f um2" $width $height $core_area]
puts $record [format "synthesized cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" $cell_area $macro_area $utilization]
close $record

if {abs($utilization - $::env(CORE_UTILIZATION)) > $::env(UTILIZATION_TOLERANCE)} {
  error [format "synthesis fills %.1f%% of the fixed core, outside %s +/- %s%%" \
    $utilization $::env(CORE_UTILIZATION) $::env(UTILIZATION_TOLERANCE)]
}
