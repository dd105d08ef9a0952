# PORT BUFFERS
# Each PHY port buffer stands in the strip between its pin and the partition
# pin above it, dealt over three rows. The forwarded clocks' buffers stand
# there too, so that clock and lanes see the same wire.
set buffers {}
dict for {port x} $phy_pins {
  if {[string match ?x_data* $port] || [string match tx_clk* $port]} {
    lappend buffers [port_cell $port BUF*] $x
  }
}
puts "placed [place_over_pins $buffers 0 3] port buffers under the partitions"

# BLOCKAGES UNDER AND BETWEEN THE PARTITIONS
# Placed freely, 1,309 cells (stage B flops among them) went into the strip
# under the partitions and 2,661 into the channels between them, pulled
# between the wings' lower banks and the middle, and their nets crossed the
# partitions, where only M7 is open: global routing overflowed by 66,059
# there and in the corridor (first wings trial). The strip keeps its port
# buffers behind a soft blockage, and the channels take no cells.
set scale [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]
set row_y0 [[[$block findInst u_port0] getBBox] yMin]
set row_y1 [[[$block findInst u_port0] getBBox] yMax]
set strip_blockage [odb::dbBlockage_create $block [[[$block findInst u_port0] getBBox] xMin] $core_y0 \
  [[[$block findInst u_port3] getBBox] xMax] $row_y0]
$strip_blockage setSoft
for {set p 0} {$p < 3} {incr p} {
  odb::dbBlockage_create $block [[[$block findInst u_port$p] getBBox] xMax] $core_y0 \
    [[[$block findInst u_port[expr {$p + 1}]] getBBox] xMin] $row_y1
}

# SLOT CONTROL AND DESCRIPTOR QUEUE
# Both answer the tile pulses of all four partitions within the cycle, so
# they stand in the band's middle. Placed freely they went west toward the
# register file, 250 to 300 um from u_port3, and its tile pulses into the
# queue missed setup by 217 ps after repair at global route (run
# route_gamboge_idx_trial_5). The box holds their 270 um2 of named cells at
# about half density, above the core_clk trunk's row in the corridor. A box
# over the whole middle of the band failed legalization (DPL-0036), since
# the detailed placer keeps other cells out of a region.
set middle_width [expr {30.0 * [$block getDbUnitsPerMicron]}]
set middle_height [expr {16.0 * [$block getDbUnitsPerMicron]}]
set middle_x0 [expr {round(([[$block getDieArea] xMax] - $middle_width) / 2)}]
set middle_y0 [expr {[[[$block findInst u_port0] getBBox] yMax] + round(3.5 * [$block getDbUnitsPerMicron])}]
set region [odb::dbRegion_create $block middle_control]
odb::dbBox_create $region $middle_x0 $middle_y0 [expr {round($middle_x0 + $middle_width)}] \
  [expr {round($middle_y0 + $middle_height)}]
set group [odb::dbGroup_create $region middle_control]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(slot_control|descriptor_queue)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "middle control: %d cells in x %.1f to %.1f um, y from %.1f um" $members \
  [microns $middle_x0] [microns [expr {$middle_x0 + $middle_width}]] [microns $middle_y0]]
