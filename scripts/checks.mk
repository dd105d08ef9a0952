SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: xcheck-rtl xcheck-netlist xcheck-selftest scan-shift scan-selftest \
  clock-reports clocks-selftest lane-report lane-report-selftest partition-band spare-cells spare-cells-selftest

# INPUTS
# Layout netlists and parasitics are those that signoff writes for each level.
TOP_NETLIST ?= $(BUILD)/signoff/gamboge_idx/layout/final.v
PARTITION_NETLIST ?= $(BUILD)/signoff/idx_port/layout/final.v
NETLIST ?= $(TOP_NETLIST) $(PARTITION_NETLIST)
TOP_SPEF_SS ?= $(BUILD)/signoff/gamboge_idx/parasitics/SS.spef
TOP_SPEF_FF ?= $(BUILD)/signoff/gamboge_idx/parasitics/FF.spef
PARTITION_SPEF_SS ?= $(BUILD)/signoff/idx_port/parasitics/SS.spef
PARTITION_SPEF_FF ?= $(BUILD)/signoff/idx_port/parasitics/FF.spef
TOP_ODB ?= $(BUILD)/gamboge_idx-band/final.odb
PARTITION_ODB ?= $(BUILD)/idx_port/final.odb
PARTITION_LEF ?= $(BUILD)/idx_port/idx_port.lef
PARTITIONS ?= u_port0 u_port1 u_port2 u_port3

