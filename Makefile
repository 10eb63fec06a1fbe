THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

export FLOW_HOME
export TMPDIR ?= /tmp

LEVELS := fd_slice fd_top
RTL := rtl/fd_pkg.sv $(filter-out rtl/fd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
COMMON := flow/platform.tcl flow/load.tcl
KIT := $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl

.PHONY: all slice top ci-slice check model clean-slice clean-top FORCE
.DELETE_ON_ERROR:

all: slice top

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so stages rerun on content, not on dates.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_tool
	@echo "$(2) $(1)"
	@start=$$(date +%s); $(3) > $(dir $@)$(2).log 2>&1 || { tail -30 $(dir $@)$(2).log; echo "$(1) $(2) failed, see $(dir $@)$(2).log"; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(dir $@)runtimes.txt
endef

# level LEVEL, extra physical inputs
define level
$(1)_OUT := $(BUILD)/$(1)
$(1)_ENV := FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) BUILD_DIR=$(BUILD) THREADS=$(THREADS) \
  SDC_FILE=constraints/$(1).sdc
$(1)_OPENROAD := openroad -no_init -exit -threads $(THREADS)
$(1)_SETTINGS := flow/$(1).tcl $(COMMON)

$(BUILD)/$(1)/synth.stamp: $(RTL) flow/synth.tcl flow/sdffe_map.v flow/clock_gate_map.v flow/platform.tcl flow/$(1).tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	$$(call run_tool,$(1),synth,env $$($(1)_ENV) RTL_FILES="$(RTL)" yosys -c flow/synth.tcl)
	@cat $(BUILD)/$(1)/synth_cells.txt

$(BUILD)/$(1)/scan.stamp: $(BUILD)/$(1)/synth.v flow/scan_replace.tcl $$($(1)_SETTINGS) $(2) FORCE
	$$(stamp)
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.stamp
	$$(call run_tool,$(1),scan,env $$($(1)_ENV) NETLIST=$(BUILD)/$(1)/synth.v \
	  PLAIN_FLOPS=$(BUILD)/$(1)/plain_flops.txt $$($(1)_OPENROAD) flow/scan_replace.tcl)

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/scan.odb flow/floorplan.tcl flow/$(1)_macros.tcl \
  $$($(1)_SETTINGS) $(KIT) FORCE
	$$(stamp)
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call run_tool,$(1),floorplan,env $$($(1)_ENV) IN_DB=$(BUILD)/$(1)/scan.odb $$($(1)_OPENROAD) flow/floorplan.tcl)
	@cat $(BUILD)/$(1)/floorplan_report.txt

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/floorplan.odb flow/pdn.tcl flow/$(1)_grid.tcl $$($(1)_SETTINGS) FORCE
	$$(stamp)
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.stamp
	$$(call run_tool,$(1),pdn,env $$($(1)_ENV) IN_DB=$(BUILD)/$(1)/floorplan.odb $$($(1)_OPENROAD) flow/pdn.tcl)

$(BUILD)/$(1)/global.stamp: $(BUILD)/$(1)/pdn.odb flow/global_place.tcl constraints/$(1).sdc \
  $$($(1)_SETTINGS) $(KIT) FORCE
	$$(stamp)
$(BUILD)/$(1)/global.odb: $(BUILD)/$(1)/global.stamp
	$$(call run_tool,$(1),global_place,env $$($(1)_ENV) IN_DB=$(BUILD)/$(1)/pdn.odb $$($(1)_OPENROAD) flow/global_place.tcl)

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/global.odb flow/place.tcl constraints/$(1).sdc $$($(1)_SETTINGS) $(KIT) FORCE
	$$(stamp)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$$(call run_tool,$(1),place,env $$($(1)_ENV) IN_DB=$(BUILD)/$(1)/global.odb $$($(1)_OPENROAD) flow/place.tcl)
	@head -2 $(BUILD)/$(1)/place_report.txt

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/image.py
	$$(call run_tool,$(1),image,klayout -b -r flow/image.py -rd box_file=$(BUILD)/$(1)/place_boxes.txt \
	  -rd png_file=$$@ -rd width=$(3) -rd height=$(4))
endef

