# Layout flow, synthesis to GDS and hand-off views, for the slice and the top.
# Each stage reads the previous stage's database and writes its own under
# build/LEVEL. A stage reruns only when the content of its inputs changes:
# its stamp (.sha256) holds a hash of the input files, the settings and the
# tool versions, and is compared before the tool is started.

BUILD ?= build
ASAP7 ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(ASAP7)/lib/NLDM

# libraries
VT_FLAVOURS := LVT RVT SLVT
STD_LIBS := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SLICE_VIEWS := $(BUILD)/snr_slice/views
snr_slice_MACRO_LIBS := $(foreach m,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(LIB_DIR)/$(m).lib)
snr_engine_MACRO_LIBS := $(foreach m,fakeregfile_128x64 fakeram7_64x28 fakeram7_256x34,$(LIB_DIR)/$(m).lib) \
  $(SLICE_VIEWS)/snr_slice.lib

# Flops map to DFFHQN, whose scan twin SDFH is swapped in after the
# floorplan. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
SDC_HELPER_DIR := /opt/signoff

# sources and constraints
rtl_order = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
snr_slice_RTL ?= $(call rtl_order,$(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv)))
snr_engine_RTL ?= $(call rtl_order,$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))
snr_slice_SDC ?= constraints/snr_slice.func.sdc
snr_engine_SDC ?= constraints/snr_engine.func.sdc
# The repairs after the clock tree time function and test at once.
snr_slice_REPAIR_SDC ?= flow/snr_slice.repair.sdc
snr_engine_REPAIR_SDC ?= flow/snr_engine.repair.sdc
snr_slice_SDC_FILES = $(sort $(snr_slice_SDC) $(snr_slice_REPAIR_SDC) $(wildcard constraints/snr_slice.*.sdc))
snr_engine_SDC_FILES = $(sort $(snr_engine_SDC) $(snr_engine_REPAIR_SDC) $(wildcard constraints/snr_engine.*.sdc))
snr_slice_CLOCKS := clk
snr_engine_CLOCKS := clk jtag_tck
snr_engine_BLOCK_VIEWS := $(SLICE_VIEWS)
snr_engine_VIEW_FILES := $(SLICE_VIEWS)/snr_slice.lef $(SLICE_VIEWS)/snr_slice.lib $(SLICE_VIEWS)/snr_slice_fast.lib \
  $(SLICE_VIEWS)/snr_slice.arrival

FLOW_COMMON := flow/common.tcl flow/extract.tcl flow/scan_reorder.tcl flow/spares.tcl flow/quiet_nets.tcl \
  tools/layout_hooks.tcl

# routed parasitics, by OpenROAD's extraction as in sign-off
EXTRACTOR = openroad -threads $(THREADS) -no_init -exit $(CURDIR)/flow/extract.tcl

# GDS merge in KLayout: the kit's cells and, at the top, the routed slice.
# The SRAMs have no layout and stay black boxes.
GDS_MERGE := flow/gds_merge.py
CELL_LAYOUTS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
snr_slice_LEFS := $(CELL_LEFS) $(foreach m,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(ASAP7)/lef/$(m).lef)
snr_engine_LEFS := $(CELL_LEFS) $(foreach m,fakeregfile_128x64 fakeram7_64x28 fakeram7_256x34,$(ASAP7)/lef/$(m).lef) \
  $(SLICE_VIEWS)/snr_slice.lef
snr_engine_GDS_LAYOUTS := $(BUILD)/snr_slice/final.gds
PICTURE_WIDTH ?= 800

# $(call gds_merge,def,lefs,layouts,gds)
gds_merge = klayout -zz -r $(GDS_MERGE) -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd def=$(1) \
  -rd lefs="$(2)" -rd layouts="$(3)" -rd empty="fake.*" -rd out=$(4)

FORCE:
.PHONY: FORCE

# $(call stamped,stamp,input files,words,command,log)
# Runs the command unless the target exists and the hash of the inputs and
# the command line equals the stamp. The stamp is written only after the
# command succeeds.
define stamped
	@mkdir -p $(dir $(1)) $(dir $(5))
	@{ echo '$(3)'; echo '$(strip $(4))'; echo '$(TOOL_VERSIONS)'; sha256sum $(2) /dev/null; } | sha256sum | cut -d' ' -f1 > $(1).new
	@if [ -f $@ ] && cmp -s $(1).new $(1); then \
	  rm -f $(1).new; echo "$@: inputs unchanged"; \
	else \
	  rm -f $(1); echo "$@: running, log in $(5)"; start=$$(date +%s); \
	  if ( $(4) ) > $(5) 2>&1; then \
	    mv $(1).new $(1); echo "$@: done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    rm -f $(1).new; tail -20 $(5); echo "$@: failed, see $(5)"; exit 1; \
	  fi; \
	fi
