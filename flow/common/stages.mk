SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/common/platform.mk
include flow/$(LEVEL)/config.mk

# Settings of the hand-off views alone. They stay out of config.mk, whose
# every change reruns the level from synthesis.
-include flow/$(LEVEL)/views.mk
ABSTRACT_CORNERS ?= slow typical fast

BUILD ?= build
THREADS ?= 8
OUT := $(BUILD)/$(LEVEL)$(OUT_SUFFIX)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLACEMENT_SCRIPTS = $(addprefix flow/$(LEVEL)/,floorplan.tcl macros.tcl pdn.tcl pins.tcl placement.tcl setup.tcl) \
  $(wildcard $(addprefix flow/$(LEVEL)/$(OUTLINE)/,floorplan.tcl macros.tcl pins.tcl placement.tcl))
STAMP := scripts/stamp

export DESIGN LEVEL OUTLINE THREADS BLACKBOXES CLOCK_PERIOD_PS VT
export OUT_DIR := $(OUT)
export RTL_FILES MACRO_LIB_FILES MACRO_LEF_FILES SYNTH_EXTRA_LIB_FILES
export MACRO_LIB_FAST_FILES := $(foreach lib,$(MACRO_LIB_FILES),$(BUILD)/views/$(basename $(notdir $(lib)))_fast.lib)
export LIB_FILES := $(SYNTH_LIB_FILES)
export SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES SEQ_LIB_FILE TECH_LEF CELL_LEF_FILES
export DONT_USE_CELLS TIEHI_CELL TIELO_CELL TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS
export ABC_DRIVER_CELL ABC_LOAD_IN_FF ABC_SCRIPT TAP_CELL
export DIE_WIDTH DIE_HEIGHT CORE_UTILIZATION UTILIZATION_TOLERANCE MAX_ROUTING_LAYER
export PARTITION_LIB_SLOW PARTITION_LIB_FAST PARTITION_LIB_TYPICAL
export SDC_FUNC := constraints/$(LEVEL).func.sdc
export SDC_SHIFT := constraints/$(LEVEL).shift.sdc
export SHIFT_HOLD_MARGIN REPAIR_SLEW_MARGIN MAX_WIRE_LENGTH
export TMPDIR := /tmp

SYNTH_INPUTS = $(RTL_FILES) flow/common/synth_generic.tcl flow/common/synth.tcl flow/common/clock_gate_map.v \
  flow/common/scan_map.v flow/common/platform.mk flow/$(LEVEL)/config.mk
FLOORPLAN_INPUTS = $(OUT)/synth.v $(SDC_FUNC) flow/common/stage_floorplan.tcl \
  flow/common/load.tcl flow/common/settings.tcl flow/common/procs.tcl $(PLACEMENT_SCRIPTS) flow/$(LEVEL)/config.mk $(PARTITION_VIEWS)
PLACE_INPUTS = $(OUT)/floorplan.odb $(SDC_FUNC) flow/common/stage_place.tcl flow/common/spare_cells.tcl flow/common/checks.tcl flow/common/reports.tcl \
  flow/common/load.tcl flow/common/settings.tcl flow/common/procs.tcl $(PLACEMENT_SCRIPTS) flow/$(LEVEL)/config.mk $(PARTITION_VIEWS)
COMMON_INPUTS = $(SDC_FUNC) flow/common/load.tcl flow/common/settings.tcl flow/common/procs.tcl \
  flow/common/clock_procs.tcl flow/common/reports.tcl flow/common/clock_reports.tcl \
  flow/$(LEVEL)/setup.tcl $(wildcard flow/$(LEVEL)/clock_checks.tcl) flow/$(LEVEL)/config.mk $(PARTITION_VIEWS)
CTS_INPUTS = $(OUT)/place.odb flow/common/stage_cts.tcl flow/common/scan_stitch.tcl flow/$(LEVEL)/cts.tcl \
  $(wildcard flow/$(LEVEL)/$(OUTLINE)/cts.tcl) $(COMMON_INPUTS) \
  $(if $(SHIFT_HOLD_MARGIN),flow/common/stage_shift_hold.tcl $(SDC_SHIFT))
