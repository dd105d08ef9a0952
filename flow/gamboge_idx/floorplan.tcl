source flow/gamboge_idx/$::env(OUTLINE)/floorplan.tcl
