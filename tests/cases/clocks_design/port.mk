export PLATFORM         = asap7
export DESIGN_NAME      = clocks_port
export DESIGN_NICKNAME  = clocks_port
export VERILOG_FILES    = $(CASE_DIR)/clocks_port.v
export SDC_FILE         = $(CASE_DIR)/clocks_port.sdc

export DIE_AREA         = 0 0 14 14
export CORE_AREA        = 1.08 1.08 12.92 12.92
export PLACE_DENSITY    = 0.6
export SKIP_LAST_GASP   = 1
export PDN_TCL          = $(PLATFORM_DIR)/openRoad/pdn/BLOCK_grid_strategy.tcl