endef

# $(call layout_stage,level,number,stage,previous output[,constraints variable])
define layout_stage
$(BUILD)/$(1)/$(2)_$(3).odb: $(4) flow/$(3).tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC_FILES) $$($(1)_VIEW_FILES) FORCE
	$$(call stamped,$(BUILD)/$(1)/$(2)_$(3).sha256,$$(filter-out FORCE,$$^),$(1) $(3),\
	  LEVEL=$(1) STAGE_INPUT=$(4) STAGE_OUTPUT=$$@ SDC=$$($(or $(5),$(1)_SDC)) BLOCK_VIEWS=$$($(1)_BLOCK_VIEWS) DONT_USE="$(DONT_USE_CELLS)" EXTRACTOR="$(EXTRACTOR)" \
	  $$(call place_route,flow/$(3).tcl),$(BUILD)/$(1)/logs/$(2)_$(3).log)
endef

define level_rules
$(BUILD)/$(1)/1_synth.v: $$($(1)_RTL) $$($(1)_SDC_FILES) $$($(1)_MACRO_LIBS) $(SYNTHESIS_SCRIPT) FORCE
	$$(call stamped,$(BUILD)/$(1)/1_synth.sha256,$$(filter-out FORCE,$$^),$(1) $(STD_LIBS) $$($(1)_MACRO_LIBS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL),\
	  $$(call synthesize,$(1),$$($(1)_RTL),$(STD_LIBS) $$($(1)_MACRO_LIBS),$$($(1)_SDC),$$@,$(BUILD)/$(1)/reports,\
	  $$(call synthesis_hints,$(BUILD)/$(1)/hints)),$(BUILD)/$(1)/logs/1_synth.log)

$(call layout_stage,$(1),2,floorplan,$(BUILD)/$(1)/1_synth.v)
$(call layout_stage,$(1),3,power_grid,$(BUILD)/$(1)/2_floorplan.odb)
$(call layout_stage,$(1),4,scan_swap,$(BUILD)/$(1)/3_power_grid.odb)
$(call layout_stage,$(1),5,taps,$(BUILD)/$(1)/4_scan_swap.odb)
$(call layout_stage,$(1),6,global_place,$(BUILD)/$(1)/5_taps.odb)
$(call layout_stage,$(1),7,scan_stitch,$(BUILD)/$(1)/6_global_place.odb)
$(call layout_stage,$(1),8,repair,$(BUILD)/$(1)/7_scan_stitch.odb)
$(call layout_stage,$(1),9,detail_place,$(BUILD)/$(1)/8_repair.odb)

$(call layout_stage,$(1),10,cts,$(BUILD)/$(1)/9_detail_place.odb)
$(call layout_stage,$(1),11,cts_repair,$(BUILD)/$(1)/10_cts.odb,$(1)_REPAIR_SDC)
$(call layout_stage,$(1),12,global_route,$(BUILD)/$(1)/11_cts_repair.odb,$(1)_REPAIR_SDC)
$(call layout_stage,$(1),13,detail_route,$(BUILD)/$(1)/12_global_route.odb,$(1)_REPAIR_SDC)
$(call layout_stage,$(1),14,eco,$(BUILD)/$(1)/13_detail_route.odb,$(1)_REPAIR_SDC)
$(call layout_stage,$(1),15,fill,$(BUILD)/$(1)/14_eco.odb,$(1)_REPAIR_SDC)
$(call layout_stage,$(1),16,final,$(BUILD)/$(1)/15_fill.odb,$(1)_REPAIR_SDC)

# DEF and netlist that stages 6, 7 and 9 write beside their database
$(foreach stage,6_global_place 7_scan_stitch 9_detail_place,\
$(BUILD)/$(1)/$(stage).def $(BUILD)/$(1)/$(stage).v: $(BUILD)/$(1)/$(stage).odb ;
)

# DEF, netlist and parasitics of the final database
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/16_final.odb ;

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(GDS_MERGE) $$($(1)_GDS_LAYOUTS) FORCE
	$$(call stamped,$(BUILD)/$(1)/final_gds.sha256,$$(filter-out FORCE,$$^),$(1) gds,\
	  $$(call gds_merge,$$<,$$($(1)_LEFS),$(CELL_LAYOUTS) $$($(1)_GDS_LAYOUTS),$$@),$(BUILD)/$(1)/logs/17_gds.log)

