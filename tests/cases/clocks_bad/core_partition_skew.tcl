# One core register of a partition is clocked about 160 ps late.
source [file join [file dirname [info script]] delay.tcl]
set register [lindex [lsearch -all -inline [lmap pin [all_registers -clock_pins -clock core_clk] {get_full_name $pin}] u_port0/*] 0]
delay_pins [get_pins $register] HB4xp67_ASAP7_75t_R 2
