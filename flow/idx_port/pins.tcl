# PHY EDGE, SOUTH
# Receive lanes in the west half and transmit lanes in the east half, lane 0
# first, each half's clock in its middle. Pins on M5 every six tracks.
set phy_pitch 0.288
set rx_names [concat [lrange [bus_bits rx_data 160] 0 79] {{} rx_rst_n rx_clk {}} [lrange [bus_bits rx_data 160] 80 159]]
set tx_names [concat [lrange [bus_bits tx_data 160] 0 79] {{} tx_clk {}} [lrange [bus_bits tx_data 160] 80 159]]
set rx_pins [place_edge_pins $rx_names south [expr {25.0 - 82 * $phy_pitch}] $phy_pitch M5]
set tx_pins [place_edge_pins $tx_names south [expr {75.0 - 81 * $phy_pitch}] $phy_pitch M5]

# CORE EDGE, NORTH
# Receive tile ports above the west half, coefficient by coefficient, in the
# order the top's crossbar stage 1 takes them.
set receive_names [concat [bus_bits rx_desc_q 32] [bus_bits rx_desc_q0 12] [bus_bits rx_desc_g 12] \
  rx_tile_ok rx_tile_start rx_tile_skip rx_tile_abort rx_write_valid]
for {set k 0} {$k < 4} {incr k} {
  set receive_names [concat $receive_names \
    [lrange [bus_bits rx_write_position 44] [expr {11 * $k}] [expr {11 * $k + 10}]] \
    [lrange [bus_bits rx_write_data 128] [expr {32 * $k}] [expr {32 * $k + 31}]]]
}
place_edge_pins $receive_names north 2.5 0.192 M5

# Clock at the centre, with reset and scan around it.
set control_names {scan_in[0] scan_out[0] core_rst_n core_clk test_mode scan_en scan_in[1] scan_out[1]}
place_edge_pins $control_names north [expr {50.0 - 3 * 0.576}] 0.576 M5

# Status, configuration and transmit flits above the east half.
set transmit_names [concat status_link_up status_locked [bus_bits status_code 2] \
  event_link_down event_replay event_crc_error [bus_bits port_id 2] [bus_bits cfg_timeout 12] \
  tx_flit_ready tx_flit_valid tx_flit_start [bus_bits tx_flit_data 128]]
place_edge_pins $transmit_names north 53.0 0.288 M5
