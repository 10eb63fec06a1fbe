SCAN_OUT := $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/fd_slice/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/fd_top/final.v
SCAN_SLICE_CHAINS ?= $(BUILD)/fd_slice/scan_chains.txt
SCAN_TOP_CHAINS ?= $(BUILD)/fd_top/scan_chains.txt
SCAN_SLICE_DB ?= $(BUILD)/fd_slice/stitch.odb
SCAN_SLICE_PLACED := $(BUILD)/fd_slice/place.odb
SCAN_SHIFT := python3 tests/scan/scan_shift.py

.PHONY: scan-stitch scan-check scan-slice-check scan-top-check scan-cone-check scan-rejects

# Chains stitched into the scan folder from the placed databases as they
# stand, for the shift test ahead of the back end. The placed databases are
# read only, so this does not rebuild them.
scan-stitch:
	@for level in fd_slice fd_top; do \
	  mkdir -p $(SCAN_OUT)/$$level; \
	  test -f $(BUILD)/$$level/place.odb || { echo "scan-stitch: no $(BUILD)/$$level/place.odb"; exit 1; }; \
	  echo "stitch $$level"; \
	  env FLOW_DIR=$(CURDIR)/flow LEVEL=$$level OUT_DIR=$(SCAN_OUT)/$$level BUILD_DIR=$(BUILD) THREADS=$(THREADS) \
	    SDC_FILE=constraints/$$level.sdc IN_DB=$(BUILD)/$$level/place.odb \
	    openroad -no_init -exit -threads $(THREADS) flow/scan_stitch.tcl > $(SCAN_OUT)/$$level/stitch.log 2>&1 || \
	    { tail -20 $(SCAN_OUT)/$$level/stitch.log; echo "$$level stitch failed"; exit 1; }; \
	  grep -E "^(clock gates|chain check|scan stitch):" $(SCAN_OUT)/$$level/stitch.log; \
	  env IN_DB=$(SCAN_OUT)/$$level/stitch.odb OUT_NETLIST=$(SCAN_OUT)/$$level/stitch.v \
	    openroad -no_init -exit tests/scan/write_netlist.tcl > $(SCAN_OUT)/$$level/netlist.log 2>&1 || \
	    { tail -20 $(SCAN_OUT)/$$level/netlist.log; echo "$$level netlist failed"; exit 1; }; \
	done

# shift through every chain of both levels
scan-slice-check:
	$(SCAN_SHIFT) --level fd_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	  --out $(SCAN_OUT)/shift_fd_slice
scan-top-check:
	$(SCAN_SHIFT) --level fd_top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --slice-chains $(SCAN_SLICE_CHAINS) --out $(SCAN_OUT)/shift_fd_top
# The proof behind the top SDC's setup false path to the slices' scan inputs
# in function and capture modes: each scan_in bit reaches only SI pins whose
# SE the slice's scan_en drives, and each slice's scan_en is the top's.
SCAN_CONE := python3 tests/scan/scan_in_cone.py
scan-cone-check:
	$(SCAN_CONE) slice $(SCAN_SLICE_NETLIST)
	$(SCAN_CONE) top $(SCAN_TOP_NETLIST)
scan-check: scan-slice-check scan-top-check scan-cone-check

