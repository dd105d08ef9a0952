source flow/gamboge_idx/$::env(OUTLINE)/route.tcl
