SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
THREADS ?= 8
# The top's outline, band or wings (flow/gamboge_idx/config.mk)
export OUTLINE ?= band
TOP := $(BUILD)/gamboge_idx-$(OUTLINE)
export FLOW_HOME ?= /opt/orfs/flow

LEVELS := idx_port gamboge_idx
STAGES := $(MAKE) --no-print-directory -f flow/common/stages.mk BUILD=$(BUILD) THREADS=$(THREADS)

.PHONY: all test flow-ci early check-floorplan check-floorplan-selftest floorplan-top-ci check-floorplan-top \
  check-floorplan-top-selftest check-band check-band-selftest check-handoff-sdc-selftest check-handoff-sdc-top model \
  $(foreach outline,band wings,floorplan-top-ci-$(outline) check-floorplan-top-$(outline) \
    check-floorplan-top-selftest-$(outline)) \
  $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) picture-$(level) \
    cts-$(level) route-$(level) final-$(level) gds-$(level) abstract-$(level)) \
  handoff signoff clean

all: place-gamboge_idx

# FLOW, STAGE BY STAGE
$(addprefix synth-,$(LEVELS)): synth-%:
	$(STAGES) LEVEL=$* synth

$(addprefix floorplan-,$(LEVELS)): floorplan-%:
	$(STAGES) LEVEL=$* floorplan

$(addprefix place-,$(LEVELS)): place-%:
	$(STAGES) LEVEL=$* place

$(addprefix picture-,$(LEVELS)): picture-%: place-%
	$(STAGES) LEVEL=$* picture

$(addprefix cts-,$(LEVELS)): cts-%: place-%
	$(STAGES) LEVEL=$* cts

$(addprefix route-,$(LEVELS)): route-%: cts-%
	$(STAGES) LEVEL=$* route

# Fill, the final database and netlist, parasitics and the GDS
$(addprefix final-,$(LEVELS)): final-%: route-%
	$(STAGES) LEVEL=$* final final-picture

$(addprefix gds-,$(LEVELS)): gds-%: final-%

# Abstract and timing views of a routed level. The top places the routed
# partition by its views and merges its GDS.
$(addprefix abstract-,$(LEVELS)): abstract-%: final-%
	$(STAGES) LEVEL=$* abstract

floorplan-gamboge_idx place-gamboge_idx: abstract-idx_port

# HAND-OFF
# Layout, views, netlist, signoff's parasitics and constraints of each level,
# with a manifest of the commands that made them. The constraints are written
# from each level's final database in sessions with the level's settings.
handoff: final-gamboge_idx $(addprefix abstract-,$(LEVELS))
	STAGES="$(STAGES)" scripts/handoff $(BUILD) $(BUILD)/handoff idx_port=$(BUILD)/idx_port gamboge_idx=$(TOP)

# SIGN-OFF
# Every level from a clean build to GDS, then signoff at each level and the
# project's own checks on the layout netlists. The partition's sign-off runs
# beside the top's build on PARTITION_SIGNOFF_CORES, and the own checks side
# by side, one log each in $(BUILD)/checks. Each runs even when another
# fails; the target fails if any did. SIGNOFF_FLAGS=--record writes the
# run's figures to runs/signoff.csv.
SIGNOFF_CHECKS := scan-shift clock-reports lane-report xcheck-netlist partition-band spare-cells band-timing
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 4
PARTITION_SIGNOFF_CORES ?= 3

