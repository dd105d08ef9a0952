DESIGN = idx_port
BLACKBOXES =
# SLVT is left to timing repair, since the specification allows it on at most
# 32% of the cells and ABC takes it for four in ten when offered.
SYNTH_VT = LVT RVT
VT = LVT RVT SLVT
CLOCK_PERIOD_PS = 1000

MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIB_FILES = $(LIB_DIR)/fakeregfile_64x64.lib

# Floorplan
DIE_WIDTH = 100
CORE_UTILIZATION = 56
MAX_ROUTING_LAYER = M6

# Forwarded clock outputs, written into the timing views as combinational
# arcs from core_clk (flow/common/clock_output_arc.py)
CLOCK_OUTPUTS = tx_clk

# Slew limit in ps written on the views' input pins, the cells' own limit
INPUT_SLEW_LIMIT_PS = 320
