# Static drop in scan shift with every clock gate open, at both levels. Like
# the other own checks, it reads the routed databases as they stand and
# builds none.

DROP_WORK = $(CHECK_WORK)/drop_shift
DROP_SESSION_SECONDS := 900

# each level's share of the 2.4% at the workload's own power
DROP_CORNER := TT
DROP_SUPPLY_V := 0.70
DROP_SHARE_PCT_snr_slice := 0.4
DROP_SHARE_PCT_snr_engine := 2.0
DROP_SRAM_MW := 1.5

# inputs
DROP_DATABASE_snr_slice ?= $(BUILD)/snr_slice/16_final.odb
DROP_SPEF_snr_slice ?= $(BUILD)/snr_slice/final.spef
DROP_DATABASE_snr_engine ?= $(BUILD)/snr_engine/16_final.odb
DROP_SPEF_snr_engine ?= $(BUILD)/snr_engine/final.spef
DROP_BUMPS ?= $(BUILD)/snr_engine/reports/bumps.txt
DROP_MACRO_LIBS_snr_slice = $(snr_slice_MACRO_LIBS)
DROP_MACRO_LIBS_snr_engine = $(filter-out $(SLICE_VIEWS)/%,$(snr_engine_MACRO_LIBS)) $(SLICE_VIEWS)/snr_slice_typical.lib

# shift settings
DROP_SHIFT_CLOCK_snr_slice := scan_clk
DROP_SHIFT_CLOCK_snr_engine := scan_clk_top
DROP_HELD_INPUTS_snr_slice := test_mode 1 scan_en 1 clk 0 rst_n 1
DROP_HELD_INPUTS_snr_engine := test_mode 1 scan_en 1 clk 0 rst_n 1 jtag_trst_n 1
DROP_CLOCK_GATES := ICG*
DROP_GATE_TEST_PIN := SE

# The top is fed at the bump table's points, each a square as wide as the M9
# strap under it, and each slice draws the power of the slice's own run. The
# sign-off configuration must hold the same points.
DROP_SIGNOFF_CONFIG := signoff/snr_engine.toml
DROP_TOP_SETTINGS = DROP_BUMPS=$(DROP_BUMPS) DROP_FEED_SIZE=1.6 DROP_BLOCK_CELL=snr_slice \
  DROP_BLOCK_POWER=$(DROP_WORK)/snr_slice/snr_slice.power

# $(call run_drop,level,share in percent,work folder,extra settings)
# A session that stops before its verdict, or exits with an error and no
# verdict, fails its level.
define run_drop
	start=$$(date +%s); status=0; mkdir -p $(3); \
	DROP_LEVEL=$(1) DROP_WORK=$(3) DROP_PLATFORM=$(ASAP7) DROP_CORNER=$(DROP_CORNER) DROP_LIBRARY_DIR=$(LIB_DIR) \
	  DROP_MACRO_LIBS="$(DROP_MACRO_LIBS_$(1))" DROP_DATABASE=$(DROP_DATABASE_$(1)) DROP_SPEF=$(DROP_SPEF_$(1)) \
	  DROP_SDC=constraints/$(1).shift.sdc DROP_SHIFT_CLOCK=$(DROP_SHIFT_CLOCK_$(1)) \
	  DROP_HELD_INPUTS="$(DROP_HELD_INPUTS_$(1))" DROP_CLOCK_GATES="$(DROP_CLOCK_GATES)" DROP_GATE_TEST_PIN=$(DROP_GATE_TEST_PIN) \
	  DROP_SUPPLY=$(DROP_SUPPLY_V) DROP_SHARE_PCT=$(2) DROP_SRAM_MW=$(DROP_SRAM_MW) $(4) \
	  timeout $(DROP_SESSION_SECONDS) $(call place_route,scripts/static_drop_shift.tcl) > $(3)/session.log 2>&1 \
	  || status=$$?; \
	grep -E '^(pass|FAIL|NOTE) ' $(3)/session.log; \
	if { [ $$status -ne 0 ] || [ $$(grep -c '^pass $(1) ' $(3)/session.log) -ne 2 ]; } \
	  && ! grep -q '^FAIL $(1)' $(3)/session.log; then \
	  grep -m1 '^Error' $(3)/session.log; echo "FAIL $(1): the drop session stopped ($(3)/session.log)"; fi; \
	echo "NOTE $(1) session exited with $$status after $$(( $$(date +%s) - start )) s"
endef

.PHONY: check-drop-shift check-drop-shift-case

check-drop-shift:
	@rm -rf $(DROP_WORK) && mkdir -p $(DROP_WORK)
	@{ $(call run_drop,snr_slice,$(DROP_SHARE_PCT_snr_slice),$(DROP_WORK)/snr_slice); \
	  $(call run_drop,snr_engine,$(DROP_SHARE_PCT_snr_engine),$(DROP_WORK)/snr_engine,$(DROP_TOP_SETTINGS)); \
	  python3 scripts/bump_sources.py --table $(DROP_BUMPS) --config $(DROP_SIGNOFF_CONFIG); \
	} | tee $(DROP_WORK).txt
	@test $$(grep -c '^pass ' $(DROP_WORK).txt) -eq 4 && ! grep -q '^FAIL' $(DROP_WORK).txt

# Bad case: the routed slice against a share of 0.03%, which its real drop
# exceeds on both rails. The check must fail on both, with its verdict.
DROP_CASE_WORK = $(CHECK_WORK)/cases/drop_shift
DROP_CASE_SHARE_PCT := 0.03

check-drop-shift-case:
	@rm -rf $(DROP_CASE_WORK) && mkdir -p $(DROP_CASE_WORK)
	@{ $(call run_drop,snr_slice,$(DROP_CASE_SHARE_PCT),$(DROP_CASE_WORK)); } > $(DROP_CASE_WORK).txt 2>&1
	@if ! grep -q '^FAIL' $(DROP_CASE_WORK).txt; then \
	  cat $(DROP_CASE_WORK).txt; echo "drop_shift_case: the check passed its bad case"; exit 1; fi
	@for rail in VDD VSS; do \
	  grep -q "^FAIL snr_slice $$rail: worst drop .* share 0.03%" $(DROP_CASE_WORK).txt \
	    || { cat $(DROP_CASE_WORK).txt; echo "drop_shift_case: no FAIL line for $$rail against the cut share"; exit 1; }; \
	done
	@cat $(DROP_CASE_WORK).txt
	@echo "drop_shift_case: failed its bad case as expected, $$(grep -c '^FAIL' $(DROP_CASE_WORK).txt) FAIL lines"

# The sign-off configuration's bump feed points, from the top's bump table
.PHONY: bump-sources
bump-sources: $(BUILD)/snr_engine/3_power_grid.odb
	python3 scripts/bump_sources.py --write --table $(DROP_BUMPS) --config $(DROP_SIGNOFF_CONFIG)
