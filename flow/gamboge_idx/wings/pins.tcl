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
# The egress lanes and the scratchpad control at the centre, over the
# egress buffer, with core_clk in the middle of the control pins: lanes 0
# to 7 west of them and 8 to 15 east.
set centre [expr {$width / 2}]
set pitch 0.192
set control_pitch 0.576
set control_names {sp_in_valid sp_in_ready core_rst_n core_clk sp_out_valid sp_out_ready}
set control_x [expr {$centre - 3 * $control_pitch}]
place_edge_pins $control_names north $control_x $control_pitch M5
set lanes [bus_bits sp_out_data 512]
set egress_west [expr {$control_x - $control_pitch - 256 * $pitch}]
place_edge_pins [lrange $lanes 0 255] north $egress_west $pitch M5
set egress_east [expr {$control_x + [llength $control_names] * $control_pitch}]
place_edge_pins [lrange $lanes 256 511] north $egress_east $pitch M5
set egress_end [expr {$egress_east + 256 * $pitch}]

# Ingress slot p above partition p. Slots 0 and 3 are centred on their
# partitions, and slots 1 and 2 keep 2 um clear of the egress pins.
set slot_span [expr {128 * $pitch}]
foreach p {0 1 2 3} {
  set names [lrange [bus_bits sp_in_data 512] [expr {128 * $p}] [expr {128 * $p + 127}]]
  set partition_centre [expr {[lindex $partition_x $p] + $partition_width / 2}]
  switch $p {
    1 {set x [expr {$egress_west - 2.0 - $slot_span}]}
    2 {set x [expr {$egress_end + 2.0}]}
    default {set x [expr {$partition_centre - $slot_span / 2}]}
  }
  place_edge_pins $names north $x $pitch M5
}

# The register port and its clock between slots 0 and 1, so that the
# register file's configuration nets start near the row's middle and not at
# its west end, and scan at the north-east end.
set register_names [concat reg_clk reg_rst_n csr_req csr_write csr_ack \
  [bus_bits csr_addr 16] [bus_bits csr_wdata 32] [bus_bits csr_rdata 32]]
set slot0_end [expr {[lindex $partition_x 0] + $partition_width / 2 + $slot_span / 2}]
set register_x [expr {($slot0_end + $egress_west - 2.0 - $slot_span) / 2 - [llength $register_names] * $pitch / 2}]
place_edge_pins $register_names north $register_x $pitch M5
set scan_names [concat scan_en test_mode [bus_bits scan_in 10] [bus_bits scan_out 10]]
place_edge_pins $scan_names north [expr {$width - 2.0 - [llength $scan_names] * $pitch}] $pitch M5
