PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Threshold voltages by tag, the first for ties and buffers
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_TAG = $(call vt_tag,$(firstword $(VT)))

# Liberty of the given flavours at one corner (SS, TT or FF)
corner_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Scan flops, clock gates and reset synchronizer flops are RVT
SEQ_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SYNTH_LIB_FILES = $(call corner_libs,SS,$(SYNTH_VT))
SLOW_LIB_FILES = $(call corner_libs,SS,$(VT))
FAST_LIB_FILES = $(call corner_libs,FF,$(VT))
TYPICAL_LIB_FILES = $(call corner_libs,TT,$(VT))

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF_FILES = $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TIEHI_CELL = TIEHIx1_ASAP7_75t_$(PRIMARY_TAG)
TIELO_CELL = TIELOx1_ASAP7_75t_$(PRIMARY_TAG)
TIEHI_CELL_AND_PORT = $(TIEHI_CELL) H
TIELO_CELL_AND_PORT = $(TIELO_CELL) L
MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_TAG)
ABC_LOAD_IN_FF = 3.898
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
# The LVT tap is 1.35 um wide against 0.11 um for the RVT one.
TAP_CELL = TAPCELL_ASAP7_75t_R
