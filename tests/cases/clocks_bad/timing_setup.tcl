# A core path inside a partition takes about a nanosecond more.
source [file join [file dirname [info script]] delay.tcl]
delay_pins [get_pins {u_port0/launch[0]$_DFF_P_/D}] HB4xp67_ASAP7_75t_R 12
