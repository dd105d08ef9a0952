# OUTLINE
# From the south edge up: the strip of port buffers, the partitions and the
# corridor, with the reorder SRAMs in a wing at each end of the row. The
# corridor is 29.16 um: at 25.92 um about 1,400 nets crossed its middle
# against about 1,390 horizontal tracks, and global route ended 1,152 over
# (wings attempt 1). The wing channels give up 2 um each to pay for it.
set margin 1.08
set strip 4.32
set corridor 29.16
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set partition_height [microns [[[ord::get_db] findMaster idx_port] getHeight]]
set stack [expr {$strip + $partition_height + $corridor + $margin}]
if {abs($stack - $height) > 0.01} {
  error [format "strip, partition (%.2f um) and corridor need %.2f um against the %.2f um outline" \
    $partition_height $stack $height]
}

set record [open $out/floorplan_size.txt w]
puts $record [format "strip %.2f, partition %.2f, corridor %.2f um" $strip $partition_height $corridor]
puts $record [format "die %.2f x %.2f um, aspect %.2f" $width $height [expr {$width / $height}]]
close $record

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
