# The receive clock of port 0 reaches its capture flops about 320 ps later.
source [file join [file dirname [info script]] delay.tcl]
delay_net u_port0/rx_clk HB4xp67_ASAP7_75t_R 4