ROUTE_INPUTS = $(OUT)/cts.odb flow/common/stage_route.tcl $(wildcard flow/$(LEVEL)/route.tcl flow/$(LEVEL)/$(OUTLINE)/route.tcl) $(COMMON_INPUTS)
ECO_INPUTS = $(OUT)/route.odb flow/common/stage_eco.tcl $(wildcard flow/$(LEVEL)/eco.tcl flow/$(LEVEL)/route.tcl flow/$(LEVEL)/$(OUTLINE)/route.tcl) \
  $(COMMON_INPUTS)
FINAL_INPUTS = $(OUT)/eco.odb flow/common/stage_final.tcl flow/common/write_gds.py $(COMMON_INPUTS) $(PARTITION_GDS)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS_FILES = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
# The SRAM models ship no GDS.
GDS_ALLOW_EMPTY = fake.*

OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit

.PHONY: synth floorplan place cts route eco final abstract picture final-picture FORCE
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
place: $(OUT)/place.odb
cts: $(OUT)/cts.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
final: $(OUT)/final.gds
abstract: $(OUT)/$(DESIGN).lef $(foreach corner,$(ABSTRACT_CORNERS),$(OUT)/$(DESIGN)_$(corner).lib)

$(OUT) $(BUILD)/views:
	mkdir -p $@

# A renamed copy of each SRAM view for the fast corner
$(BUILD)/views/%_fast.lib: $(LIB_DIR)/%.lib | $(BUILD)/views
	sed -e '1,/^ *library *(/s/library *( *\([A-Za-z0-9_]*\) *)/library(\1_fast)/' $< > $@

# SYNTHESIS
$(OUT)/synth.stamp: FORCE | $(OUT)
	@$(STAMP) $@ $(SYNTH_INPUTS) -- "$(SYNTH_VT)" "$(CLOCK_PERIOD_PS)" "$(BLACKBOXES)" "$(DONT_USE_CELLS)"

$(OUT)/synth.v: $(OUT)/synth.stamp
	@echo "synthesis of $(LEVEL), log $(OUT)/synth.log"
	yosys -c flow/common/synth_generic.tcl > $(OUT)/synth.log 2>&1 && yosys -c flow/common/synth.tcl >> $(OUT)/synth.log 2>&1 \
	  || { tail -20 $(OUT)/synth.log; exit 1; }
	@grep -A60 "=== $(DESIGN) ===" $(OUT)/synth_stat.txt | grep -E "cells|Chip area" | head -4

# FLOORPLAN
$(OUT)/floorplan.stamp: $(OUT)/synth.v $(MACRO_LIB_FAST_FILES) FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS) -- "$(THREADS)"

$(OUT)/floorplan.odb: $(OUT)/floorplan.stamp
	@echo "floorplan of $(LEVEL), log $(OUT)/floorplan.log"
	$(OPENROAD) flow/common/stage_floorplan.tcl > $(OUT)/floorplan.log 2>&1 \
	  || { tail -20 $(OUT)/floorplan.log; exit 1; }

# PLACEMENT
$(OUT)/place.stamp: $(OUT)/floorplan.odb FORCE
	@$(STAMP) $@ $(PLACE_INPUTS) -- "$(THREADS)"

$(OUT)/place.odb: $(OUT)/place.stamp
	@echo "placement of $(LEVEL), log $(OUT)/place.log"
	$(OPENROAD) flow/common/stage_place.tcl > $(OUT)/place.log 2>&1 \
	  || { tail -20 $(OUT)/place.log; exit 1; }

# SCAN CHAINS, CLOCK TREES AND TIMING REPAIR
$(OUT)/cts.stamp: $(OUT)/place.odb FORCE
	@$(STAMP) $@ $(CTS_INPUTS) -- "$(THREADS)" "$(SHIFT_HOLD_MARGIN)"

