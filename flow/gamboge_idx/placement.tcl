# PORT BUFFERS
# Each PHY port buffer stands in the strip between its pin and the partition
# pin above it, dealt over three rows.
set buffers {}
dict for {port x} [dict filter $phy_pins key ?x_data*] {
  lappend buffers [port_cell $port BUF*] $x
}
puts "placed [place_over_pins $buffers 0 3] port buffers under the partitions"