# X AFTER RESET
xcheck-rtl:
	scripts/xcheck/run rtl $(BUILD)/xcheck/rtl $(sort $(wildcard rtl/*.sv))

xcheck-netlist:
	scripts/xcheck/run netlist $(BUILD)/xcheck/netlist $(NETLIST)

# The design in tests/cases/xcheck_bad leaves sp_out_valid unknown.
xcheck-selftest:
	@mkdir -p $(BUILD)/xcheck
	@if scripts/xcheck/run rtl $(BUILD)/xcheck/selftest tests/cases/xcheck_bad/gamboge_idx.sv \
	    > $(BUILD)/xcheck/selftest.log 2>&1; then \
	  echo "XCHECK SELFTEST FAIL: the bad design passed"; exit 1; \
	fi
	@grep -q 'XCHECK FAIL.*first on sp_out_valid' $(BUILD)/xcheck/selftest.log \
	  || { echo "XCHECK SELFTEST FAIL: not failed on sp_out_valid, see $(BUILD)/xcheck/selftest.log"; exit 1; }
	@echo "XCHECK SELFTEST PASS: $$(grep '^XCHECK FAIL:' $(BUILD)/xcheck/selftest.log)"

# SCAN SHIFT
scan-shift:
	scripts/scan_shift/run $(BUILD)/scan_shift/idx_port idx_port $(PARTITION_NETLIST)
	scripts/scan_shift/run $(BUILD)/scan_shift/gamboge_idx gamboge_idx $(TOP_NETLIST) $(PARTITION_NETLIST)

scan-selftest:
	scripts/scan_shift/selftest $(BUILD)/scan_shift/selftest

# CLOCKS, FLAT TIMING AND CELLS
CLOCK_INPUTS = TOP=gamboge_idx INSTANCES="$(PARTITIONS)" NETLISTS="$(TOP_NETLIST) $(PARTITION_NETLIST)" \
  SPEF_SS=$(TOP_SPEF_SS) SPEF_FF=$(TOP_SPEF_FF) \
  PARTITION_SPEF_SS=$(PARTITION_SPEF_SS) PARTITION_SPEF_FF=$(PARTITION_SPEF_FF) \
  SDC_FUNC=constraints/gamboge_idx.func.sdc SDC_SHIFT=constraints/gamboge_idx.shift.sdc \
  LEVEL_DBS="$(TOP_ODB) $(PARTITION_ODB)" PARTITION_EXCEPTIONS=scripts/clocks/partition_exceptions.tcl

clock-reports:
	$(CLOCK_INPUTS) scripts/clocks/run $(BUILD)/clocks

# HAND-OFF BY LANE
# Only the rx_clk and hand-off reports of clock-reports, at SS and FF
LANE_REPORT ?= $(BUILD)/lane_report

lane-report:
	$(CLOCK_INPUTS) REPORTS="rx_clock handoff" TITLE="LANE REPORT" scripts/clocks/run $(LANE_REPORT)

# A top SPEF that does not exist must stop the report, and so must each table
# of tests/cases/lane_report that lacks a lane, holds a line that cannot be
# read or has a lane that misses. The good tables must pass.
LANE_CASES := tests/cases/lane_report
LANE_SELFTEST := $(BUILD)/lane_report_selftest

lane-report-selftest:
	@rm -rf $(LANE_SELFTEST)
	@mkdir -p $(LANE_SELFTEST)
	@tclsh scripts/clocks/handoff_table.tcl $(LANE_CASES)/good_ss.tsv $(LANE_CASES)/good_ff.tsv \
	  > $(LANE_SELFTEST)/good.log 2>&1 \
	  || { echo "LANE REPORT SELFTEST FAIL: the good tables fail, see $(LANE_SELFTEST)/good.log"; exit 1; }
	@echo "good tables pass"
	@while read -r name expected; do \
	  if tclsh scripts/clocks/handoff_table.tcl $(LANE_CASES)/$$name.tsv $(LANE_CASES)/good_ff.tsv \
	      > $(LANE_SELFTEST)/$$name.log 2>&1; then \
	    echo "LANE REPORT SELFTEST FAIL: $$name passed"; exit 1; \
	  fi; \
	  grep -q "$$expected" $(LANE_SELFTEST)/$$name.log \
	    || { echo "LANE REPORT SELFTEST FAIL: $$name, see $(LANE_SELFTEST)/$$name.log"; exit 1; }; \
	  echo "$$name fails: $$(grep '^HANDOFF FAIL' $(LANE_SELFTEST)/$$name.log)"; \
	done < $(LANE_CASES)/cases.txt
	@if $(MAKE) --no-print-directory -f scripts/checks.mk lane-report LANE_REPORT=$(LANE_SELFTEST)/missing_spef \
	    TOP_SPEF_SS=$(LANE_CASES)/missing.spef TOP_SPEF_FF=$(LANE_CASES)/missing.spef \
	    > $(LANE_SELFTEST)/missing_spef.log 2>&1; then \
	  echo "LANE REPORT SELFTEST FAIL: the missing SPEF passed"; exit 1; \
	fi
	@grep -q "missing input '$(LANE_CASES)/missing.spef'" $(LANE_SELFTEST)/missing_spef.log \
	  || { echo "LANE REPORT SELFTEST FAIL: missing SPEF, see $(LANE_SELFTEST)/missing_spef.log"; exit 1; }
	@echo "missing SPEF fails: $$(grep -c 'missing input' $(LANE_SELFTEST)/missing_spef.log) reports stop on it"
	@echo "LANE REPORT SELFTEST PASS"

# A small two-level design, routed by the stock flow, stands in for the
# real one in the self-test.
CLOCKS_TEST := $(BUILD)/clocks_test
CLOCKS_DESIGN := tests/cases/clocks_design
CLOCKS_PORT := $(CLOCKS_TEST)/port/results/asap7/clocks_port/base
CLOCKS_TOP := $(CLOCKS_TEST)/top/results/asap7/clocks_top/base
ORFS := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) NUM_CORES=2 \
  CASE_DIR=$(abspath $(CLOCKS_DESIGN))

$(CLOCKS_PORT)/clocks_port.lef: $(addprefix $(CLOCKS_DESIGN)/,clocks_port.v clocks_port.sdc port.mk)
	rm -rf $(CLOCKS_TEST)
	mkdir -p $(CLOCKS_TEST)
	$(ORFS) DESIGN_CONFIG=$(abspath $(CLOCKS_DESIGN))/port.mk WORK_HOME=$(abspath $(CLOCKS_TEST))/port \
	  generate_abstract > $(CLOCKS_TEST)/port.log 2>&1 || { tail -20 $(CLOCKS_TEST)/port.log; exit 1; }

$(CLOCKS_TOP)/6_final.odb: $(CLOCKS_PORT)/clocks_port.lef \
  $(addprefix $(CLOCKS_DESIGN)/,clocks_top.v clocks_top.func.sdc top.mk)
	rm -rf $(CLOCKS_TEST)/top
	$(ORFS) DESIGN_CONFIG=$(abspath $(CLOCKS_DESIGN))/top.mk WORK_HOME=$(abspath $(CLOCKS_TEST))/top \
	  PORT_RESULTS=$(abspath $(CLOCKS_PORT)) finish > $(CLOCKS_TEST)/top.log 2>&1 \
	  || { tail -20 $(CLOCKS_TEST)/top.log; exit 1; }

clocks-selftest: $(CLOCKS_TOP)/6_final.odb
	scripts/clocks/selftest $(CLOCKS_TEST)

# TOP ROUTING BAND
# The routed partition and its abstract. The database must hold wires, so
# that an unrouted one does not pass for clean.
partition-band:
	LEVEL=idx_port ODB=$(PARTITION_ODB) LEF=$(PARTITION_LEF) ROUTED=1 \
	  openroad -no_init -no_splash -exit scripts/check_band.tcl

# SPARE CELLS
# Both levels' final DEFs, each counted by type and by quarter of the core.
# Both levels are counted before the target fails.
SPARE_TYPES ?= nand2 nor2 inv buf aoi21 oai21 ao22 xor2 dffhqn tielo
TOP_DEF ?= $(TOP_ODB:.odb=.def)
PARTITION_DEF ?= $(PARTITION_ODB:.odb=.def)

spare-cells:
	scripts/check_spare_cells.py idx_port $(PARTITION_DEF) $(SPARE_TYPES); partition=$$?; \
	scripts/check_spare_cells.py gamboge_idx $(TOP_DEF) $(SPARE_TYPES) && [ $$partition = 0 ]

# The good DEF of tests/cases/spare_cells must pass, and each DEF that
# cases.txt lists must fail with its message, as must a DEF that is missing.
SPARE_CASES := tests/cases/spare_cells
SPARE_SELFTEST := $(BUILD)/spare_cells_selftest

spare-cells-selftest:
	@rm -rf $(SPARE_SELFTEST)
	@mkdir -p $(SPARE_SELFTEST)
	@scripts/check_spare_cells.py idx_port $(SPARE_CASES)/good.def $(SPARE_TYPES) > $(SPARE_SELFTEST)/good.log 2>&1 \
	  || { echo "SPARE CELLS SELFTEST FAIL: the good DEF fails, see $(SPARE_SELFTEST)/good.log"; exit 1; }
	@echo "good DEF passes: $$(tail -1 $(SPARE_SELFTEST)/good.log)"
	@while read -r name expected; do \
	  if scripts/check_spare_cells.py idx_port $(SPARE_CASES)/$$name.def $(SPARE_TYPES) \
	      > $(SPARE_SELFTEST)/$$name.log 2>&1; then \
	    echo "SPARE CELLS SELFTEST FAIL: $$name passed"; exit 1; \
	  fi; \
	  grep -q "^SPARE CELLS FAIL: .*$$expected" $(SPARE_SELFTEST)/$$name.log \
	    || { echo "SPARE CELLS SELFTEST FAIL: $$name, see $(SPARE_SELFTEST)/$$name.log"; exit 1; }; \
	  echo "$$name fails: $$(grep '^SPARE CELLS FAIL' $(SPARE_SELFTEST)/$$name.log)"; \
	done < $(SPARE_CASES)/cases.txt
	@if scripts/check_spare_cells.py idx_port $(SPARE_CASES)/missing.def $(SPARE_TYPES) \
	    > $(SPARE_SELFTEST)/missing.log 2>&1; then \
	  echo "SPARE CELLS SELFTEST FAIL: the missing DEF passed"; exit 1; \
	fi
	@echo "missing DEF fails: $$(cat $(SPARE_SELFTEST)/missing.log)"
	@echo "SPARE CELLS SELFTEST PASS"

# PARTITION UNDER THE TOP'S BAND
# The routed partition in the func mode at SS and FF, setup and hold, with
# every free top track of its band filled by a grounded M6 wire. It runs in
# a session with the level's libraries and settings, as a flow stage does.
.PHONY: band-timing band-timing-selftest
BAND_TIMING ?= $(BUILD)/band_timing
BAND_TIMING_THREADS ?= 4

band-timing:
	ODB=$(PARTITION_ODB) BAND_TIMING_DIR=$(BAND_TIMING) $(MAKE) --no-print-directory -f flow/common/stages.mk \
	  BUILD=$(BUILD) THREADS=$(BAND_TIMING_THREADS) LEVEL=idx_port openroad SCRIPT=scripts/band_timing.tcl

# A database that does not exist must stop the check, and so must the
# routed partition under the constraints of tests/cases/band_timing_late.tcl,
# at SS setup. The partition must pass without them, or the late case
# proves nothing.
BAND_TIMING_SELFTEST := $(BUILD)/band_timing_selftest

band-timing-selftest:
	@rm -rf $(BAND_TIMING_SELFTEST)
	@mkdir -p $(BAND_TIMING_SELFTEST)
	@if $(MAKE) --no-print-directory -f scripts/checks.mk band-timing BAND_TIMING=$(BAND_TIMING_SELFTEST)/missing \
	    PARTITION_ODB=$(BAND_TIMING_SELFTEST)/missing.odb > $(BAND_TIMING_SELFTEST)/missing.log 2>&1; then \
	  echo "BAND TIMING SELFTEST FAIL: the missing database passed"; exit 1; \
	fi
	@grep -q "^BAND TIMING FAIL: missing input '$(BAND_TIMING_SELFTEST)/missing.odb'" $(BAND_TIMING_SELFTEST)/missing.log \
	  || { echo "BAND TIMING SELFTEST FAIL: missing database, see $(BAND_TIMING_SELFTEST)/missing.log"; exit 1; }
	@echo "missing database fails: $$(grep '^BAND TIMING FAIL' $(BAND_TIMING_SELFTEST)/missing.log)"
	@$(MAKE) --no-print-directory -f scripts/checks.mk band-timing BAND_TIMING=$(BAND_TIMING_SELFTEST)/clean \
	    > $(BAND_TIMING_SELFTEST)/clean.log 2>&1 \
	  || { echo "BAND TIMING SELFTEST FAIL: the partition fails on its own, see $(BAND_TIMING_SELFTEST)/clean.log"; exit 1; }
	@echo "partition passes: $$(grep -E '^(SS|FF) ' $(BAND_TIMING_SELFTEST)/clean.log | tr -s ' ' | paste -sd ',')"
	@if BAND_TIMING_EXTRA=tests/cases/band_timing_late.tcl $(MAKE) --no-print-directory -f scripts/checks.mk band-timing \
	    BAND_TIMING=$(BAND_TIMING_SELFTEST)/late > $(BAND_TIMING_SELFTEST)/late.log 2>&1; then \
	  echo "BAND TIMING SELFTEST FAIL: the late constraints passed"; exit 1; \
	fi
	@grep -q '^BAND TIMING FAIL: .*SS setup -' $(BAND_TIMING_SELFTEST)/late.log \
	  || { echo "BAND TIMING SELFTEST FAIL: late constraints, see $(BAND_TIMING_SELFTEST)/late.log"; exit 1; }
	@echo "late constraints fail: $$(grep '^BAND TIMING FAIL' $(BAND_TIMING_SELFTEST)/late.log)"
	@echo "BAND TIMING SELFTEST PASS"
