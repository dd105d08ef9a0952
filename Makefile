SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

LEVELS := idx_port gamboge_idx
STAGES := $(MAKE) --no-print-directory -f flow/common/stages.mk BUILD=$(BUILD) THREADS=$(THREADS)

.PHONY: all test flow-ci early check-floorplan check-floorplan-selftest model \
  $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) picture-$(level)) \
  abstract-idx_port cts route gds signoff clean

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

# The top places the partition by its abstract and timing views.
abstract-idx_port: place-idx_port
	$(STAGES) LEVEL=idx_port abstract

floorplan-gamboge_idx place-gamboge_idx: abstract-idx_port

cts route gds signoff:
	@echo "make $@: this stage is not written yet; the flow ends at global placement" >&2
	@exit 1

# CHECKS
# The main partition through global placement; the stages stop on an SDC name
# that matches nothing, an unconstrained endpoint, a misplaced macro or an
# unconnected supply.
flow-ci: place-idx_port

# The top is judged with the placed partition's timing views.
early: abstract-idx_port synth-gamboge_idx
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
