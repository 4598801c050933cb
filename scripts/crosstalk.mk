# Crosstalk bound, glitch estimate and exposure on the routed layouts

CROSSTALK_WORK = $(CHECK_WORK)/crosstalk
CROSSTALK_SESSION_SECONDS := 900
CROSSTALK_LEVELS := snr_slice snr_engine
CROSSTALK_MODES := func mbist shift capture

# inputs
CROSSTALK_DATABASE_snr_slice ?= $(BUILD)/snr_slice/16_final.odb
CROSSTALK_SPEF_snr_slice ?= $(BUILD)/snr_slice/final.spef
CROSSTALK_NETLIST_snr_slice ?= $(BUILD)/snr_slice/final.v
CROSSTALK_DATABASE_snr_engine ?= $(BUILD)/snr_engine/16_final.odb
CROSSTALK_SPEF_snr_engine ?= $(BUILD)/snr_engine/final.spef
CROSSTALK_NETLIST_snr_engine ?= $(BUILD)/snr_engine/final.v
CROSSTALK_SLICE_VIEWS ?= $(SLICE_VIEWS)
CROSSTALK_BLOCK_VIEWS_snr_slice :=
CROSSTALK_BLOCK_VIEWS_snr_engine = $(CROSSTALK_SLICE_VIEWS)

# Under the bound every coupling capacitance is grounded at twice its value
# on late paths and taken away on early ones; setup is judged at SS and hold
# at SS and FF. The sessions at factor 1 give the slack without the bound
# beside it. Each reading is corner:factor.
CROSSTALK_READINGS := SS:1 SS:bound FF:1 FF:bound
CROSSTALK_SETUP_PS := 0
CROSSTALK_HOLD_PS := 0

# glitch peaks at every corner, against a share of the corner's supply
GLITCH_CORNERS := SS TT FF
GLITCH_SHARE := 0.20
GLITCH_ROWS := 20
GLITCH_PORT_CELL := BUFx4_ASAP7_75t_R
GLITCH_SLICE_MODEL_SS := snr_slice.lib
GLITCH_SLICE_MODEL_TT := snr_slice_typical.lib
GLITCH_SLICE_MODEL_FF := snr_slice_fast.lib
glitch_libs = $(subst _SS_,_$(2)_,$(STD_LIBS)) $(filter-out $(SLICE_VIEWS)/%,$($(1)_MACRO_LIBS)) \
  $(if $(filter snr_engine,$(1)),$(CROSSTALK_SLICE_VIEWS)/$(GLITCH_SLICE_MODEL_$(2)))

# $(call crosstalk_session,level,mode,corner,factor,figures[,slews])
# One level alone with its own constraints, or the top with the slice's
# timing model of the corner. The stage settings ask for STAGE_OUTPUT, but
# the session writes no database there.
crosstalk_session = LEVEL=$(1) STAGE_INPUT=$(CROSSTALK_DATABASE_$(1)) STAGE_OUTPUT=$(5).odb REPORTS=$(CROSSTALK_WORK)/reports \
  SDC=constraints/$(1).$(2).sdc CORNER=$(3) BLOCK_VIEWS=$(CROSSTALK_BLOCK_VIEWS_$(1)) \
  CROSSTALK_MODE=$(2) CROSSTALK_FACTOR=$(4) CROSSTALK_SPEF=$(CROSSTALK_SPEF_$(1)) CROSSTALK_FIGURES=$(5) \
  $(if $(6),CROSSTALK_SLEWS=$(6)) timeout $(CROSSTALK_SESSION_SECONDS) $(call place_route,scripts/crosstalk_timing.tcl)

# $(call flat_crosstalk_session,mode,corner,factor,figures)
flat_crosstalk_session = FLAT_COUPLING_FACTOR=$(3) FLAT_TOP=snr_engine \
  FLAT_TOP_NETLIST=$(CROSSTALK_NETLIST_snr_engine) FLAT_TOP_SPEF=$(CROSSTALK_SPEF_snr_engine) \
  FLAT_BLOCK_NETLISTS="$(CROSSTALK_NETLIST_snr_slice)" \
  FLAT_BLOCK_SPEFS="$(foreach slice,$(FLAT_SLICES),$(slice) $(CROSSTALK_SPEF_snr_slice))" \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/snr_engine.$(1).sdc FLAT_CLOCKS="$(FLAT_CLOCKS)" \
  FLAT_LIBRARY_DIR=$(LIB_DIR) FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" FLAT_FIGURES=$(4) \
  timeout $(CROSSTALK_SESSION_SECONDS) $(call place_route,scripts/flat_timing.tcl)

.PHONY: crosstalk crosstalk-bound crosstalk-glitch crosstalk-exposure crosstalk-cases
CROSSTALK_STEPS := crosstalk-bound crosstalk-glitch crosstalk-exposure
crosstalk:
	@status=0; for step in $(CROSSTALK_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "FAILED $$step"; }; \
	done; exit $$status

