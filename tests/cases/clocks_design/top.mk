export PLATFORM         = asap7
export DESIGN_NAME      = clocks_top
export DESIGN_NICKNAME  = clocks_top
export VERILOG_FILES    = $(CASE_DIR)/clocks_top.v
export SDC_FILE         = $(CASE_DIR)/clocks_top.func.sdc
export ADDITIONAL_LEFS  = $(PORT_RESULTS)/clocks_port.lef
export ADDITIONAL_LIBS  = $(PORT_RESULTS)/clocks_port_typ.lib
export ADDITIONAL_GDS   = $(PORT_RESULTS)/6_final.gds

export DIE_AREA         = 0 0 52 32
export CORE_AREA        = 2.16 2.16 49.84 29.84
export MACRO_PLACE_HALO = 2 2
export PLACE_DENSITY    = 0.5
export SKIP_LAST_GASP   = 1
export PDN_TCL          = $(PLATFORM_DIR)/openRoad/pdn/BLOCKS_grid_strategy.tcl
