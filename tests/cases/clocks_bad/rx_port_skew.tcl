# Every capture flop of lane 1 of port 0 is clocked about 80 ps late, the lane
# in step with itself.
source [file join [file dirname [info script]] delay.tcl]
delay_pins [list [capture_flop_clock {rx_data0[2]}] [capture_flop_clock {rx_data0[3]}]] HB4xp67_ASAP7_75t_R 1
