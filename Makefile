SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

LEVELS := idx_port gamboge_idx
STAGES := $(MAKE) --no-print-directory -f flow/common/stages.mk BUILD=$(BUILD) THREADS=$(THREADS)

.PHONY: all test flow-ci early check-floorplan check-floorplan-selftest model \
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
# with a manifest of the commands that made them
handoff: final-gamboge_idx $(addprefix abstract-,$(LEVELS))
	scripts/handoff $(BUILD) $(BUILD)/handoff $(LEVELS)

# SIGN-OFF
# Every level from a clean build to GDS, then signoff at each level and the
# project's own checks on the layout netlists. Each check runs even when an
# earlier one fails; the target fails if any did. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv.
SIGNOFF_CHECKS := scan-shift clock-reports lane-report xcheck-netlist
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 4

signoff:
	$(MAKE) clean
	$(MAKE) final-gamboge_idx
	@failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) -f scripts/checks.mk BUILD=$(BUILD) $$check || failed="$$failed $$check"; \
	done; \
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
	signoff run signoff/gamboge_idx.toml --early $(BUILD)/gamboge_idx/synth.v

check-floorplan: place-idx_port
	LEVEL=idx_port ODB=$(BUILD)/idx_port/place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-selftest: place-idx_port
	BUILD=$(BUILD) scripts/check_floorplan_selftest

model:
	$(MAKE) -C model

test:
	scripts/run_checks

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/views
