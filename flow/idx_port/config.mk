DESIGN = idx_port
BLACKBOXES =
# SLVT is left to timing repair, since the specification allows it on at most
# 32% of the cells and ABC takes it for four in ten when offered.
SYNTH_VT = LVT RVT

# The partition's own modules only. With every RTL file read, a change in a
# top module alone changed the partition's synthesized netlist (3,376 um2
# in one run and 3,396 in the next, from the same partition RTL).
RTL_FILES = $(sort $(addprefix rtl/,cdc_sync.sv clock_gate.sv crc16_flit.sv idx_port.sv index_unit.sv \
  link_control.sv replay_ram.sv reset_sync.sv rx_check.sv rx_deskew.sv rx_fifo_read.sv rx_fifo_write.sv \
  rx_lane.sv rx_retry.sv tx_framer.sv tx_queue.sv tx_retry.sv))
VT = LVT RVT SLVT
CLOCK_PERIOD_PS = 1000

MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIB_FILES = $(LIB_DIR)/fakeregfile_64x64.lib

# Floorplan
# The outline and the utilization that synthesis must keep in it, derived in
# the specification (Outline)
DIE_WIDTH = 100
DIE_HEIGHT = 76.68
CORE_UTILIZATION = 56
UTILIZATION_TOLERANCE = 2
MAX_ROUTING_LAYER = M6

# Forwarded clock outputs, written into the timing views as combinational
# arcs from core_clk (flow/common/clock_output_arc.py)
CLOCK_OUTPUTS = tx_clk

# Slew limit in ps written on the views' input pins, the cells' own limit
INPUT_SLEW_LIMIT_PS = 320
