# The forwarded clock of port 0 leaves about 160 ps after its data.
source [file join [file dirname [info script]] delay.tcl]
set driver [get_pins -of_objects [get_nets tx_clk0] -filter "direction == output"]
delay_pins [get_pins [file dirname [get_full_name $driver]]/A] HB4xp67_ASAP7_75t_R 2
