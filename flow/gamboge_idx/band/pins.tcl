# PHY EDGE, SOUTH
# Each top PHY pin stands directly under the partition pin that it feeds, on
# the same layer, with its port buffer in the strip between them.
set phy_pins {}
for {set p 0} {$p < 4} {incr p} {
  set partition [$block findInst u_port$p]
  set names [concat rx_clk rx_rst_n tx_clk [bus_bits rx_data 160] [bus_bits tx_data 160]]
  foreach name $names {
    regsub {^([a-z_]+)} $name "\\1$p" top_name
    set x [block_pin_x $partition $name]
    dict set phy_pins $top_name [dict get [place_edge_pins [list $top_name] south $x 0 M5] $top_name]
  }
}

# CORE EDGE, NORTH
# The register port and its clock at the north-west end, clear of the
# supply pins, and scan at the north-east end, on a 0.192 um pitch, since
# the four columns' data pins fill most of the 432 um edge.
set end_pitch 0.192
set register_names [concat reg_clk reg_rst_n csr_req csr_write csr_ack \
  [bus_bits csr_addr 16] [bus_bits csr_wdata 32] [bus_bits csr_rdata 32]]
set register_x 8.0
place_edge_pins $register_names north $register_x $end_pitch M5
set register_end [expr {$register_x + [llength $register_names] * $end_pitch}]
set scan_names [concat scan_en test_mode [bus_bits scan_in 10] [bus_bits scan_out 10]]
set scan_x [expr {$width - 2.0 - [llength $scan_names] * $end_pitch}]
place_edge_pins $scan_names north $scan_x $end_pitch M5

# Above column p: ingress slot p, then the egress lanes k with k mod 4 = p,
# over the part of the column that its SRAMs leave free (east in columns 0
# and 1, west in 2 and 3). Over the SRAMs only M5 to M7 are open, and with
# the pins spread over the whole column their nets to the corridor took
# 400 to 600 um detours at global route (run route_gamboge_idx_trial_6).
set column_pitch 0.192
for {set p 0} {$p < 4} {incr p} {
  set names [lrange [bus_bits sp_in_data 512] [expr {128 * $p}] [expr {128 * $p + 127}]]
  foreach k [list $p [expr {$p + 4}] [expr {$p + 8}] [expr {$p + 12}]] {
    set names [concat $names [lrange [bus_bits sp_out_data 512] [expr {32 * $k}] [expr {32 * $k + 31}]]]
  }
  set span [expr {[llength $names] * $column_pitch}]
  set x [expr {$p < 2 ? [lindex $partition_x $p] + $partition_width - $span : [lindex $partition_x $p]}]
  place_edge_pins $names north $x $column_pitch M5
}

# core_clk at the centre, in the channel between columns 1 and 2, with the
# reset and the scratchpad handshakes.
set centre [expr {$width / 2}]
set control_names {sp_in_valid sp_in_ready core_rst_n core_clk sp_out_valid sp_out_ready}
place_edge_pins $control_names north [expr {$centre - 3 * 0.576}] 0.576 M5