# Sessions run one at a time. A session that fails leaves no complete
# figures, and the judge then fails its scope, mode and reading.
crosstalk-bound:
	@rm -rf $(CROSSTALK_WORK)/bound && mkdir -p $(foreach scope,$(CROSSTALK_LEVELS) flat,$(CROSSTALK_WORK)/bound/$(scope))
	@start=$$(date +%s); \
	for mode in $(CROSSTALK_MODES); do for reading in $(CROSSTALK_READINGS); do \
	  corner=$${reading%:*}; factor=$${reading#*:}; \
	  $(foreach level,$(CROSSTALK_LEVELS),\
	    figures=$(CROSSTALK_WORK)/bound/$(level)/$$mode.$$corner.f$$factor; \
	    $(call crosstalk_session,$(level),$$mode,$$corner,$$factor,$$figures.txt) > $$figures.log 2>&1 \
	      || echo "NOTE $(level) $$mode $$corner F=$$factor session exited with $$? ($$figures.log)";) \
	  figures=$(CROSSTALK_WORK)/bound/flat/$$mode.$$corner.f$$factor; \
	  $(call flat_crosstalk_session,$$mode,$$corner,$$factor,$$figures.txt) > $$figures.log 2>&1 \
	    || echo "NOTE flat $$mode $$corner F=$$factor session exited with $$? ($$figures.log)"; \
	done; done; \
	echo "NOTE bound sessions took $$(( $$(date +%s) - start )) s"
	@python3 scripts/check_crosstalk.py --work $(CROSSTALK_WORK)/bound --scopes $(CROSSTALK_LEVELS) flat \
	  --modes $(CROSSTALK_MODES) --setup-ps $(CROSSTALK_SETUP_PS) --hold-ps $(CROSSTALK_HOLD_PS) \
	  | tee $(CROSSTALK_WORK)/bound.txt; test $${PIPESTATUS[0]} -eq 0

# $(call glitch_level,level,corner)
# Aggressor transitions and clock nets come from a session in every mode,
# with the coupling as extracted.
define glitch_level
	start=$$(date +%s); \
	for mode in $(CROSSTALK_MODES); do \
	  name=$(CROSSTALK_WORK)/glitch/$(1).$$mode.$(2); \
	  $(call crosstalk_session,$(1),$$mode,$(2),1,$$name.txt,$$name.slews) > $$name.log 2>&1 \
	    || echo "NOTE $(1) $$mode $(2) session exited with $$? ($$name.log)"; \
	done; \
	python3 scripts/glitch_estimate.py --level $(1) --corner $(2) --spef $(CROSSTALK_SPEF_$(1)) --libs $(call glitch_libs,$(1),$(2)) \
	  --slews $(foreach mode,$(CROSSTALK_MODES),$(CROSSTALK_WORK)/glitch/$(1).$(mode).$(2).slews) \
	  --port-cell $(GLITCH_PORT_CELL) --limit $(GLITCH_SHARE) --rows $(GLITCH_ROWS) \
	  > $(CROSSTALK_WORK)/glitch/$(1).$(2).txt 2>&1 || status=1; \
	cat $(CROSSTALK_WORK)/glitch/$(1).$(2).txt; \
	echo "NOTE $(1) $(2) took $$(( $$(date +%s) - start )) s";
endef

# The top's parasitics hold no wire inside the slices, which are black boxes there.
crosstalk-glitch:
	@rm -rf $(CROSSTALK_WORK)/glitch && mkdir -p $(CROSSTALK_WORK)/glitch
	@status=0; \
	$(foreach corner,$(GLITCH_CORNERS),$(foreach level,$(CROSSTALK_LEVELS),$(call glitch_level,$(level),$(corner)))) \
	exit $$status

crosstalk-exposure:
	@mkdir -p $(CROSSTALK_WORK)
	@EXPOSURE_DATABASE=$(CROSSTALK_DATABASE_snr_engine) EXPOSURE_TABLE=$(CROSSTALK_WORK)/exposure_nets.tsv \
	  timeout $(CROSSTALK_SESSION_SECONDS) $(call place_route,scripts/crosstalk_exposure.tcl) > $(CROSSTALK_WORK)/exposure.log 2>&1 \
	  || { tail -20 $(CROSSTALK_WORK)/exposure.log; echo "FAIL the exposure session failed ($(CROSSTALK_WORK)/exposure.log)"; exit 1; }
	@sed -n '/^exposure /,$$p' $(CROSSTALK_WORK)/exposure.log | tee $(CROSSTALK_WORK)/exposure.txt
	@grep -q '^exposure both_sides [0-9]' $(CROSSTALK_WORK)/exposure.txt \
	  || { echo "FAIL no exposure counts in $(CROSSTALK_WORK)/exposure.log"; exit 1; }

# each judge once on its bad case
crosstalk-cases:
	$(call expect_failure,crosstalk_case,python3 scripts/check_crosstalk.py --work $(CASES)/crosstalk_case \
	  --scopes snr_slice flat --modes func)
	$(call expect_failure,glitch_case,python3 scripts/glitch_estimate.py --level glitch_case --corner SS \
	  --spef $(CASES)/glitch_case/case.spef --libs $(CASES)/glitch_case/case.lib \
	  --slews $(CASES)/glitch_case/func.slews $(CASES)/glitch_case/shift.slews --port-cell BUFx4_CASE)
	$(call expect_failure,glitch_session_case,python3 scripts/glitch_estimate.py --level glitch_case --corner SS \
	  --spef $(CASES)/glitch_case/case.spef --libs $(CASES)/glitch_case/case.lib \
	  --slews $(CASES)/glitch_case/func.slews $(CASES)/glitch_case/unfinished.slews --port-cell BUFx4_CASE)
