# Hand-off views of both levels under build/views/LEVEL, written from the
# final databases as make signoff leaves them. The final files are named by
# their absolute paths, so that the views read them as they stand and never
# start the flow that builds them.
VIEWS_OUT := $(BUILD)/views
VIEWS_BUILD := $(abspath $(BUILD))
VIEWS_THREADS ?= 3
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift capture
VIEWS_TOLERANCE_PS ?= 5
VIEWS_SIGNOFF ?= $(VIEWS_BUILD)/signoff
VIEWS_POWER_REPORT ?= $(abspath $(POWER_OUT))/power.txt
VIEWS_OPENROAD := openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_FLOW := flow/views.tcl flow/views_common.tcl flow/load.tcl flow/platform.tcl

.PHONY: views views-slice views-top views-rejects

# level, its blocks' Liberty views and early views (by corner stem)
define view_level
$(1)_VIEWS_ENV := FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) OUT_DIR=$(VIEWS_OUT)/$(1) BUILD_DIR=$(VIEWS_OUT) \
  THREADS=$(VIEWS_THREADS) SDC_FILE=constraints/$(1).sdc IN_DB=$(VIEWS_BUILD)/$(1)/final.odb \
  SPEF_FILE=$(VIEWS_BUILD)/$(1)/final.spef

# the netlist that sign-off's equivalence and gate-level runs read
$(VIEWS_OUT)/$(1)/$(1).v: $(VIEWS_BUILD)/$(1)/final.v
	@mkdir -p $$(dir $$@)
	@cmp -s $$< $(VIEWS_SIGNOFF)/$(1)/layout/final.v || \
	  { echo "views: FAIL $$< is not sign-off's $(VIEWS_SIGNOFF)/$(1)/layout/final.v"; exit 1; }
	cp $$< $$@

# The kit has one set of extraction rules, and sign-off's SS, TT and FF
# parasitics are one extraction under three names. The level's SPEF serves
# every corner.
$(VIEWS_OUT)/$(1)/$(1).spef: $(VIEWS_BUILD)/$(1)/final.spef
	@mkdir -p $$(dir $$@)
	@sed 3d $$< > $$@.undated
	@for corner in SS TT FF; do \
	  signoff_spef=$(VIEWS_SIGNOFF)/$(1)/parasitics/$$$$corner.spef; \
	  test -f $$$$signoff_spef || { echo "views: FAIL no $$$$signoff_spef"; rm -f $$@.undated; exit 1; }; \
	  sed 3d $$$$signoff_spef | cmp -s - $$@.undated || \
	    { echo "views: FAIL $$< and $$$$signoff_spef differ beyond their dates"; rm -f $$@.undated; exit 1; }; \
	done
	@rm -f $$@.undated
	cp $$< $$@
	cd $$(dir $$@) && for corner in $(VIEWS_CORNERS); do ln -sf $(1).spef $(1)_$$$$corner.spef; done
	@echo "views: $$@ is sign-off's SS, TT and FF parasitics of $(1), the same but for their dates"

$(VIEWS_OUT)/$(1)/$(1)_%.lib $(VIEWS_OUT)/$(1)/early/$(1)_%.lib: $(VIEWS_BUILD)/$(1)/final.odb $(VIEWS_BUILD)/$(1)/final.spef $(VIEWS_FLOW) \
  constraints/$(1).sdc flow/$(1).tcl $(2)
	@mkdir -p $$(dir $$@)
	$$(call run_tool,$(1),views_$$*,env $$($(1)_VIEWS_ENV) CORNER=$$* $(VIEWS_OPENROAD) flow/views.tcl)

# a view off its layout by more than the tolerance fails the target
$(VIEWS_OUT)/$(1)/check_%.txt: $(VIEWS_OUT)/$(1)/$(1)_%.lib $(VIEWS_OUT)/$(1)/early/$(1)_%.lib tests/views/model_check.tcl \
  flow/views_common.tcl
	@echo "model check $(1) $$*"
	@start=$$$$(date +%s); env $$($(1)_VIEWS_ENV) CORNER=$$* MODEL_LIB=$$< EARLY_LIB=$(VIEWS_OUT)/$(1)/early/$(1)_$$*.lib \
	  TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) REPORT=$$@ \
	  $(VIEWS_OPENROAD) tests/views/model_check.tcl > $(VIEWS_OUT)/$(1)/check_$$*.log 2>&1; status=$$$$?; \
	  echo "check_$$* $$$$(( $$$$(date +%s) - start )) s" >> $(VIEWS_OUT)/$(1)/runtimes.txt; \
	  grep "^class\|^late\|^model check" $(VIEWS_OUT)/$(1)/check_$$*.log; \
	  if grep -q "^\[ERROR" $(VIEWS_OUT)/$(1)/check_$$*.log; then grep "^\[ERROR" $(VIEWS_OUT)/$(1)/check_$$*.log; exit 1; fi; \
	  test $$$$status -eq 0 && grep -q "^model check $(1) $$*: PASS" $$@

$(VIEWS_OUT)/$(1)/paths_%.txt: $(VIEWS_BUILD)/$(1)/final.odb $(VIEWS_BUILD)/$(1)/final.spef flow/views_reports.tcl \
  flow/views_common.tcl flow/backend.tcl constraints/$(1).sdc $(foreach corner,$(VIEWS_CORNERS),$(subst %,$(corner),$(2)))
	@mkdir -p $$(dir $$@)
	$$(call run_tool,$(1),paths_$$*,env $$($(1)_VIEWS_ENV) MODE=$$(word 1,$$(subst _, ,$$*)) \
	  CORNER=$$(word 2,$$(subst _, ,$$*)) $(VIEWS_OPENROAD) flow/views_reports.tcl)

