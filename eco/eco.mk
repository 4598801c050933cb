# Release 1.3: the counters' read clear, as a functional ECO on the routed top
# of release 1.2. The frozen RTL and bench stay as they are. The patches in
# eco/ are applied to a copy under build/eco/source, which the ECO's
# synthesis, bench and sign-off read.

ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := eco/snr_engine_eco.json

# patched copy of the RTL and bench
$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(snr_slice_RTL) $(snr_engine_RTL) $(wildcard tb/*.sv) FORCE
	$(call stamped,$(ECO_BUILD)/source.sha256,$(filter-out FORCE,$^),eco source,\
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do echo "applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done && \
	  touch $@,$(ECO_BUILD)/logs/0_source.log)

.PHONY: eco-source eco-bench
eco-source: $(ECO_SOURCE)/applied

# every run of the ECO's bench, as make bench runs the frozen one
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "~") for p in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')

eco-bench: $(ECO_SOURCE)/applied
	@mkdir -p $(ECO_BUILD)/bench
	@fails=0; for run in $(ECO_BENCH_RUNS); do \
	  args=$${run//\~/ }; name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	  if $(call simulate_bench,$(ECO_DESIGN),$(ECO_BUILD)/bench/$$name,$$args) > $(ECO_BUILD)/bench/$$name.log 2>&1 \
	     && tail -1 $(ECO_BUILD)/bench/$$name.log | grep -qx 'BENCH PASS'; then \
	    echo "pass $$args"; else echo "FAIL $$args ($(ECO_BUILD)/bench/$$name.log)"; fails=$$((fails+1)); fi; \
	done; test $$fails -eq 0

# synthesis of the patched top, with the frozen top's script, libraries and
# constraints; this netlist is what the ECO carries into the routed database
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(snr_engine_RTL))

$(ECO_RTL): $(ECO_SOURCE)/applied ;

$(ECO_BUILD)/snr_engine/1_synth.v: $(ECO_SOURCE)/applied $(snr_engine_SDC_FILES) $(snr_engine_MACRO_LIBS) $(SYNTHESIS_SCRIPT) FORCE
	$(call stamped,$(ECO_BUILD)/snr_engine/1_synth.sha256,$(filter-out FORCE,$^) $(ECO_RTL),eco snr_engine $(STD_LIBS) $(snr_engine_MACRO_LIBS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL),\
	  $(call synthesize,snr_engine,$(ECO_RTL),$(STD_LIBS) $(snr_engine_MACRO_LIBS),$(snr_engine_SDC),$@,$(ECO_BUILD)/snr_engine/reports,\
	  $(call synthesis_hints,$(ECO_BUILD)/snr_engine/hints)),$(ECO_BUILD)/snr_engine/logs/1_synth.log)

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/snr_engine/1_synth.v

# registers whose function the patch changes, by an equivalence check of the
# two synthesized netlists
ECO_CLOCKS := clk jtag_tck scan_clk_top

$(ECO_BUILD)/snr_engine/changed_points.txt: $(BUILD)/snr_engine/1_synth.v $(ECO_BUILD)/snr_engine/1_synth.v tools/changed_points.sh
	$(call stamped,$(ECO_BUILD)/snr_engine/changed_points.sha256,$^,eco changed points $(ECO_CLOCKS),\
	  $(call changed_points,snr_engine,$(BUILD)/snr_engine/1_synth.v,$(ECO_BUILD)/snr_engine/1_synth.v,\
	    $(STD_LIBS) $(snr_engine_MACRO_LIBS),$(ECO_CLOCKS),$(ECO_BUILD)/snr_engine/changed_points,$@),\
	  $(ECO_BUILD)/snr_engine/logs/2_changed_points.log)

# Their logic cones in the patched netlist, less the logic that the frozen
# layout already holds, as cells and connections for the layout. Frozen
# logic is reused where its structure matches. Matching by function over
# random vectors and the equivalence check's witnesses (ECO_MATCH=function)
# reuses more, but hangs the new cones on frozen gates that may not be
# resized, and missed setup by 23 ps.
ECO_MATCH ?= structure

$(ECO_BUILD)/snr_engine/cones.tcl: $(BUILD)/snr_engine/1_synth.v $(ECO_BUILD)/snr_engine/1_synth.v $(BUILD)/snr_engine/final.v \
  $(ECO_BUILD)/snr_engine/changed_points.txt scripts/eco_cones.py
	$(call stamped,$(ECO_BUILD)/snr_engine/cones.sha256,$^,eco cones $(ECO_MATCH),\
	  python3 scripts/eco_cones.py --old $(BUILD)/snr_engine/1_synth.v --new $(ECO_BUILD)/snr_engine/1_synth.v \
	    --layout $(BUILD)/snr_engine/final.v --libs $(STD_LIBS) $(snr_engine_MACRO_LIBS) \
	    --points $(ECO_BUILD)/snr_engine/changed_points.txt --match $(ECO_MATCH) \
	    --witnesses $(ECO_BUILD)/snr_engine/changed_points/report.json \
	    --prefix eco13_ --tcl $@ --report $(ECO_BUILD)/snr_engine/reports/cones.txt,\
	  $(ECO_BUILD)/snr_engine/logs/3_cones.log)

# The ECO on the top's final database of release 1.2: the patched cones
# placed into the gaps with every frozen cell held, repaired, routed
# incrementally and filled. The final stage then writes the netlist, DEF
# and parasitics as the frozen flow's does.
ECO_LAYOUT_ENV = LEVEL=snr_engine SDC=$(snr_engine_REPAIR_SDC) BLOCK_VIEWS=$(snr_engine_BLOCK_VIEWS) \
  DONT_USE="$(DONT_USE_CELLS)" EXTRACTOR="$(EXTRACTOR)"

$(ECO_BUILD)/snr_engine/17_functional_eco.odb: $(BUILD)/snr_engine/16_final.odb $(ECO_BUILD)/snr_engine/cones.tcl \
  flow/functional_eco.tcl flow/snr_engine.tcl $(FLOW_COMMON) $(snr_engine_SDC_FILES) $(snr_engine_VIEW_FILES) FORCE
	$(call stamped,$(ECO_BUILD)/snr_engine/17_functional_eco.sha256,$(filter-out FORCE,$^),eco snr_engine functional_eco,\
	  $(ECO_LAYOUT_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ ECO_CONES=$(ECO_BUILD)/snr_engine/cones.tcl \
	  $(call place_route,flow/functional_eco.tcl),$(ECO_BUILD)/snr_engine/logs/17_functional_eco.log)

$(ECO_BUILD)/snr_engine/18_final.odb: $(ECO_BUILD)/snr_engine/17_functional_eco.odb flow/final.tcl flow/snr_engine.tcl \
  $(FLOW_COMMON) $(snr_engine_SDC_FILES) $(snr_engine_VIEW_FILES) FORCE
	$(call stamped,$(ECO_BUILD)/snr_engine/18_final.sha256,$(filter-out FORCE,$^),eco snr_engine final,\
	  $(ECO_LAYOUT_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ $(call place_route,flow/final.tcl),$(ECO_BUILD)/snr_engine/logs/18_final.log)

$(ECO_BUILD)/snr_engine/final.def $(ECO_BUILD)/snr_engine/final.v $(ECO_BUILD)/snr_engine/final.spef: $(ECO_BUILD)/snr_engine/18_final.odb ;

$(ECO_BUILD)/snr_engine/final.gds: $(ECO_BUILD)/snr_engine/final.def $(GDS_MERGE) $(snr_engine_GDS_LAYOUTS) FORCE
	$(call stamped,$(ECO_BUILD)/snr_engine/final_gds.sha256,$(filter-out FORCE,$^),eco snr_engine gds,\
	  $(call gds_merge,$<,$(snr_engine_LEFS),$(CELL_LAYOUTS) $(snr_engine_GDS_LAYOUTS),$@),$(ECO_BUILD)/snr_engine/logs/19_gds.log)

$(ECO_BUILD)/snr_engine/layout.png: $(ECO_BUILD)/snr_engine/final.gds flow/picture.py
	$(call stamped,$(ECO_BUILD)/snr_engine/layout_png.sha256,$^,eco snr_engine picture,\
	  klayout -zz -r flow/picture.py -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd gds=$< -rd out=$@ -rd width=$(PICTURE_WIDTH),$(ECO_BUILD)/snr_engine/logs/20_picture.log)

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_BUILD)/snr_engine/18_final.odb
eco-gds: $(ECO_BUILD)/snr_engine/final.gds $(ECO_BUILD)/snr_engine/layout.png

# the ECO's routed netlist against the patched RTL
.PHONY: eco-equivalence
eco-equivalence: $(ECO_BUILD)/snr_engine/final.v $(ECO_BUILD)/snr_engine/1_synth.v
	$(call check_equivalence_hinted,snr_engine,$(ECO_BUILD)/snr_engine/final.v,$(ECO_BUILD)/snr_engine/equivalence,\
	  $(ECO_BUILD)/snr_engine/hints,$(ECO_RTL))

# The same check on the frozen top's netlist must fail: it lacks the patch.
.PHONY: eco-equivalence-case
eco-equivalence-case: $(BUILD)/snr_engine/final.v $(ECO_BUILD)/snr_engine/1_synth.v
	@mkdir -p $(ECO_BUILD)/snr_engine/logs
	@status=0; $(call check_equivalence_hinted,snr_engine,$(BUILD)/snr_engine/final.v,$(ECO_BUILD)/snr_engine/equivalence_case,\
	  $(ECO_BUILD)/snr_engine/hints,$(ECO_RTL)) > $(ECO_BUILD)/snr_engine/logs/equivalence_case.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence found the frozen top unlike the patched RTL, as it must"; \
	else echo "equivalence gave exit $$status on the frozen top, expected 1 (not equal)"; exit 1; fi

# the bump table of the frozen power grid, for the top's abstract
$(ECO_BUILD)/snr_engine/reports/bumps.txt: $(BUILD)/snr_engine/reports/bumps.txt
	mkdir -p $(@D) && cp $< $@

# The project's own checks on the ECO's top, with the slice as it stands:
# the same targets as for release 1.2, pointed at the ECO's outputs, its
# sign-off run and its bench.
ECO_SIGNOFF := $(BUILD)/signoff/snr_engine-eco
ECO_CHECK_SETTINGS = CHECK_STAGE=final CHECK_WORK=$(ECO_BUILD)/checks \
  CHECK_NETLIST_snr_engine=$(ECO_BUILD)/snr_engine/final.v CHECK_DEF_snr_engine=$(ECO_BUILD)/snr_engine/final.def \
  FLAT_TOP_NETLIST=$(ECO_BUILD)/snr_engine/final.v FLAT_TOP_SPEF=$(ECO_BUILD)/snr_engine/final.spef \
  POWER_BENCH_FILES="$(ECO_SOURCE)/tb/snr_ref_pkg.sv $(ECO_SOURCE)/tb/snr_engine_tb.sv" \
  DROP_DATABASE_snr_engine=$(ECO_BUILD)/snr_engine/18_final.odb DROP_SPEF_snr_engine=$(ECO_BUILD)/snr_engine/final.spef \
  DROP_NETLIST_snr_engine=$(ECO_BUILD)/snr_engine/final.v DROP_SIGNOFF_CONFIG=signoff/snr_engine_eco.toml \
  DROP_SIGNOFF_IR_snr_engine=$(ECO_SIGNOFF)/ir DROP_MAP_DEF_snr_engine=$(ECO_BUILD)/snr_engine/final.def \
  DROP_MAPS=$(ECO_BUILD)/drop_maps DRC_MARKERS=$(ECO_SIGNOFF)/drc/violations.txt

.PHONY: eco-checks eco-cell-kinds
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory check-drc-markers $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory check-cases-layout $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory cell-kinds eco-cell-kinds drop-maps $(ECO_CHECK_SETTINGS) || status=1; \
	exit $$status

# placed cells of the ECO's top by kind
eco-cell-kinds: $(ECO_BUILD)/snr_engine/18_final.odb
	CELL_DATABASE=$< $(call place_route,scripts/cell_kinds.tcl) 2>&1 \
	  | grep -E '^(kind|root) ' > $(ECO_BUILD)/snr_engine/reports/cell_kinds.txt
	@echo "snr_engine, ECO: $(ECO_BUILD)/snr_engine/reports/cell_kinds.txt"
