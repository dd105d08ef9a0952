DESIGN = gamboge_idx
BLACKBOXES = idx_port
# SLVT is left to timing repair, since the specification allows it on at most
# 32% of the cells and ABC takes it for four in ten when offered.
SYNTH_VT = LVT RVT
VT = LVT RVT SLVT
CLOCK_PERIOD_PS = 1000

# The port partition enters as its abstract and a timing view for each corner.
PARTITION_LEF = $(BUILD)/idx_port/idx_port.lef
PARTITION_LIB_SLOW = $(BUILD)/idx_port/idx_port_slow.lib
PARTITION_LIB_TYPICAL = $(BUILD)/idx_port/idx_port_typical.lib
PARTITION_LIB_FAST = $(BUILD)/idx_port/idx_port_fast.lib
PARTITION_VIEWS = $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_TYPICAL) $(PARTITION_LIB_FAST)
PARTITION_GDS = $(BUILD)/idx_port/final.gds

MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_LEF)
MACRO_LIB_FILES = $(LIB_DIR)/fakeregfile_128x64.lib

# The partition's SRAM, named in RTL files that the top reads but does not
# elaborate
SYNTH_EXTRA_LIB_FILES = $(LIB_DIR)/fakeregfile_64x64.lib

# Floorplan
# The outline is a make variable. Release 1.0 stands on the band outline,
# with the reorder SRAMs in a band above the partition row (432 x 138.24
# um). The wings outline puts them beside the row instead, at about 5:1.
# Each outline is fixed, derived in the specification (Outline), and builds
# in a folder of its own.
OUTLINE ?= band
OUT_SUFFIX = -$(OUTLINE)
ifeq ($(OUTLINE),band)
DIE_WIDTH = 432
DIE_HEIGHT = 138.24
else ifeq ($(OUTLINE),wings)
DIE_WIDTH = 537.192
DIE_HEIGHT = 111.24
else
$(error OUTLINE is band or wings, not $(OUTLINE))
endif
MAX_ROUTING_LAYER = M7

# Hold is repaired in the shift mode too, with this margin in ps for routing
# (the rx_data inputs miss otherwise).
SHIFT_HOLD_MARGIN = 20

# The top's long nets came out up to 45% slower extracted than estimated at
# placement (462 ps against the 320 ps limit in run final_gamboge_idx_3), so
# its repair keeps 20% of slew in hand.
REPAIR_SLEW_MARGIN = 20

# Placement's buffering left single-load nets of 110 to 129 um along the
# corridor, which came out over the slew limit once extracted, and the ECO
# buffered them half way (11 in run release_1_0). Repair now keeps every net
# within 80 um.
MAX_WIRE_LENGTH = 80

# A second ECO round on the routed result of the first. The first round's
# repair saw +0.5 ps, but with its changed nets routed and extracted the
# top missed by 18.9 ps (final_gamboge_idx_5), since the repair times
# new nets without wire. The second round aims at 25 ps.
ECO_ROUNDS = 2
ECO_SETUP_MARGIN = 25