$(VIEWS_OUT)/$(1)/drop_%.png: $(VIEWS_SIGNOFF)/$(1)/ir/%.voltage.csv $(VIEWS_SIGNOFF)/$(1)/ir/VDD.log flow/drop_map.py
	@mkdir -p $$(dir $$@)
	$(PYTHON_EXE) flow/drop_map.py --voltages $$< --supply-log $(VIEWS_SIGNOFF)/$(1)/ir/VDD.log --net $$* --png $$@ \
	  --summary $(VIEWS_OUT)/$(1)/drop_$$*.txt

# sign-off's power over its workload window, each slice at the top counted
# at its own run's power
$(VIEWS_OUT)/$(1)/power_workload.txt: $(VIEWS_SIGNOFF)/$(1)/report.json
	@mkdir -p $$(dir $$@)
	$(PYTHON_EXE) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  [print("{:14s} {:9.3f} mW".format(name[:-9] or "total", figures[name])) for name in sorted(figures) \
	  if name.endswith("power_mw")]' \
	  $$< > $$@
	@cat $$@

$(1)_VIEW_FILES := $(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_OUT)/$(1)/$(1).spef $(VIEWS_OUT)/$(1)/$(1).lef \
  $(VIEWS_OUT)/$(1)/$(1).gds \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(corner).lib $(VIEWS_OUT)/$(1)/early/$(1)_$(corner).lib \
  $(VIEWS_OUT)/$(1)/check_$(corner).txt) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(1)/paths_$(mode)_$(corner).txt)) \
  $(foreach net,VDD VSS,$(VIEWS_OUT)/$(1)/drop_$(net).png) $(VIEWS_OUT)/$(1)/power_workload.txt
endef

$(eval $(call view_level,fd_slice,))
$(eval $(call view_level,fd_top,$(VIEWS_OUT)/fd_slice/fd_slice_%.lib $(VIEWS_OUT)/fd_slice/early/fd_slice_%.lib))

# the slice's abstract is the one that the top was built on (flow/abstract.tcl)
$(VIEWS_OUT)/fd_slice/fd_slice.lef: $(VIEWS_BUILD)/fd_slice/fd_slice.lef
	@mkdir -p $(dir $@)
	cp $< $@
$(VIEWS_OUT)/fd_slice/fd_slice.gds: $(VIEWS_BUILD)/fd_slice/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# the top's abstract
$(VIEWS_OUT)/fd_top/fd_top.lef: $(VIEWS_BUILD)/fd_top/final.odb $(VIEWS_BUILD)/fd_top/bumps.txt flow/views_lef.tcl \
  flow/load.tcl
	@mkdir -p $(dir $@)
	$(call run_tool,fd_top,views_lef,env $(fd_top_VIEWS_ENV) BUMP_FILE=$(VIEWS_BUILD)/fd_top/bumps.txt \
	  $(VIEWS_OPENROAD) flow/views_lef.tcl)
	@grep "^views:" $(VIEWS_OUT)/fd_top/views_lef.log

# The top's GDS holds the slice's, merged in by the gds stage. The slice cell
# there is compared with the slice's own GDS.
$(VIEWS_OUT)/fd_top/fd_top.gds: $(VIEWS_BUILD)/fd_top/final.gds $(VIEWS_BUILD)/fd_slice/final.gds tests/views/gds_check.py
	@mkdir -p $(dir $@)
	$(call run_tool,fd_top,gds_check,klayout -b -r tests/views/gds_check.py -rd top_gds=$< \
	  -rd slice_gds=$(VIEWS_BUILD)/fd_slice/final.gds -rd block=fd_slice -rd copies=4)
	@grep "^gds:" $(VIEWS_OUT)/fd_top/gds_check.log
	cp $< $@

# the own checks' power of both levels together, by run
$(VIEWS_OUT)/power.txt: $(VIEWS_POWER_REPORT)
	@mkdir -p $(dir $@)
	cp $< $@

views-slice: $(fd_slice_VIEW_FILES)
views-top: $(fd_top_VIEW_FILES) $(VIEWS_OUT)/power.txt
views: views-slice views-top

# A view and early view with one setup arc moved by 20 ps must fail the model
# check on that arc and for that reason.
views-rejects: $(VIEWS_OUT)/fd_slice/fd_slice_slow.lib $(VIEWS_OUT)/fd_slice/early/fd_slice_slow.lib
	@mkdir -p $(VIEWS_OUT)/rejects/early
	tclsh tests/cases/views_shifted_arc.tcl $< $(VIEWS_OUT)/rejects/fd_slice_slow.lib
	tclsh tests/cases/views_shifted_arc.tcl $(VIEWS_OUT)/fd_slice/early/fd_slice_slow.lib \
	  $(VIEWS_OUT)/rejects/early/fd_slice_slow.lib
	@if env $(fd_slice_VIEWS_ENV) CORNER=slow MODEL_LIB=$(VIEWS_OUT)/rejects/fd_slice_slow.lib \
	  EARLY_LIB=$(VIEWS_OUT)/rejects/early/fd_slice_slow.lib \
	  TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) REPORT=$(VIEWS_OUT)/rejects/check_slow.txt \
	  $(VIEWS_OPENROAD) tests/views/model_check.tcl > $(VIEWS_OUT)/rejects/check_slow.log 2>&1; then \
	  echo "views rejects: FAIL, the shifted arc passed"; exit 1; fi
	@grep "^model check" $(VIEWS_OUT)/rejects/check_slow.log
	@grep -q "^model check fd_slice slow: FAIL setup .* differs by +20" $(VIEWS_OUT)/rejects/check_slow.log || \
	  { echo "views rejects: FAIL, the check stopped for another reason"; exit 1; }
	@echo "views rejects: PASS, the shifted setup arc was rejected"
