# Every core_clk register is clocked about 640 ps later.
source [file join [file dirname [info script]] delay.tcl]
delay_net core_clk HB4xp67_ASAP7_75t_R 8
