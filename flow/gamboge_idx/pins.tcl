source flow/gamboge_idx/$::env(OUTLINE)/pins.tcl