$(BUILD)/$(1)/layout.png: $(BUILD)/$(1)/final.gds flow/picture.py
	$$(call stamped,$(BUILD)/$(1)/layout_png.sha256,$$^,$(1) picture,\
	  klayout -zz -r flow/picture.py -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd gds=$$< -rd out=$$@ -rd width=$(PICTURE_WIDTH),$(BUILD)/$(1)/logs/18_picture.log)

.PHONY: $(1)-synth $(1)-place $(1)-route $(1)-gds $(1)-check
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-place: $(BUILD)/$(1)/9_detail_place.odb
$(1)-route: $(BUILD)/$(1)/16_final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/layout.png
$(1)-check: $(BUILD)/$(1)/9_detail_place.odb
	LEVEL=$(1) STAGE_INPUT=$$< STAGE_OUTPUT=$(BUILD)/$(1)/check.odb SDC=$$($(1)_SDC) \
	  BLOCK_VIEWS=$$($(1)_BLOCK_VIEWS) $$(call place_route,scripts/check_floorplan.tcl)
endef

$(eval $(call level_rules,snr_slice))
$(eval $(call level_rules,snr_engine))

# Hand-off views of the routed slice and top, under build/LEVEL/views. The
# timing models come from one corner a session, from an SDC with every clock
# and without the driving cell, and the top's read the slice's model of the
# same corner. The slice's slow model stands beside its LEF, where the top's
# flow reads it. Every view is stamped like a stage.
VIEW_LEVELS := snr_slice snr_engine
VIEW_MODES := func mbist shift capture
VIEW_CORNERS := SS TT FF
snr_slice_FINAL := $(BUILD)/snr_slice
snr_slice_FINAL_DATABASE := $(BUILD)/snr_slice/16_final.odb
snr_engine_FINAL := $(BUILD)/snr_engine
snr_engine_FINAL_DATABASE := $(BUILD)/snr_engine/16_final.odb
snr_slice_VIEWS := $(SLICE_VIEWS)
snr_engine_VIEWS := $(snr_engine_FINAL)/views
snr_engine_VIEW_BLOCKS := $(SLICE_VIEWS)/snr_slice.lib $(SLICE_VIEWS)/snr_slice_typical.lib $(SLICE_VIEWS)/snr_slice_fast.lib

# The top's abstract takes its bump footprints from the power grid's table.
snr_engine_ABSTRACT_INPUTS := $(BUILD)/snr_engine/reports/bumps.txt
$(BUILD)/snr_engine/reports/bumps.txt: $(BUILD)/snr_engine/3_power_grid.odb ;

# $(call view_copy,key,view,source,name)
define view_copy
$(2): $(3) FORCE
	$$(call stamped,$($(1)_FINAL)/views_$(4).sha256,$(3),$(1) view $(4),\
	  mkdir -p $$(@D) && cp $(3) $$@,$($(1)_FINAL)/logs/19_views_$(4).log)
endef

# $(call view_model,level,model suffix,corner,name[,key])
define view_model
$($(or $(5),$(1))_VIEWS)/$(1)$(2).lib: $($(or $(5),$(1))_VIEW_INPUTS) flow/abstract.tcl constraints/$(1).views.sdc $(SDC_HELPER_DIR)/sdc.tcl FORCE
	$$(call stamped,$($(or $(5),$(1))_FINAL)/views_$(4).sha256,$$(filter-out FORCE,$$^),$(1) timing model $(4),\
	  LEVEL=$(1) CORNER=$(3) STAGE_INPUT=$$< STAGE_OUTPUT=$$@ SDC=constraints/$(1).views.sdc SDC_HELPER=$(SDC_HELPER_DIR)/sdc.tcl \
	  BLOCK_VIEWS=$($(1)_BLOCK_VIEWS) REPORTS=$($(or $(5),$(1))_FINAL)/reports \
	  $$(call place_route,flow/abstract.tcl),$($(or $(5),$(1))_FINAL)/logs/19_views_$(4).log)
endef

