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
