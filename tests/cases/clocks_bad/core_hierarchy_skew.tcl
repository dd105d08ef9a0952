# A whole partition's core_clk tree starts about 160 ps late.
source [file join [file dirname [info script]] delay.tcl]
delay_net u_port1/core_clk HB4xp67_ASAP7_75t_R 2
