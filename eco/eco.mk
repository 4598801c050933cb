# Release 1.5: the error flag ERROR_SEEN in STATUS bit 2 and ID 0x534E5203,
# made in metal alone on the routed top of release 1.4 with its spare cells.
# These stages run at commit 6e1f914, where the RTL, bench and interface of
# the tree were those of release 1.4 and the patches in eco/ were applied to
# a copy under build/eco/source. The tree now holds the change in its RTL,
# so the Makefile no longer includes this file and the patches no longer
# apply to it.

ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := eco/snr_engine_eco.json

# patched copy of the RTL, bench and interface
$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(snr_slice_RTL) $(snr_engine_RTL) $(wildcard tb/*.sv) doc/interface.rst FORCE
	$(call stamped,$(ECO_BUILD)/source.sha256,$(filter-out FORCE,$^),eco source,\
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/doc && cp -r rtl tb $(ECO_SOURCE)/ && cp doc/interface.rst $(ECO_SOURCE)/doc/ && \
	  for patch in $(ECO_PATCHES); do echo "applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done && \
	  touch $@,$(ECO_BUILD)/logs/0_source.log)

.PHONY: eco-source eco-bench
eco-source: $(ECO_SOURCE)/applied

# every run of the ECO's bench, as make bench runs the base one
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "~") for p in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')

eco-bench: $(ECO_SOURCE)/applied
	@mkdir -p $(ECO_BUILD)/bench
	@fails=0; for run in $(ECO_BENCH_RUNS); do \
	  args=$${run//\~/ }; name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	  if $(call simulate_bench,$(ECO_DESIGN),$(ECO_BUILD)/bench/$$name,$$args) > $(ECO_BUILD)/bench/$$name.log 2>&1 \
	     && tail -1 $(ECO_BUILD)/bench/$$name.log | grep -qx 'BENCH PASS'; then \
	    echo "pass $$args"; else echo "FAIL $$args ($(ECO_BUILD)/bench/$$name.log)"; fails=$$((fails+1)); fi; \
	done; test $$fails -eq 0

# synthesis of the patched top with the base top's script, libraries and
# constraints: the reference netlist of the ECO (files.synth), never laid out
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(snr_engine_RTL))

$(ECO_RTL): $(ECO_SOURCE)/applied ;

$(ECO_BUILD)/snr_engine/1_synth.v: $(ECO_SOURCE)/applied $(snr_engine_SDC_FILES) $(snr_engine_MACRO_LIBS) $(SYNTHESIS_SCRIPT) FORCE
	$(call stamped,$(ECO_BUILD)/snr_engine/1_synth.sha256,$(filter-out FORCE,$^) $(ECO_RTL),eco snr_engine $(STD_LIBS) $(snr_engine_MACRO_LIBS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL),\
	  $(call synthesize,snr_engine,$(ECO_RTL),$(STD_LIBS) $(snr_engine_MACRO_LIBS),$(snr_engine_SDC),$@,$(ECO_BUILD)/snr_engine/reports,\
	  $(call synthesis_hints,$(ECO_BUILD)/snr_engine/hints)),$(ECO_BUILD)/snr_engine/logs/1_synth.log)

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/snr_engine/1_synth.v

# The change in metal alone, on the routed top of release 1.4. Its spares
# and edits come from the logic in eco/error_seen.logic; the changed nets
# are routed in a session of their own on M2 to M4 (pins on M1), with every
# other wire held, and spliced into the final DEF of 1.4. The metal and via
# layers above M4 and every base layer stay as they are.
ECO_LOGIC := eco/error_seen.logic
ECO_ROUTE_LAYERS := M2-M4
ECO_CHANGE_LAYERS := M1 V1 M2 V2 M3 V3 M4
ECO_BASE_DEF := $(BUILD)/snr_engine/final.def
ECO_TOP := $(ECO_BUILD)/snr_engine

$(ECO_TOP)/edits.txt $(ECO_TOP)/reports/spare_map.txt: $(ECO_TOP)/edits.tcl ;
$(ECO_TOP)/edits.tcl: $(ECO_BASE_DEF) $(ECO_LOGIC) scripts/spare_map.py scripts/def_reader.py $(snr_engine_LEFS) FORCE
	@mkdir -p $(ECO_TOP)/reports
	$(call stamped,$(ECO_TOP)/spare_map.sha256,$(filter-out FORCE,$^),eco spare map $(ECO_CHANGE_LAYERS),\
	  python3 scripts/spare_map.py --def $(ECO_BASE_DEF) --lefs $(snr_engine_LEFS) --logic $(ECO_LOGIC) \
	    --layers $(ECO_CHANGE_LAYERS) VIA12 VIA23 VIA34 --edits $(ECO_TOP)/edits.txt --tcl $@ \
	    --report $(ECO_TOP)/reports/spare_map.txt,$(ECO_TOP)/logs/16_spare_map.log)

# routing session of the changed nets alone, and the splice into the base
$(ECO_TOP)/metal_route.def: $(ECO_BASE_DEF) $(ECO_TOP)/edits.tcl flow/metal_eco.tcl flow/snr_engine.tcl $(FLOW_COMMON) $(snr_engine_VIEW_FILES) FORCE
	$(call stamped,$(ECO_TOP)/metal_route.sha256,$(filter-out FORCE,$^),eco snr_engine metal route $(ECO_ROUTE_LAYERS),\
	  LEVEL=snr_engine STAGE_INPUT=$(ECO_BASE_DEF) STAGE_OUTPUT=$@ BLOCK_VIEWS=$(snr_engine_BLOCK_VIEWS) \
	  ECO_LAYERS=$(ECO_ROUTE_LAYERS) ECO_EDITS=$(ECO_TOP)/edits.tcl ECO_NET_LIST=$(ECO_TOP)/metal_nets.txt \
	  $(call place_route,flow/metal_eco.tcl),$(ECO_TOP)/logs/17_metal_route.log)

$(ECO_TOP)/metal_eco.def: $(ECO_TOP)/metal_route.def $(ECO_BASE_DEF) scripts/splice_routes.py
	$(call stamped,$(ECO_TOP)/metal_splice.sha256,$^ $(ECO_TOP)/metal_nets.txt,eco snr_engine splice $(ECO_CHANGE_LAYERS),\
	  python3 scripts/splice_routes.py --base $(ECO_BASE_DEF) --routed $< --nets $(ECO_TOP)/metal_nets.txt \
	    --layers $(ECO_CHANGE_LAYERS) --out $@ --report $(ECO_TOP)/reports/changed_nets.txt,$(ECO_TOP)/logs/17_splice.log)

# the spliced layout as a database, then the base flow's final stage
ECO_LAYOUT_ENV = LEVEL=snr_engine SDC=$(snr_engine_REPAIR_SDC) BLOCK_VIEWS=$(snr_engine_BLOCK_VIEWS) \
  DONT_USE="$(DONT_USE_CELLS)" EXTRACTOR="$(EXTRACTOR)"

$(ECO_TOP)/17_metal_eco.odb: $(ECO_TOP)/metal_eco.def flow/read_layout.tcl flow/snr_engine.tcl $(FLOW_COMMON) $(snr_engine_VIEW_FILES) FORCE
	$(call stamped,$(ECO_TOP)/17_metal_eco.sha256,$(filter-out FORCE,$^),eco snr_engine database,\
	  $(ECO_LAYOUT_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ $(call place_route,flow/read_layout.tcl),$(ECO_TOP)/logs/17_metal_eco.log)

$(ECO_TOP)/18_final.odb: $(ECO_TOP)/17_metal_eco.odb flow/final.tcl flow/snr_engine.tcl $(FLOW_COMMON) $(snr_engine_SDC_FILES) $(snr_engine_VIEW_FILES) FORCE
	$(call stamped,$(ECO_TOP)/18_final.sha256,$(filter-out FORCE,$^),eco snr_engine final,\
	  $(ECO_LAYOUT_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ $(call place_route,flow/final.tcl),$(ECO_TOP)/logs/18_final.log)

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/18_final.odb ;

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(GDS_MERGE) $(snr_engine_GDS_LAYOUTS) FORCE
	$(call stamped,$(ECO_TOP)/final_gds.sha256,$(filter-out FORCE,$^),eco snr_engine gds,\
	  $(call gds_merge,$<,$(snr_engine_LEFS),$(CELL_LAYOUTS) $(snr_engine_GDS_LAYOUTS),$@),$(ECO_TOP)/logs/19_gds.log)

$(ECO_TOP)/layout.png: $(ECO_TOP)/final.gds flow/picture.py
	$(call stamped,$(ECO_TOP)/layout_png.sha256,$^,eco snr_engine picture,\
	  klayout -zz -r flow/picture.py -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd gds=$< -rd out=$@ -rd width=$(PICTURE_WIDTH),$(ECO_TOP)/logs/20_picture.log)

.PHONY: eco-map eco-layout eco-gds
eco-map: $(ECO_TOP)/edits.tcl
eco-layout: $(ECO_TOP)/18_final.odb
eco-gds: $(ECO_TOP)/final.gds $(ECO_TOP)/layout.png

# the ECO's routed netlist against the patched RTL
.PHONY: eco-equivalence eco-equivalence-case
eco-equivalence: $(ECO_TOP)/final.v $(ECO_TOP)/1_synth.v
	$(call check_equivalence_hinted,snr_engine,$(ECO_TOP)/final.v,$(ECO_TOP)/equivalence,$(ECO_TOP)/hints,$(ECO_RTL))

# The same check on the routed top of release 1.4 must fail: it lacks the change.
eco-equivalence-case: $(BUILD)/snr_engine/final.v $(ECO_TOP)/1_synth.v
	@mkdir -p $(ECO_TOP)/logs
	@status=0; $(call check_equivalence_hinted,snr_engine,$(BUILD)/snr_engine/final.v,$(ECO_TOP)/equivalence_case,\
	  $(ECO_TOP)/hints,$(ECO_RTL)) > $(ECO_TOP)/logs/equivalence_case.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence found the top of release 1.4 unlike the patched RTL, as it must"; \
	else echo "equivalence gave exit $$status on the top of release 1.4, expected 1 (not equal)"; exit 1; fi

# Hand-off views of the ECO's top, as the base top's, with the mask list
# against the top of release 1.4 and the spares after the change
snr_engine_eco_FINAL := $(ECO_TOP)
snr_engine_eco_FINAL_DATABASE := $(ECO_TOP)/18_final.odb
snr_engine_eco_VIEWS := $(ECO_TOP)/views
snr_engine_eco_VIEW_BLOCKS := $(snr_engine_VIEW_BLOCKS)
snr_engine_eco_ABSTRACT_INPUTS := $(ECO_TOP)/reports/bumps.txt
$(eval $(call view_rules,snr_engine,snr_engine_eco))

# the bump table of the power grid, which the change leaves as it is
$(ECO_TOP)/reports/bumps.txt: $(BUILD)/snr_engine/reports/bumps.txt
	mkdir -p $(@D) && cp $< $@

$(ECO_TOP)/views/snr_engine_masks.txt: $(BUILD)/snr_engine/final.gds $(ECO_TOP)/final.gds scripts/mask_list.py FORCE
	$(call stamped,$(ECO_TOP)/views_masks.sha256,$(filter-out FORCE,$^),eco snr_engine mask list $(MASK_BASE_LAYERS),\
	  mkdir -p $(@D) && $(call mask_list,$(BUILD)/snr_engine/final.gds,$(ECO_TOP)/final.gds,$@),$(ECO_TOP)/logs/19_views_masks.log)

$(ECO_TOP)/views/snr_engine_spares_used.txt: $(ECO_TOP)/final.def $(ECO_TOP)/edits.txt scripts/spares.py scripts/def_reader.py FORCE
	$(call stamped,$(ECO_TOP)/views_spares_used.sha256,$(filter-out FORCE,$^),eco snr_engine spares used,\
	  mkdir -p $(@D) && python3 scripts/spares.py changes --def $< --lefs $(snr_engine_LEFS) --used $(ECO_TOP)/edits.txt --out $@,\
	  $(ECO_TOP)/logs/19_views_spares_used.log)

ECO_HANDOFF := $(snr_engine_eco_HANDOFF) $(ECO_TOP)/views/snr_engine_masks.txt $(ECO_TOP)/views/snr_engine_spares_used.txt

# release listing: the slice's views and those of the ECO's top
$(ECO_BUILD)/views.txt: $(snr_slice_HANDOFF) $(ECO_HANDOFF) scripts/views_list.py FORCE
	$(call stamped,$(ECO_BUILD)/views.sha256,$(filter-out FORCE,$^),eco views list,\
	  python3 scripts/views_list.py $@ $(snr_slice_HANDOFF) $(ECO_HANDOFF),$(ECO_BUILD)/views.log)

.PHONY: eco-views
eco-views: $(ECO_BUILD)/views.txt

# chain lengths of the ECO's top as traced in its DEF, where chain 7 holds
# the flag's register; the scan shift check expects them
$(ECO_TOP)/reports/scan_chains.txt: $(ECO_TOP)/final.def scripts/check_chains.py scripts/def_reader.py
	python3 scripts/check_chains.py --def $< --chains $(SCAN_CHAINS_snr_engine) --tolerance $(CHAIN_TOLERANCE) --report $@

# The project's own checks on the ECO's top, with the slice of release 1.4:
# the same targets as for the base top, pointed at the ECO's layout, its
# sign-off run and its bench.
ECO_SIGNOFF := $(BUILD)/signoff/snr_engine-eco
ECO_USED_FLOPS = $(shell awk '$$1 ~ /^spare_c[0-9]+_flop_/ {print $$1}' $(ECO_TOP)/edits.txt 2>/dev/null | sort -u)
ECO_CHECK_SETTINGS = CHECK_STAGE=final CHECK_WORK=$(ECO_BUILD)/checks \
  CHECK_NETLIST_snr_engine=$(ECO_TOP)/final.v CHECK_DEF_snr_engine=$(ECO_TOP)/final.def \
  SCAN_REPORT_snr_engine=$(ECO_TOP)/reports/scan_chains.txt SPARE_EDITS_snr_engine=$(ECO_TOP)/edits.txt \
  DROP_USED_SPARES_snr_engine="$(ECO_USED_FLOPS)" \
  FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_SPEF=$(ECO_TOP)/final.spef \
  POWER_BENCH_FILES="$(ECO_SOURCE)/tb/snr_ref_pkg.sv $(ECO_SOURCE)/tb/snr_engine_tb.sv" \
  DROP_DATABASE_snr_engine=$(ECO_TOP)/18_final.odb DROP_SPEF_snr_engine=$(ECO_TOP)/final.spef \
  DROP_NETLIST_snr_engine=$(ECO_TOP)/final.v DROP_SIGNOFF_CONFIG=signoff/snr_engine_eco.toml \
  DROP_SIGNOFF_IR_snr_engine=$(ECO_SIGNOFF)/ir DROP_MAP_DEF_snr_engine=$(ECO_TOP)/final.def \
  DROP_MAPS=$(ECO_BUILD)/drop_maps DRC_MARKERS=$(ECO_SIGNOFF)/drc/violations.txt \
  CROSSTALK_DATABASE_snr_engine=$(ECO_TOP)/18_final.odb CROSSTALK_SPEF_snr_engine=$(ECO_TOP)/final.spef \
  CROSSTALK_NETLIST_snr_engine=$(ECO_TOP)/final.v

.PHONY: eco-checks eco-crosstalk eco-cell-kinds eco-cases
eco-checks: $(ECO_TOP)/reports/scan_chains.txt eco-source
	@status=0; \
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory check-drc-markers $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory check-cases-layout $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory eco-cases || status=1; \
	$(MAKE) --no-print-directory eco-cell-kinds drop-maps $(ECO_CHECK_SETTINGS) || status=1; \
	exit $$status

eco-crosstalk: eco-source
	$(MAKE) --no-print-directory crosstalk $(ECO_CHECK_SETTINGS)

# placed cells of the ECO's top by kind
eco-cell-kinds: $(ECO_TOP)/18_final.odb
	CELL_DATABASE=$< $(call place_route,scripts/cell_kinds.tcl) 2>&1 \
	  | grep -E '^(kind|root) ' > $(ECO_TOP)/reports/cell_kinds.txt
	@echo "snr_engine, ECO: $(ECO_TOP)/reports/cell_kinds.txt"

# the ECO's own failing cases: the top of 1.4 against the patched RTL, and
# the mask list on a GDS with one cell moved
eco-cases: eco-equivalence-case check-mask-list-case
