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

# SLOT CONTROL AND DESCRIPTOR QUEUE
# Both answer the tile pulses of all four partitions within the cycle, so
# they stand in the band's middle, between the column 1 and 2 SRAMs. Placed
# freely they went west toward the register file, 250 to 300 um from
# u_port3, and its tile pulses into the queue missed setup by 217 ps after
# repair at global route (run route_gamboge_idx_trial_5).
set sram_x {}
foreach bank {1 5 9 13 2 6 10 14} {
  set box [[$block findInst u_reorder_buffer.u_bank$bank.u_bank] getBBox]
  lappend sram_x [$box xMin] [$box xMax]
}
set middle_x0 [tcl::mathfunc::max {*}[lrange $sram_x 0 7]]
set middle_x1 [tcl::mathfunc::min {*}[lrange $sram_x 8 end]]
set middle_y0 [[[$block findInst u_port0] getBBox] yMax]
set middle_y1 [[$block getCoreArea] yMax]
set region [odb::dbRegion_create $block middle_control]
odb::dbBox_create $region $middle_x0 $middle_y0 $middle_x1 $middle_y1
set group [odb::dbGroup_create $region middle_control]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(slot_control|descriptor_queue)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "middle control: %d cells in x %.1f to %.1f um" $members \
  [microns $middle_x0] [microns $middle_x1]]
