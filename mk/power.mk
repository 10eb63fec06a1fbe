# power, clock gating and static drop from the bench's activity

POWER_OUT := $(BUILD)/power
POWER_THREADS ?= 3
POWER_WINDOW ?= 1000
SIGNOFF_OUT ?= $(BUILD)/signoff

# Sign-off writes the final netlists and parasitics. Until both levels have
# them, netlists and estimated parasitics are written from the placed
# databases.
SLICE_FINAL_NETLIST ?= $(SIGNOFF_OUT)/fd_slice/layout/final.v
TOP_FINAL_NETLIST ?= $(SIGNOFF_OUT)/fd_top/layout/final.v
SLICE_FINAL_SPEF ?= $(SIGNOFF_OUT)/fd_slice/parasitics/SS.spef
TOP_FINAL_SPEF ?= $(SIGNOFF_OUT)/fd_top/parasitics/SS.spef
SLICE_FINAL_DB ?= $(BUILD)/fd_slice/final.odb
TOP_FINAL_DB ?= $(BUILD)/fd_top/final.odb

# Databases are named by their absolute paths, so that these checks read them
# as they stand and never start the flow that builds them.
POWER_BUILD := $(abspath $(BUILD))
POWER_FINAL_FILES := $(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(SLICE_FINAL_SPEF) $(TOP_FINAL_SPEF) \
  $(SLICE_FINAL_DB) $(TOP_FINAL_DB)

ifeq ($(strip $(foreach file,$(POWER_FINAL_FILES),$(if $(wildcard $(file)),,missing))),)
POWER_STAGE ?= final
else
POWER_STAGE ?= placed
endif

ifeq ($(POWER_STAGE),final)
SLICE_NETLIST := $(SLICE_FINAL_NETLIST)
TOP_NETLIST := $(TOP_FINAL_NETLIST)
SLICE_SPEF := $(SLICE_FINAL_SPEF)
TOP_SPEF := $(TOP_FINAL_SPEF)
SLICE_DB := $(abspath $(SLICE_FINAL_DB))
TOP_DB := $(abspath $(TOP_FINAL_DB))
POWER_SOURCE := final netlists of sign-off with extracted parasitics
else
SLICE_NETLIST := $(POWER_OUT)/netlist/fd_slice.v
TOP_NETLIST := $(POWER_OUT)/netlist/fd_top.v
SLICE_SPEF := $(POWER_OUT)/netlist/fd_slice.spef
TOP_SPEF := $(POWER_OUT)/netlist/fd_top.spef
SLICE_DB := $(POWER_BUILD)/fd_slice/place.odb
TOP_DB := $(POWER_BUILD)/fd_top/place.odb
POWER_SOURCE := placed databases with parasitics estimated from placement, not the final netlists
endif

POWER_ENV = FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(BUILD) THREADS=$(POWER_THREADS)
POWER_OPENROAD := openroad -no_init -exit -threads $(POWER_THREADS)
POWER_STA := sta -no_init -no_splash -exit -threads $(POWER_THREADS)

# netlists of the placed databases
$(POWER_OUT)/netlist/%.v $(POWER_OUT)/netlist/%.spef: $(POWER_BUILD)/%/place.odb tests/power/netlist.tcl $(COMMON)
	@mkdir -p $(dir $@)
	$(call run_tool,$*,netlist_$*,env $(POWER_ENV) LEVEL=$* OUT_DIR=$(POWER_OUT)/netlist SDC_FILE=constraints/$*.sdc \
	  IN_DB=$< $(POWER_OPENROAD) tests/power/netlist.tcl)

# the bench on both netlists, with a window of each run dumped
POWER_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/fd_top.json'))['bench']['files']))")
POWER_MODELS := macros/fd_sram_fault_pkg.sv macros/fakeram7_256x32.sv macros/fakeregfile_64x64.sv \
  macros/fakeregfile_128x64.sv

$(POWER_OUT)/sim/cells.v: tests/power/cells.tcl flow/platform.tcl
	@mkdir -p $(dir $@)
	env FLOW_DIR=$(CURDIR)/flow CELL_MODELS=$@ yosys -q -c tests/power/cells.tcl

$(POWER_OUT)/sim/fd_power: $(POWER_OUT)/sim/cells.v $(SLICE_NETLIST) $(TOP_NETLIST) $(POWER_MODELS) $(POWER_BENCH) \
  rtl/fd_pkg.sv tests/power/fd_power_window.sv tests/power/trace.vlt
	@echo "power bench build on the $(POWER_STAGE) netlists"
	@verilator --binary --timing --trace --trace-underscore -j $(POWER_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module fd_power_window -Mdir $(POWER_OUT)/sim/obj -o ../fd_power \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  tests/power/trace.vlt rtl/fd_pkg.sv $(POWER_MODELS) $(POWER_OUT)/sim/cells.v $(SLICE_NETLIST) $(TOP_NETLIST) \
	  $(POWER_BENCH) tests/power/fd_power_window.sv > $(POWER_OUT)/sim/build.log 2>&1 \
	  || { tail -30 $(POWER_OUT)/sim/build.log; echo "power bench build failed, see $(POWER_OUT)/sim/build.log"; exit 1; }

# seeds as in the bench's own list
POWER_SEED_idle := 2
POWER_SEED_two_ports := 3
POWER_SEED_workload := 1
$(POWER_OUT)/activity/nets/%.vcd: $(POWER_OUT)/sim/fd_power
	@mkdir -p $(dir $@)
	@echo "power run $*"
	@cd $(dir $@) && $(CURDIR)/$(POWER_OUT)/sim/fd_power +test=$* +seed=$(POWER_SEED_$*) +period_ns=0.833 \
	  +power_vcd=$*.vcd.part +power_window=$(POWER_WINDOW) > $*.log 2>&1 || { tail -20 $*.log; exit 1; }
	@grep -q "^POWER bench_errors 0$$" $(dir $@)$*.log || { tail -20 $(dir $@)$*.log; \
	  echo "the $* run failed before the end of its window"; exit 1; }
	@mv $(dir $@)$*.vcd.part $@

POWER_NETLIST_ENV = FLOW_DIR=$(CURDIR)/flow SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  VCD_SCOPE=fd_power_window/fd_tb/dut

# the dumped nets declared again for every cell pin on them
$(POWER_OUT)/activity/%.vcd: $(POWER_OUT)/activity/nets/%.vcd tests/power/activity.tcl tests/power/netlists.tcl
	@echo "power activity $*"
	@env $(POWER_NETLIST_ENV) RAW_VCD=$< PIN_VCD=$@ $(POWER_OPENROAD) tests/power/activity.tcl \
	  > $(POWER_OUT)/activity/$*.log 2>&1 || { tail -20 $(POWER_OUT)/activity/$*.log; exit 1; }

POWER_VCDS := $(foreach run,idle two_ports workload,$(POWER_OUT)/activity/$(run).vcd)
.SECONDARY: $(foreach run,idle two_ports workload,$(POWER_OUT)/activity/nets/$(run).vcd)
POWER_CHECK_ENV = $(POWER_NETLIST_ENV) NETLIST_SOURCE="$(POWER_SOURCE)" SLICE_SPEF=$(SLICE_SPEF) TOP_SPEF=$(TOP_SPEF) \
  SDC_FILE=constraints/fd_top.sdc

power-check: $(POWER_VCDS) tests/power/power.tcl
	@env $(POWER_CHECK_ENV) VCD_DIR=$(POWER_OUT)/activity REPORT=$(POWER_OUT)/power.txt \
	  $(POWER_STA) tests/power/power.tcl > $(POWER_OUT)/power.log 2>&1 \
	  || { tail -30 $(POWER_OUT)/power.log; echo "power check failed, see $(POWER_OUT)/power.log"; exit 1; }
	@cat $(POWER_OUT)/power.txt

# static drop at 1.25 times full load, the slice alone and the top with the
# slice's drop added
IR_POWER ?= activity
ifeq ($(IR_POWER),activity)
IR_ACTIVITY := $(POWER_OUT)/activity/workload.vcd
endif
IR_SCOPE_fd_slice := fd_power_window/fd_tb/dut/u_slice0
IR_SCOPE_fd_top := fd_power_window/fd_tb/dut
IR_DB_fd_slice := $(SLICE_DB)
IR_DB_fd_top := $(TOP_DB)
IR_SPEF_fd_slice := $(SLICE_SPEF)
IR_SPEF_fd_top := $(TOP_SPEF)

define power_ir
	@mkdir -p $(dir $@)
	@echo "ir $(1)"
	@env $(POWER_ENV) LEVEL=$(1) OUT_DIR=$(dir $@) SDC_FILE=constraints/$(1).sdc IN_DB=$(IR_DB_$(1)) \
	  BLOCK_IR_DIR=$(POWER_OUT)/ir/fd_slice $(if $(IR_ACTIVITY),ACTIVITY_VCD=$(IR_ACTIVITY) ACTIVITY_SCOPE=$(IR_SCOPE_$(1))) \
	  $(if $(filter final,$(POWER_STAGE)),SPEF_FILE=$(IR_SPEF_$(1))) \
	  $(POWER_OPENROAD) flow/ir.tcl > $(dir $@)ir.log 2>&1 \
	  || { tail -40 $(dir $@)ir.log; echo "$(1) ir failed, see $(dir $@)ir.log"; exit 1; }
endef

$(POWER_OUT)/ir/fd_slice/ir.txt: $(SLICE_DB) $(IR_ACTIVITY) flow/ir.tcl $(fd_slice_SETTINGS)
	$(call power_ir,fd_slice)
$(POWER_OUT)/ir/fd_top/ir.txt: $(TOP_DB) $(POWER_OUT)/ir/fd_slice/ir.txt $(IR_ACTIVITY) flow/ir.tcl $(fd_top_SETTINGS)
	$(call power_ir,fd_top)

ir-check: $(POWER_OUT)/ir/fd_top/ir.txt
	@cat $(POWER_OUT)/ir/fd_slice/ir.txt $(POWER_OUT)/ir/fd_top/ir.txt

# Each bad input must be made, and then rejected with the failure that it
# stands for.
POWER_REJECTS := $(POWER_OUT)/rejects
power-rejects: $(POWER_VCDS) $(SLICE_NETLIST) $(TOP_NETLIST) $(POWER_OUT)/ir/fd_top/ir.txt
	@rm -rf $(POWER_REJECTS) && mkdir -p $(POWER_REJECTS)
	@failed=0; \
	reject() { \
	  name=$$1; pattern=$$2; shift 2; \
	  if "$$@" > $(POWER_REJECTS)/$$name.log 2>&1; then \
	    echo "$$name: FAIL, the bad input was accepted"; failed=1; \
	  elif grep -q -E "$$pattern" $(POWER_REJECTS)/$$name.log; then \
	    echo "$$name: rejected, $$(grep -m1 -E "$$pattern" $(POWER_REJECTS)/$$name.log)"; \
	  else \
	    echo "$$name: FAIL, rejected without the expected message, see $(POWER_REJECTS)/$$name.log"; failed=1; \
	  fi; \
	}; \
	make_input() { \
	  name=$$1; shift; \
	  "$$@" > $(POWER_REJECTS)/$$name.make.log 2>&1 || { echo "$$name: FAIL, the bad input could not be made"; failed=1; return 1; }; \
	}; \
	if make_input idle_busy tclsh tests/cases/power_idle_busy.tcl $(POWER_OUT)/activity $(POWER_REJECTS)/idle_busy; then \
	  reject idle_busy "cell_power_pct_idle .* FAIL" env $(POWER_CHECK_ENV) POWER_CHECKS=ratios VCD_DIR=$(POWER_REJECTS)/idle_busy \
	    REPORT=$(POWER_REJECTS)/idle_busy.txt $(POWER_STA) tests/power/power.tcl; \
	  reject idle_sram "sram_enables_idle .* FAIL" env $(POWER_CHECK_ENV) POWER_CHECKS=enables VCD_DIR=$(POWER_REJECTS)/idle_busy \
	    REPORT=$(POWER_REJECTS)/idle_sram.txt $(POWER_STA) tests/power/power.tcl; \
	fi; \
	if make_input ungated_slice tclsh tests/cases/power_ungated.tcl $(SLICE_NETLIST) $(POWER_REJECTS)/ungated_fd_slice.v \
	  && make_input ungated_top tclsh tests/cases/power_ungated.tcl $(TOP_NETLIST) $(POWER_REJECTS)/ungated_fd_top.v; then \
	  reject ungated "gated_flops_all .* FAIL" env $(POWER_CHECK_ENV) POWER_CHECKS=gating \
	    SLICE_NETLIST=$(POWER_REJECTS)/ungated_fd_slice.v TOP_NETLIST=$(POWER_REJECTS)/ungated_fd_top.v \
	    REPORT=$(POWER_REJECTS)/ungated.txt $(POWER_STA) tests/power/power.tcl; \
	fi; \
	reject missing_activity "no activity for run" env $(POWER_CHECK_ENV) VCD_DIR=$(POWER_REJECTS)/none \
	  REPORT=$(POWER_REJECTS)/missing.txt $(POWER_STA) tests/power/power.tcl; \
	if make_input bare_port_nets awk -v out=$(POWER_REJECTS)/bare_port_nets.spef \
	  '/^\*D_NET/ { net = $$0; bare = 0; inside = 1; next } \
	  inside { net = net "\n" $$0; if ($$1 == "*I" && $$NF == "fd_slice") bare = 1; \
	    if ($$1 == "*END") { inside = 0; if (!bare) print net > out }; next } \
	  { print > out }' $(TOP_SPEF); then \
	  reject bare_port_nets "loaded nets lack parasitics" env $(POWER_CHECK_ENV) POWER_CHECKS=ratios \
	    TOP_SPEF=$(POWER_REJECTS)/bare_port_nets.spef REPORT=$(POWER_REJECTS)/bare_port_nets.txt \
	    $(POWER_STA) tests/power/power.tcl; \
	fi; \
	if make_input grid_thin env $(POWER_ENV) LEVEL=fd_top OUT_DIR=$(POWER_REJECTS) IN_DB=$(TOP_DB) OUT_DB=$(POWER_REJECTS)/thin_top.odb \
	  $(POWER_OPENROAD) tests/cases/power_grid_thin.tcl; then \
	  reject grid_thin "drop_pct_at_1.25 .* FAIL" env $(POWER_ENV) LEVEL=fd_top OUT_DIR=$(POWER_REJECTS) \
	    SDC_FILE=constraints/fd_top.sdc IN_DB=$(POWER_REJECTS)/thin_top.odb BUMP_FILE=$(dir $(TOP_DB))bumps.txt \
	    BLOCK_IR_DIR=$(POWER_OUT)/ir/fd_slice $(POWER_OPENROAD) flow/ir.tcl; \
	fi; \
	reject missing_block "no IR result of fd_slice" env $(POWER_ENV) LEVEL=fd_top OUT_DIR=$(POWER_REJECTS) \
	  SDC_FILE=constraints/fd_top.sdc IN_DB=$(TOP_DB) BLOCK_IR_DIR=$(POWER_REJECTS)/none $(POWER_OPENROAD) flow/ir.tcl; \
	test $$failed -eq 0

.PHONY: power-check ir-check power-rejects

# Sign-off's feed points at the bumps, as the top's pdn stage writes them. The
# configuration includes a committed copy, which this target refreshes and
# power-sources-check holds to the build.
POWER_SOURCES_HEADER := \# generated by the top's pdn stage (flow/fd_top_grid.tcl), copied by make top-power-sources
top-power-sources: $(BUILD)/fd_top/pdn.odb
	{ echo "$(POWER_SOURCES_HEADER)"; cat $(BUILD)/fd_top/power_sources.toml; } > signoff/fd_top_power.toml
power-sources-check:
	@test -f $(BUILD)/fd_top/power_sources.toml || { echo "FAIL no $(BUILD)/fd_top/power_sources.toml"; exit 1; }
	@{ echo "$(POWER_SOURCES_HEADER)"; cat $(BUILD)/fd_top/power_sources.toml; } | cmp -s - signoff/fd_top_power.toml || \
	  { echo "FAIL signoff/fd_top_power.toml differs from the top's grid: run make top-power-sources"; exit 1; }
	@echo "PASS the bump feed points of signoff/fd_top_power.toml are the top grid's"
.PHONY: top-power-sources power-sources-check