# A level with SHIFT_HOLD_MARGIN repairs hold in the shift mode too, in a
# session of its own.
$(OUT)/cts.odb: $(OUT)/cts.stamp
	@echo "scan chains and clock trees of $(LEVEL), log $(OUT)/cts.log"
	$(OPENROAD) flow/common/stage_cts.tcl > $(OUT)/cts.log 2>&1 \
	  || { tail -20 $(OUT)/cts.log; exit 1; }
	$(if $(SHIFT_HOLD_MARGIN),$(OPENROAD) flow/common/stage_shift_hold.tcl > $(OUT)/cts_shift.log 2>&1 \
	  || { tail -20 $(OUT)/cts_shift.log; exit 1; })
	$(if $(SHIFT_HOLD_MARGIN),@grep '^shift hold:' $(OUT)/cts_shift.log)

# ROUTING
$(OUT)/route.stamp: $(OUT)/cts.odb FORCE
	@$(STAMP) $@ $(ROUTE_INPUTS) -- "$(THREADS)"

$(OUT)/route.odb: $(OUT)/route.stamp
	@echo "routing of $(LEVEL), log $(OUT)/route.log"
	rm -f $(OUT)/route_drc.rpt-*
	$(OPENROAD) flow/common/stage_route.tcl > $(OUT)/route.log 2>&1 \
	  || { tail -20 $(OUT)/route.log; exit 1; }
	python3 flow/common/drc_iterations.py $(OUT)/route_drc.rpt > $(OUT)/route_drc_iterations.txt

# TIMING ECO
# Setup and hold repair on the routed database with extracted parasitics,
# only where it misses; the changed nets are routed again.
$(OUT)/eco.stamp: $(OUT)/route.odb FORCE
	@$(STAMP) $@ $(ECO_INPUTS) -- "$(THREADS)"

# One round in folder $(1), with settings $(2): extraction, then repair.
# When the router stops on DRT-1231, the round runs again with that pin's
# net routed afresh.
define eco_round
	ECO_STEP=extract OUT_DIR=$(1) $(OPENROAD) flow/common/stage_eco.tcl > $(1)/eco_extract.log 2>&1 \
	  || { tail -20 $(1)/eco_extract.log; exit 1; }
	@rm -f $(1)/eco_reroute.txt $(1)/eco_groute.odb $(1)/eco_attempt*.log
	@for attempt in 1 2 3 4 5 6; do \
	  if $(2) OUT_DIR=$(1) $(OPENROAD) flow/common/stage_eco.tcl > $(1)/eco.log 2>&1; then exit 0; fi; \
	  cp $(1)/eco.log $(1)/eco_attempt$$attempt.log; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(1)/eco.log | head -1); \
	  if [ -z "$$pin" ] || [ ! -f $(1)/eco_groute.odb ]; then tail -20 $(1)/eco.log; exit 1; fi; \
	  echo "eco: attempt $$attempt stopped on DRT-1231 at $$pin, whose net is routed again"; \
	  echo "$$pin" >> $(1)/eco_reroute.txt; \
	done; echo "eco: six attempts stopped on DRT-1231"; exit 1
	@grep -h '^eco:' $$(ls $(1)/eco_attempt*.log 2>/dev/null) $(1)/eco.log
endef

$(OUT)/eco.odb: $(OUT)/eco.stamp
	@echo "timing ECO of $(LEVEL), log $(OUT)/eco.log"
	$(call eco_round,$(OUT),)
	$(if $(filter 2,$(ECO_ROUNDS)),$(MAKE) --no-print-directory -f flow/common/stages.mk eco-round2)

# A second round on the first round's routed result, in a folder of its own
# and aiming at ECO_SETUP_MARGIN ps of setup slack. Its result replaces
# eco.odb.
.PHONY: eco-round2
eco-round2:
	@echo "timing ECO of $(LEVEL), second round, log $(OUT)/eco2/eco.log"
	mkdir -p $(OUT)/eco2
	cp $(OUT)/eco.odb $(OUT)/eco2/route.odb
	$(call eco_round,$(OUT)/eco2,ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN))
	cp $(OUT)/eco2/eco.odb $(OUT)/eco.odb