signoff:
	$(MAKE) clean
	$(MAKE) abstract-idx_port
	@rm -rf $(BUILD)/checks; mkdir -p $(BUILD)/checks; failed=""; built=1; \
	signoff run signoff/idx_port.toml -j $(PARTITION_SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/idx_port \
	  > $(BUILD)/checks/signoff_idx_port.log 2>&1 & partition=$$!; \
	$(MAKE) final-gamboge_idx || { built=0; failed="$$failed build-gamboge_idx"; }; \
	wait $$partition || failed="$$failed idx_port"; \
	tail -1 $(BUILD)/checks/signoff_idx_port.log; \
	if [ $$built = 1 ]; then \
	  signoff run signoff/gamboge_idx.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) -D variant=$(OUTLINE) -D dir=$(TOP) \
	    --out $(BUILD)/signoff/gamboge_idx \
	    || failed="$$failed gamboge_idx"; \
	  for check in $(SIGNOFF_CHECKS); do \
	    { $(MAKE) --no-print-directory -f scripts/checks.mk BUILD=$(BUILD) TOP_ODB=$(TOP)/final.odb $$check > $(BUILD)/checks/$$check.log 2>&1; \
	      echo $$? > $(BUILD)/checks/$$check.rc; } & \
	  done; \
	  wait; \
	  for check in $(SIGNOFF_CHECKS); do \
	    echo "$$check: exit $$(cat $(BUILD)/checks/$$check.rc 2>/dev/null || echo none), last lines of $(BUILD)/checks/$$check.log"; \
	    tail -3 $(BUILD)/checks/$$check.log; \
	    [ "$$(cat $(BUILD)/checks/$$check.rc 2>/dev/null)" = 0 ] || failed="$$failed $$check"; \
	  done; \
	fi; \
	if [ -n "$$failed" ]; then echo "SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF PASS"

# CHECKS
# The main partition through global placement; the stages stop on an SDC name
# that matches nothing, an unconstrained endpoint, a misplaced macro or an
# unconnected supply.
flow-ci: place-idx_port

# The top is judged with the placed partition's timing views.
early: place-idx_port synth-gamboge_idx
	signoff run signoff/idx_port.toml --early $(BUILD)/idx_port/place.odb
	signoff run signoff/gamboge_idx.toml -D variant=$(OUTLINE) -D dir=$(TOP) --early $(TOP)/synth.v

check-floorplan: place-idx_port
	LEVEL=idx_port ODB=$(BUILD)/idx_port/place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-selftest: place-idx_port
	scripts/check_floorplan_selftest idx_port $(BUILD)/idx_port/place.odb

# The top's floorplan stage for each outline, on views of the placed
# partition, whose pins are final from its floorplan on, in folders of CI's
# own. The top's synthesis does not depend on the outline, so its netlist
# and stamp come along from the default build and the stage does not
# synthesize again. Each outline is checked against its own plan.
CI_VIEWS := $(BUILD)/ci_views
CI_BUILD := $(BUILD)/ci_top
CI_OUTLINES := band wings

$(CI_VIEWS)/idx_port.lef: $(BUILD)/idx_port/place.odb scripts/partition_views.tcl flow/common/procs.tcl \
  flow/idx_port/setup.tcl
	mkdir -p $(CI_VIEWS)
	CORNERS="slow typical fast" VIEWS_DIR=$(CI_VIEWS) ODB=$(BUILD)/idx_port/place.odb \
	  $(STAGES) LEVEL=idx_port openroad SCRIPT=scripts/partition_views.tcl > $(CI_VIEWS)/views.log 2>&1 \
	  || { rm -f $(CI_VIEWS)/idx_port*; tail -20 $(CI_VIEWS)/views.log; exit 1; }

floorplan-top-ci: $(addprefix floorplan-top-ci-,$(CI_OUTLINES))
check-floorplan-top: $(addprefix check-floorplan-top-,$(CI_OUTLINES))
check-floorplan-top-selftest: $(addprefix check-floorplan-top-selftest-,$(CI_OUTLINES))

$(addprefix floorplan-top-ci-,$(CI_OUTLINES)): floorplan-top-ci-%: place-idx_port synth-gamboge_idx $(CI_VIEWS)/idx_port.lef
	mkdir -p $(CI_BUILD)/gamboge_idx-$*
	cp -p $(TOP)/synth.stamp $(TOP)/synth.v $(CI_BUILD)/gamboge_idx-$*/
	$(MAKE) --no-print-directory -f flow/common/stages.mk BUILD=$(CI_BUILD) THREADS=$(THREADS) LEVEL=gamboge_idx OUTLINE=$* \
	  PARTITION_LEF=$(CI_VIEWS)/idx_port.lef PARTITION_LIB_SLOW=$(CI_VIEWS)/idx_port_slow.lib \
	  PARTITION_LIB_TYPICAL=$(CI_VIEWS)/idx_port_typical.lib PARTITION_LIB_FAST=$(CI_VIEWS)/idx_port_fast.lib floorplan