$(eval $(call level,fd_slice,,464,384))
$(eval $(call level,fd_top,$(BUILD)/fd_slice/fd_slice.lef $(BUILD)/fd_slice/fd_slice_slow.lib $(BUILD)/fd_slice/fd_slice_fast.lib,484,512))

# stages after placement: scan stitching, clock tree, routing, ECO, hand-off
BACKEND := flow/backend.tcl
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# backend LEVEL, macro LEFs, extra GDS, stage ahead of detailed routing, stage ahead
# of global routing, stage ahead of the final stage
define backend
$(BUILD)/$(1)/stitch.stamp: $(BUILD)/$(1)/place.odb flow/scan_stitch.tcl constraints/$(1).sdc $$($(1)_SETTINGS) FORCE
	$$(stamp)
$(BUILD)/$(1)/stitch.odb: $(BUILD)/$(1)/stitch.stamp
	$$(call run_tool,$(1),stitch,env $$($(1)_ENV) IN_DB=$(BUILD)/$(1)/place.odb $$($(1)_OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/stitch.odb flow/cts.tcl $(BACKEND) constraints/$(1).sdc $$($(1)_SETTINGS) FORCE
	$$(stamp)
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call run_tool,$(1),cts,env $$($(1)_ENV) IN_DB=$(BUILD)/$(1)/stitch.odb $$($(1)_OPENROAD) flow/cts.tcl)
	@cat $(BUILD)/$(1)/cts_slack.txt $(BUILD)/$(1)/cts_clock.txt | grep -v macro

$(BUILD)/$(1)/global_route.stamp: $(BUILD)/$(1)/$(5).odb flow/global_route.tcl flow/route_modes.tcl $(BACKEND) \
  constraints/$(1).sdc $$($(1)_SETTINGS) FORCE
	$$(stamp)
$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.stamp
	$$(call run_tool,$(1),global_route,env $$($(1)_ENV) IN_DB=$(BUILD)/$(1)/$(5).odb $$($(1)_OPENROAD) flow/global_route.tcl)
	@cat $(BUILD)/$(1)/route_global_slack.txt $(BUILD)/$(1)/route_repaired_slack.txt

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/$(4).odb flow/route.tcl $(BACKEND) $$($(1)_SETTINGS) FORCE
	$$(stamp)
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	$$(call run_tool,$(1),route,env $$($(1)_ENV) IN_DB=$(BUILD)/$(1)/$(4).odb $$($(1)_OPENROAD) flow/route.tcl)
	@grep "Number of violations" $(BUILD)/$(1)/route.log | tail -1

$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/route.odb flow/eco.tcl flow/extract.tcl $(BACKEND) constraints/$(1).sdc $$($(1)_SETTINGS) FORCE
	$$(stamp)
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	$$(call run_tool,$(1),eco,env $$($(1)_ENV) IN_DB=$(BUILD)/$(1)/route.odb $$($(1)_OPENROAD) flow/eco.tcl)
	@grep "^eco:" $(BUILD)/$(1)/eco.log
	@grep "Number of violations" $(BUILD)/$(1)/eco.log | tail -1

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/$(6).odb flow/final.tcl $(BACKEND) constraints/$(1).sdc $$($(1)_SETTINGS) FORCE
	$$(stamp)
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/final.stamp
	$$(call run_tool,$(1),final,env $$($(1)_ENV) IN_DB=$(BUILD)/$(1)/$(6).odb $$($(1)_OPENROAD) flow/final.tcl)
	@cat $(BUILD)/$(1)/final_slack.txt $(BUILD)/$(1)/final_clock.txt | grep -v macro

# the fakeregfile and fakeram macros have no layout and stay empty cells
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds.py $(CELL_GDS) $(3)
	$$(call run_tool,$(1),gds,env GDS_ALLOW_EMPTY='fake.*' klayout -b -r flow/gds.py -rd design=$(1) \
	  -rd in_def=$(BUILD)/$(1)/final.def -rd lefs="$(CELL_LEFS) $(2)" -rd gds_files="$(CELL_GDS) $(3)" \
	  -rd tech=$(BUILD)/$(1)/klayout.lyt -rd out=$$@)
	@grep "^gds:" $(BUILD)/$(1)/gds.log
endef

$(eval $(call backend,fd_slice,$(ASAP7)/lef/fakeram7_256x32.lef $(ASAP7)/lef/fakeregfile_64x64.lef,,global_route,cts,eco))
$(eval $(call backend,fd_top,$(ASAP7)/lef/fakeregfile_64x64.lef $(ASAP7)/lef/fakeregfile_128x64.lef \
  $(BUILD)/fd_slice/fd_slice.lef,$(BUILD)/fd_slice/final.gds,skew,tree_edit,trim))

# Top-only stages: STAGE, the stage it reads, its slack report, other inputs.
# The top's clock tree is edited after the tree stage (flow/tree_edit.tcl:
# the spine gate's register branch through a copy of the gate on the trunk
# where a trial of that edit raises the ingress-to-crossbar loop's slack,
# and far clock gates fed from beside them), the registers that fail setup on
# an early clock are moved behind one more tree buffer after global routing
# (flow/skew.tcl), and late port registers, hold under its target and the
# ECO stage's routing markers are mended on the routed database
# (flow/mend.tcl), and capture registers under the setup margin at SS take a
# faster flavour (flow/trim.tcl).
define top_stage
$(BUILD)/fd_top/$(1).stamp: $(BUILD)/fd_top/$(2).odb flow/$(1).tcl $(BACKEND) \
  constraints/fd_top.sdc $(fd_top_SETTINGS) $(4) FORCE
	$$(stamp)
$(BUILD)/fd_top/$(1).odb: $(BUILD)/fd_top/$(1).stamp
	$$(call run_tool,fd_top,$(1),env $$(fd_top_ENV) IN_DB=$(BUILD)/fd_top/$(2).odb $$(fd_top_OPENROAD) flow/$(1).tcl)
	@grep "^$(1):" $(BUILD)/fd_top/$(1).log
	@cat $(BUILD)/fd_top/$(3)
endef
$(eval $(call top_stage,tree_edit,cts,tree_edit_slack.txt))
$(eval $(call top_stage,skew,global_route,skew_repaired_slack.txt))
$(eval $(call top_stage,mend,eco,mend_slack.txt,flow/extract.tcl $(BUILD)/fd_slice/early/fd_slice_fast.lib))
$(eval $(call top_stage,trim,mend,trim_slack.txt,flow/extract.tcl))

# Slice views for the top, from the routed slice: the abstract, then a timing
# view a corner, each in a session of its own. The timing views are those of
# the hand-off (flow/views.tcl), which correct write_timing_model's checks
# without derates and its stale clock-to-output; the abstract script's own
# view of the slow corner is replaced.
$(BUILD)/fd_slice/abstract.stamp: $(BUILD)/fd_slice/final.odb $(BUILD)/fd_slice/final.spef flow/abstract.tcl \
  flow/views.tcl flow/views_common.tcl $(BACKEND) constraints/fd_slice.sdc $(fd_slice_SETTINGS) FORCE
	$(stamp)
SLICE_VIEWS := $(BUILD)/fd_slice/fd_slice.lef $(foreach corner,slow typical fast,$(BUILD)/fd_slice/fd_slice_$(corner).lib)
SLICE_VIEWS_ENV := IN_DB=$(BUILD)/fd_slice/final.odb SPEF_FILE=$(BUILD)/fd_slice/final.spef
$(SLICE_VIEWS) &: $(BUILD)/fd_slice/abstract.stamp
	$(call run_tool,fd_slice,abstract,env $(fd_slice_ENV) IN_DB=$(BUILD)/fd_slice/final.odb CORNER=slow \
	  $(fd_slice_OPENROAD) flow/abstract.tcl)
	$(call run_tool,fd_slice,views_slow,env $(fd_slice_ENV) $(SLICE_VIEWS_ENV) CORNER=slow \
	  $(fd_slice_OPENROAD) flow/views.tcl)
	$(call run_tool,fd_slice,views_typical,env $(fd_slice_ENV) $(SLICE_VIEWS_ENV) CORNER=typical \
	  $(fd_slice_OPENROAD) flow/views.tcl)
	$(call run_tool,fd_slice,views_fast,env $(fd_slice_ENV) $(SLICE_VIEWS_ENV) CORNER=fast \
	  $(fd_slice_OPENROAD) flow/views.tcl)

# targets by level and stage
STAGES := synth scan floorplan pdn global place stitch cts global_route route eco final
slice-synth: $(BUILD)/fd_slice/synth.v
slice-scan: $(BUILD)/fd_slice/scan.odb
slice-floorplan: $(BUILD)/fd_slice/floorplan.odb
slice-pdn: $(BUILD)/fd_slice/pdn.odb
slice-global: $(BUILD)/fd_slice/global.odb
slice-place: $(BUILD)/fd_slice/place.odb $(BUILD)/fd_slice/place.png
slice-stitch: $(BUILD)/fd_slice/stitch.odb
slice-cts: $(BUILD)/fd_slice/cts.odb
slice-global_route: $(BUILD)/fd_slice/global_route.odb
slice-route: $(BUILD)/fd_slice/route.odb
slice-eco: $(BUILD)/fd_slice/eco.odb
slice-final: $(BUILD)/fd_slice/final.odb $(BUILD)/fd_slice/final.gds
slice-abstract: $(SLICE_VIEWS)
top-synth: $(BUILD)/fd_top/synth.v
top-scan: $(BUILD)/fd_top/scan.odb
top-floorplan: $(BUILD)/fd_top/floorplan.odb
top-pdn: $(BUILD)/fd_top/pdn.odb
top-global: $(BUILD)/fd_top/global.odb
top-place: $(BUILD)/fd_top/place.odb $(BUILD)/fd_top/place.png
top-stitch: $(BUILD)/fd_top/stitch.odb
top-cts: $(BUILD)/fd_top/cts.odb
top-global_route: $(BUILD)/fd_top/global_route.odb
top-tree_edit: $(BUILD)/fd_top/tree_edit.odb
top-skew: $(BUILD)/fd_top/skew.odb
top-route: $(BUILD)/fd_top/route.odb
top-eco: $(BUILD)/fd_top/eco.odb
top-mend: $(BUILD)/fd_top/mend.odb
top-trim: $(BUILD)/fd_top/trim.odb
top-final: $(BUILD)/fd_top/final.odb $(BUILD)/fd_top/final.gds
slice: slice-final slice-abstract
top: top-final
ci-slice: slice-global

.PHONY: $(foreach stage,$(STAGES),slice-$(stage) top-$(stage)) slice-abstract top-tree_edit top-skew top-mend top-trim

check:
	bash tests/check.sh

# Murphi models and the crossbar cycle model, outside CI
model:
	$(MAKE) -C model model

clean-slice:
	rm -rf $(BUILD)/fd_slice
clean-top:
	rm -rf $(BUILD)/fd_top

# static IR estimate on the placed databases
$(BUILD)/fd_slice/ir.txt: $(BUILD)/fd_slice/place.odb flow/ir.tcl constraints/fd_slice.sdc $(fd_slice_SETTINGS)
	$(call run_tool,fd_slice,ir,env $(fd_slice_ENV) IN_DB=$(BUILD)/fd_slice/place.odb $(fd_slice_OPENROAD) flow/ir.tcl)
$(BUILD)/fd_top/ir.txt: $(BUILD)/fd_top/place.odb $(BUILD)/fd_slice/ir.txt flow/ir.tcl constraints/fd_top.sdc \
  $(fd_top_SETTINGS)
	$(call run_tool,fd_top,ir,env $(fd_top_ENV) IN_DB=$(BUILD)/fd_top/place.odb $(fd_top_OPENROAD) flow/ir.tcl)
slice-ir: $(BUILD)/fd_slice/ir.txt
	@cat $<
top-ir: $(BUILD)/fd_top/ir.txt
	@cat $<

.PHONY: slice-ir top-ir

# later stages and own sign-off checks
include $(sort $(wildcard mk/*.mk))

# pictures of the routed levels
$(BUILD)/fd_slice/final.png: $(BUILD)/fd_slice/final.gds flow/gds_image.py
	$(call run_tool,fd_slice,final_image,klayout -b -r flow/gds_image.py -rd gds_file=$< -rd png_file=$@ -rd width=480 -rd height=391)
$(BUILD)/fd_top/final.png: $(BUILD)/fd_top/final.gds flow/gds_image.py
	$(call run_tool,fd_top,final_image,klayout -b -r flow/gds_image.py -rd gds_file=$< -rd png_file=$@ -rd width=484 -rd height=510)
slice-image: $(BUILD)/fd_slice/final.png
top-image: $(BUILD)/fd_top/final.png
.PHONY: slice-image top-image