# FILL, NETLIST AND GDS
# The GDS is the routed DEF merged with the cells' GDS (and a partition's
# own) by the platform's KLayout technology and layer map.
$(OUT)/final.stamp: $(OUT)/eco.odb FORCE
	@$(STAMP) $@ $(FINAL_INPUTS) -- "$(THREADS)"

$(OUT)/final.odb: $(OUT)/final.stamp
	@echo "fill and final database of $(LEVEL), log $(OUT)/final.log"
	$(OPENROAD) flow/common/stage_final.tcl > $(OUT)/final.log 2>&1 \
	  || { tail -20 $(OUT)/final.log; exit 1; }

$(OUT)/final.gds: $(OUT)/final.odb
	@echo "GDS of $(LEVEL), log $(OUT)/gds.log"
	klayout -zz -r flow/common/write_gds.py -rd design=$(DESIGN) -rd def=$(OUT)/final.def \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES)" \
	  -rd gds="$(CELL_GDS_FILES) $(PARTITION_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$(OUT)/final.part.gds > $(OUT)/gds.log 2>&1 || { rm -f $(OUT)/final.part.gds; tail -20 $(OUT)/gds.log; exit 1; }
	mv $(OUT)/final.part.gds $@

# ABSTRACT
# LEF and one timing view for each corner of the routed level, each view in
# an OpenROAD run of its own so that the fast view does not take the slow
# clock-to-output. The top's views see its partitions as macros, by their
# own LEF and timing views.
$(OUT)/abstract.stamp: $(OUT)/final.odb FORCE
	@$(STAMP) $@ $(OUT)/final.odb $(OUT)/final.spef $(SDC_FUNC) flow/common/stage_abstract.tcl flow/common/load.tcl \
	  flow/common/procs.tcl flow/$(LEVEL)/setup.tcl \
	  flow/common/clock_output_arc.py flow/common/input_slew_limit.py $(PARTITION_VIEWS) $(wildcard flow/$(LEVEL)/views.mk) \
	  -- "$(CLOCK_OUTPUTS)" "$(INPUT_SLEW_LIMIT_PS)"

$(OUT)/$(DESIGN).lef: $(OUT)/abstract.stamp
	CORNERS=slow VIEW=lef $(OPENROAD) flow/common/stage_abstract.tcl > $(OUT)/abstract_lef.log 2>&1 \
	  || { tail -20 $(OUT)/abstract_lef.log; exit 1; }

$(OUT)/$(DESIGN)_%.lib: $(OUT)/abstract.stamp
	CORNERS=$* VIEW=lib $(OPENROAD) flow/common/stage_abstract.tcl > $(OUT)/abstract_$*.log 2>&1 \
	  || { tail -20 $(OUT)/abstract_$*.log; exit 1; }
	$(if $(CLOCK_OUTPUTS),python3 flow/common/clock_output_arc.py $@ $(CLOCK_OUTPUTS) || { rm -f $@; exit 1; })
	python3 flow/common/input_slew_limit.py $@ $(INPUT_SLEW_LIMIT_PS) || { rm -f $@; exit 1; }

# An OpenROAD script of one's own with this level's settings, for inspection
.PHONY: openroad
openroad:
	$(OPENROAD) $(SCRIPT)

# PICTURE
# A layout as a small PNG, from a DEF that klayout reads with the LEFs.
$(OUT)/place.png: $(OUT)/place.odb
	echo 'read_db $(OUT)/place.odb; write_def $(OUT)/place.def' > $(OUT)/write_def.tcl
	openroad -no_init -no_splash -exit $(OUT)/write_def.tcl > $(OUT)/picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(OUT)/place.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES)" -rd png=$@ >> $(OUT)/picture.log 2>&1

$(OUT)/final.png: $(OUT)/final.odb
	klayout -zz -r scripts/layout_picture.py -rd def=$(OUT)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES)" -rd png=$@ > $(OUT)/final_picture.log 2>&1

picture: $(OUT)/place.png
final-picture: $(OUT)/final.png