# $(call view_constraints,level,mode[,key])
define view_constraints
$($(or $(3),$(1))_VIEWS)/$(1).$(2).sdc: $($(or $(3),$(1))_VIEW_INPUTS) flow/views_sdc.tcl $(filter-out %.views.sdc,$(wildcard constraints/$(1).*.sdc)) \
  $(SDC_HELPER_DIR)/sdc.tcl FORCE
	$$(call stamped,$($(or $(3),$(1))_FINAL)/views_$(2)_sdc.sha256,$$(filter-out FORCE,$$^),$(1) constraints $(2),\
	  LEVEL=$(1) STAGE_INPUT=$$< STAGE_OUTPUT=$$@ SDC=constraints/$(1).$(2).sdc \
	  BLOCK_VIEWS=$($(1)_BLOCK_VIEWS) REPORTS=$($(or $(3),$(1))_FINAL)/reports \
	  $$(call place_route,flow/views_sdc.tcl),$($(or $(3),$(1))_FINAL)/logs/19_views_$(2).log)
endef

# layout, netlist, abstract with the slow model, the other two models,
# parasitics under each corner's name and the constraints of every mode
# $(call view_rules,level[,key]): the key names the variables of a second
# layout of one level
define view_rules
$(or $(2),$(1))_VIEW_INPUTS := $($(or $(2),$(1))_FINAL_DATABASE) $($(or $(2),$(1))_FINAL)/final.spef flow/$(1).tcl $(FLOW_COMMON) $($(or $(2),$(1))_VIEW_BLOCKS)
$(or $(2),$(1))_HANDOFF := $(foreach view,.gds .v .lef .lib _typical.lib _fast.lib .arrival _typical.arrival _fast.arrival \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=.%.sdc) _spares.txt,\
  $($(or $(2),$(1))_VIEWS)/$(1)$(view))

$$(eval $$(call view_copy,$(or $(2),$(1)),$($(or $(2),$(1))_VIEWS)/$(1).gds,$($(or $(2),$(1))_FINAL)/final.gds,gds))
$$(eval $$(call view_copy,$(or $(2),$(1)),$($(or $(2),$(1))_VIEWS)/$(1).v,$($(or $(2),$(1))_FINAL)/final.v,netlist))
$$(foreach corner,$(VIEW_CORNERS),\
  $$(eval $$(call view_copy,$(or $(2),$(1)),$($(or $(2),$(1))_VIEWS)/$(1)_$$(corner).spef,$($(or $(2),$(1))_FINAL)/final.spef,spef_$$(corner))))

$($(or $(2),$(1))_VIEWS)/$(1).lef: $$($(or $(2),$(1))_VIEW_INPUTS) flow/abstract.tcl constraints/$(1).views.sdc $(SDC_HELPER_DIR)/sdc.tcl $($(or $(2),$(1))_ABSTRACT_INPUTS) FORCE
	$$(call stamped,$($(or $(2),$(1))_FINAL)/views_slow.sha256,$$(filter-out FORCE,$$^),$(1) abstract,\
	  LEVEL=$(1) STAGE_INPUT=$$< STAGE_OUTPUT=$$@ SDC=constraints/$(1).views.sdc SDC_HELPER=$(SDC_HELPER_DIR)/sdc.tcl \
	  BLOCK_VIEWS=$($(1)_BLOCK_VIEWS) REPORTS=$($(or $(2),$(1))_FINAL)/reports \
	  $$(call place_route,flow/abstract.tcl),$($(or $(2),$(1))_FINAL)/logs/19_views_slow.log)
$($(or $(2),$(1))_VIEWS)/$(1).lib $($(or $(2),$(1))_VIEWS)/$(1).arrival: $($(or $(2),$(1))_VIEWS)/$(1).lef
$($(or $(2),$(1))_VIEWS)/$(1)_typical.arrival: $($(or $(2),$(1))_VIEWS)/$(1)_typical.lib
$($(or $(2),$(1))_VIEWS)/$(1)_fast.arrival: $($(or $(2),$(1))_VIEWS)/$(1)_fast.lib

# every spare cell with its kind, location and tie nets, from the final DEF
$($(or $(2),$(1))_VIEWS)/$(1)_spares.txt: $($(or $(2),$(1))_FINAL)/final.def scripts/spares.py scripts/def_reader.py $($(1)_LEFS) FORCE
	$$(call stamped,$($(or $(2),$(1))_FINAL)/views_spares.sha256,$$(filter-out FORCE,$$^),$(1) spares,\
	  mkdir -p $$(@D) && python3 scripts/spares.py table --def $$< --lefs $($(1)_LEFS) --out $$@,$($(or $(2),$(1))_FINAL)/logs/19_views_spares.log)

$$(eval $$(call view_model,$(1),_typical,TT,typical,$(or $(2),$(1))))
$$(eval $$(call view_model,$(1),_fast,FF,fast,$(or $(2),$(1))))
$$(foreach mode,$(VIEW_MODES),$$(eval $$(call view_constraints,$(1),$$(mode),$(or $(2),$(1)))))
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

