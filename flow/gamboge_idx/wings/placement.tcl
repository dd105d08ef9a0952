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

# STRIP UNDER THE PARTITIONS
# Placed freely, 1,309 cells (stage B flops among them) went into the strip
# under the partitions and 2,661 into the channels between them, pulled
# between the wings' lower banks and the middle, and their nets crossed the
# partitions, where only M7 is open: global routing overflowed by 66,059
# there and in the corridor (first wings trial). The strip keeps its port
# buffers behind a soft blockage, and the channels between partitions have
# no rows (macros.tcl).
set strip_blockage [odb::dbBlockage_create $block [[[$block findInst u_port0] getBBox] xMin] \
  [[$block getCoreArea] yMin] [[[$block findInst u_port3] getBBox] xMax] [[[$block findInst u_port0] getBBox] yMin]]
$strip_blockage setSoft

# SLOT CONTROL AND DESCRIPTOR QUEUE
# The band outline holds these in a region at the middle. With the strip's
# blockage the global placer gave that region a negative free area and
# diverged (GPL-0302, GPL-0305), so here they are placed freely; the
# register port's pins stand near the middle, which pulled them west in the
# band outline.
