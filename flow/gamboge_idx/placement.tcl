source flow/gamboge_idx/$::env(OUTLINE)/placement.tcl