# release listing of both levels' views
VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$($(level)_HANDOFF))
$(BUILD)/views.txt: $(VIEW_FILES) scripts/views_list.py FORCE
	$(call stamped,$(BUILD)/views.sha256,$(filter-out FORCE,$^),views list,\
	  python3 scripts/views_list.py $@ $(VIEW_FILES),$(BUILD)/views.log)

.PHONY: views views-list slice-views engine-views
views: slice-views engine-views views-list
views-list: $(BUILD)/views.txt
slice-views: $(snr_slice_HANDOFF)
engine-views: $(snr_engine_HANDOFF)

.PHONY: flow-slice flow-engine flow
flow-slice: snr_slice-place
flow-engine: snr_engine-place
flow: flow-slice flow-engine

# Both levels to GDS with their views, then the whole sign-off of the slice
# and of the top, one after the other, with their figures recorded in
# runs/signoff.csv, the project's own checks on the final layouts with their
# failing cases, the DRC markers, cell counts and drop maps, and the
# crosstalk bound, glitch estimate and exposure. The flat top takes about
# 160,000 cells, and sign-off runs it with fewer jobs to stay within memory.
SIGNOFF_JOBS ?= 4
SIGNOFF_JOBS_TOP ?= 2
.PHONY: signoff
signoff: snr_slice-gds views snr_engine-gds
	@status=0; \
	signoff run signoff/snr_slice.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/snr_engine.toml -j $(SIGNOFF_JOBS_TOP) --record || status=1; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory check-drc-markers CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory check-cases-layout CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory cell-kinds drop-maps CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory crosstalk CHECK_STAGE=final || status=1; \
	exit $$status

# Cell counts at the first synthesis for both lane counts. The parameter is
# set for these runs alone; the RTL keeps its default.
LANE_COUNTS := 8 4
.PHONY: count-lanes
count-lanes: $(foreach n,$(LANE_COUNTS),$(BUILD)/snr_slice/lanes_$(n)/1_synth.v)
	@for n in $(LANE_COUNTS); do \
	  printf 'MERGE_LANES=%s: ' $$n; grep -E '^(cells|registers|area)' $(BUILD)/snr_slice/lanes_$$n/reports/synth_results.txt | tr '\n' ' '; echo; \
	done

$(BUILD)/snr_slice/lanes_%/1_synth.v: $(snr_slice_RTL) $(snr_slice_SDC_FILES) $(snr_slice_MACRO_LIBS) $(SYNTHESIS_SCRIPT) FORCE
	$(call stamped,$(BUILD)/snr_slice/lanes_$*/1_synth.sha256,$(filter-out FORCE,$^),lanes $*,\
	  $(call synthesize,snr_slice,$(snr_slice_RTL),$(STD_LIBS) $(snr_slice_MACRO_LIBS),$(snr_slice_SDC),$@,$(BUILD)/snr_slice/lanes_$*/reports,\
	  $(call synthesis_parameter,MERGE_LANES=$*)),$(BUILD)/snr_slice/lanes_$*/logs/1_synth.log)

# CI: the slice through global placement and scan stitching, then its
# constraint, macro and supply checks, and the floorplan check with its
# failing case
.PHONY: ci-flow check-floorplan-case
ci-flow: $(BUILD)/snr_slice/7_scan_stitch.odb check-floorplan-case
	LEVEL=snr_slice STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD)/snr_slice/ci.odb SDC=$(snr_slice_SDC) \
	  $(call place_route,flow/ci_checks.tcl)
	LEVEL=snr_slice STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD)/snr_slice/check.odb SDC=$(snr_slice_SDC) \
	  $(call place_route,scripts/check_floorplan.tcl)

check-floorplan-case: $(BUILD)/snr_slice/7_scan_stitch.odb
	@if LEVEL=snr_slice STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD)/snr_slice/case.odb SDC=$(snr_slice_SDC) \
	  CHECK_CASE=tests/cases/floorplan_flipped_sram.tcl \
	  $(call place_route,scripts/check_floorplan.tcl) > $(BUILD)/snr_slice/logs/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep 'FAIL .* orientation R0, planned MY' $(BUILD)/snr_slice/logs/check_floorplan_case.log
	@grep 'FAIL no cell within' $(BUILD)/snr_slice/logs/check_floorplan_case.log
	@echo "check_floorplan failed the bad case on both of its faults"