$(addprefix check-floorplan-top-,$(CI_OUTLINES)): check-floorplan-top-%: floorplan-top-ci-%
	LEVEL=gamboge_idx OUTLINE=$* ODB=$(CI_BUILD)/gamboge_idx-$*/floorplan.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

$(addprefix check-floorplan-top-selftest-,$(CI_OUTLINES)): check-floorplan-top-selftest-%: floorplan-top-ci-%
	OUTLINE=$* scripts/check_floorplan_selftest gamboge_idx $(CI_BUILD)/gamboge_idx-$*/floorplan.odb

# The partition's top routing band, on its placed database and CI's views.
# Signoff runs the same check on the routed partition (scripts/checks.mk).
check-band: place-idx_port $(CI_VIEWS)/idx_port.lef
	LEVEL=idx_port ODB=$(BUILD)/idx_port/place.odb LEF=$(CI_VIEWS)/idx_port.lef \
	  openroad -no_init -no_splash -exit scripts/check_band.tcl

check-band-selftest: place-idx_port $(CI_VIEWS)/idx_port.lef
	scripts/check_band_selftest $(BUILD)/idx_port/place.odb $(CI_VIEWS)/idx_port.lef $(BUILD)/band_selftest

# The hand-off constraints as make handoff writes and checks them, from the
# placed partition and the top's band floorplan on CI's views, without
# parasitics. The self-test shows that bad SDCs fail the check.
HANDOFF_SDC_TEST := $(BUILD)/handoff_sdc_test

check-handoff-sdc-selftest: place-idx_port
	rm -rf $(HANDOFF_SDC_TEST)/idx_port
	NETLIST_OUT=$(HANDOFF_SDC_TEST)/idx_port/idx_port.v scripts/handoff_sdc/write $(HANDOFF_SDC_TEST)/idx_port idx_port \
	  $(BUILD)/idx_port/place.odb "" "" $(STAGES) LEVEL=idx_port openroad
	THREADS=$(THREADS) scripts/handoff_sdc/selftest $(HANDOFF_SDC_TEST)/idx_port

check-handoff-sdc-top: floorplan-top-ci-band
	rm -rf $(HANDOFF_SDC_TEST)/gamboge_idx
	mkdir -p $(HANDOFF_SDC_TEST)/gamboge_idx
	cp $(CI_VIEWS)/idx_port_slow.lib $(CI_VIEWS)/idx_port_fast.lib $(HANDOFF_SDC_TEST)/gamboge_idx/
	NETLIST_OUT=$(HANDOFF_SDC_TEST)/gamboge_idx/gamboge_idx.v scripts/handoff_sdc/write $(HANDOFF_SDC_TEST)/gamboge_idx \
	  gamboge_idx $(CI_BUILD)/gamboge_idx-band/floorplan.odb "" "" $(STAGES) LEVEL=gamboge_idx OUTLINE=band \
	  PARTITION_LIB_SLOW=$(CI_VIEWS)/idx_port_slow.lib PARTITION_LIB_FAST=$(CI_VIEWS)/idx_port_fast.lib openroad
	scripts/handoff_sdc/check $(HANDOFF_SDC_TEST)/gamboge_idx $(HANDOFF_SDC_TEST)/gamboge_idx/figures gamboge_idx

model:
	$(MAKE) -C model

test:
	scripts/run_checks

clean:
	rm -rf $(BUILD)/idx_port $(TOP) $(BUILD)/views $(CI_VIEWS) $(CI_BUILD) $(BUILD)/band_selftest $(HANDOFF_SDC_TEST)
