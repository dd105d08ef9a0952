# OUTLINE
# From the south edge up: the strip of port buffers, the partitions, the
# corridor for the horizontal buses and the SRAMs at the north of the band.
# The corridor carries about 830 east-west nets past the column 1 and 2
# SRAMs, where only M6 runs east-west over the macros. With 1,340 nets
# (the raw 64-bit reads) 12.42 um left global routing with 54,000 overflows
# and 27 um cleared it. At 18 um global routing had no overflow, but the
# corridor's M2, M4 and M6 were about 80% full and detailed routing still
# held 12,502 violations after three passes, most of them there
# (route_gamboge_idx_trial_7). The 22.32 um corridor is what the die-area
# goal of 60,000 um2 leaves, and the outline is fixed at what it gave.
set margin 1.08
set strip 4.32
set corridor 22.32
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set partition_height [microns [[[ord::get_db] findMaster idx_port] getHeight]]
set sram_height [microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
set stack [expr {$strip + $partition_height + $corridor + $sram_height + $margin}]
if {$stack > $height + 0.01} {
  error [format "strip, partition (%.2f um), corridor and SRAMs need %.2f um of the %.2f um outline" \
    $partition_height $stack $height]
}

set record [open $out/floorplan_size.txt w]
puts $record [format "strip %.2f, partition %.2f, corridor %.2f, SRAM %.2f um" $strip $partition_height $corridor $sram_height]
puts $record [format "die %.2f x %.2f um, aspect %.1f" $width $height [expr {$width / $height}]]
close $record

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
