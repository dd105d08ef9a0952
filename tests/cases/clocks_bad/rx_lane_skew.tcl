# One capture flop of lane 0 of port 0 is clocked late.
source [file join [file dirname [info script]] delay.tcl]
delay_pins [capture_flop_clock {rx_data0[0]}] HB1xp67_ASAP7_75t_R 1
