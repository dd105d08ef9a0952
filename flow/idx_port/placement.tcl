# CAPTURE AND LAUNCH ROWS
# Every capture and launch flop stands over its PHY pin with its port buffer
# under it. The buffers take the two bottom rows and the flops the six above,
# so that neighbours 1.7 um apart share a row.
set buffers {}
set flops {}
dict for {port x} [dict filter [dict merge $rx_pins $tx_pins] key ?x_data*] {
  lappend buffers [port_cell $port BUF*] $x
  lappend flops [port_flop $port] $x
}
set placed_buffers [place_over_pins $buffers 0 2]
set placed_flops [place_over_pins $flops 2 6]
puts "placed $placed_flops capture and launch flops and $placed_buffers port buffers over their pins"

# The forwarded clock's gate stands over the middle of the launch rows.
set gate [[ord::get_db_block] findInst u_tx_clock_gate]
place_over_pins [list $gate [dict get $tx_pins tx_clk]] 8 1
