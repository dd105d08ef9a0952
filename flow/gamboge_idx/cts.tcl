source flow/gamboge_idx/$::env(OUTLINE)/cts.tcl
