source flow/gamboge_idx/$::env(OUTLINE)/macros.tcl