# A slice with one chain cut must fail the shift on wrong bits, and a slice
# with a clock gate that stays closed in shift must stop the stitch, each for
# that reason and not on a tool error.
scan-rejects:
	@mkdir -p $(SCAN_OUT)/rejects
	env IN_DB=$(SCAN_SLICE_DB) CHAINS=$(SCAN_SLICE_CHAINS) OUT_DB=$(SCAN_OUT)/rejects/broken.odb \
	  openroad -no_init -exit tests/cases/scan_broken_link.tcl > $(SCAN_OUT)/rejects/broken.log 2>&1
	env IN_DB=$(SCAN_OUT)/rejects/broken.odb OUT_NETLIST=$(SCAN_OUT)/rejects/broken.v \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(SCAN_OUT)/rejects/netlist.log 2>&1
	@if $(SCAN_SHIFT) --level fd_slice --netlist $(SCAN_OUT)/rejects/broken.v --chains $(SCAN_SLICE_CHAINS) \
	  --out $(SCAN_OUT)/rejects/shift > $(SCAN_OUT)/rejects/shift.out 2>&1; then \
	  cat $(SCAN_OUT)/rejects/shift.out; echo "scan rejects: FAIL, the cut chain passed"; exit 1; fi
	@cat $(SCAN_OUT)/rejects/shift.out
	@grep -q "^scan shift: FAIL, [1-9][0-9]* wrong bits" $(SCAN_OUT)/rejects/shift.out || \
	  { echo "scan rejects: FAIL, the shift stopped without judging the chains"; exit 1; }
	@echo "scan rejects: the cut chain was rejected"
	mkdir -p $(SCAN_OUT)/rejects/closed_gate
	env IN_DB=$(SCAN_SLICE_PLACED) OUT_DB=$(SCAN_OUT)/rejects/closed_gate.odb \
	  openroad -no_init -exit tests/cases/scan_closed_gate.tcl > $(SCAN_OUT)/rejects/closed_gate_case.log 2>&1
	@if env FLOW_DIR=$(CURDIR)/flow LEVEL=fd_slice OUT_DIR=$(SCAN_OUT)/rejects/closed_gate BUILD_DIR=$(BUILD) \
	  THREADS=$(THREADS) SDC_FILE=constraints/fd_slice.sdc IN_DB=$(SCAN_OUT)/rejects/closed_gate.odb \
	  openroad -no_init -exit -threads $(THREADS) flow/scan_stitch.tcl > $(SCAN_OUT)/rejects/closed_gate.log 2>&1; then \
	  echo "scan rejects: FAIL, the stitch passed a clock gate that stays closed in shift"; exit 1; fi
	@grep -q "^FLOW-ERROR: clock gate .* stays closed in shift" $(SCAN_OUT)/rejects/closed_gate.log || \
	  { tail -5 $(SCAN_OUT)/rejects/closed_gate.log; echo "scan rejects: FAIL, the stitch stopped for another reason"; exit 1; }
	@grep "^FLOW-ERROR" $(SCAN_OUT)/rejects/closed_gate.log
	@if $(SCAN_CONE) slice tests/cases/scan_in_cone_bad.v > $(SCAN_OUT)/rejects/cone_slice.out 2>&1; then \
	  cat $(SCAN_OUT)/rejects/cone_slice.out; echo "scan rejects: FAIL, a scan input that reaches a D pin passed"; exit 1; fi
	@grep -q "^FAIL scan_in\[1\] reaches SDFHx1_ASAP7_75t_R flop1/D" $(SCAN_OUT)/rejects/cone_slice.out || \
	  { cat $(SCAN_OUT)/rejects/cone_slice.out; echo "scan rejects: FAIL, the cone check stopped for another reason"; exit 1; }
	@if $(SCAN_CONE) top tests/cases/scan_in_cone_bad.v > $(SCAN_OUT)/rejects/cone_top.out 2>&1; then \
	  cat $(SCAN_OUT)/rejects/cone_top.out; echo "scan rejects: FAIL, a slice scan_en from a gate passed"; exit 1; fi
	@grep -q "^FAIL u_slice1/scan_en: driven by AND2x2" $(SCAN_OUT)/rejects/cone_top.out || \
	  { cat $(SCAN_OUT)/rejects/cone_top.out; echo "scan rejects: FAIL, the cone check stopped for another reason"; exit 1; }
	@grep -h "^FAIL" $(SCAN_OUT)/rejects/cone_slice.out $(SCAN_OUT)/rejects/cone_top.out
	@echo "scan rejects: PASS, the cut chain, the closed clock gate and both bad scan input cones were rejected"
