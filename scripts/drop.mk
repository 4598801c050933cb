# Static drop in scan shift with every clock gate open, at both levels. Like
# the other own checks, it reads the routed databases as they stand and
# builds none.

DROP_WORK = $(CHECK_WORK)/drop_shift
DROP_SESSION_SECONDS := 900
DROP_SIMULATION_SECONDS := 1800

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

# Each level is judged under two activities: that of a shift simulation of
# its routed netlist, and a bound in which every register output and input
# changes on every shift cycle (transitions per shift clock period).
DROP_SOURCES := simulated bound
DROP_BOUND_ACTIVITY := 1.0

# shift simulation
# The resets are pulsed before shift, so that the TAP rests in its reset
# state, and TCK stays low. Every other input takes random data each cycle.
DROP_NETLIST_snr_slice ?= $(BUILD)/snr_slice/final.v
DROP_NETLIST_snr_engine ?= $(BUILD)/snr_engine/final.v
DROP_BLOCK_NETLISTS_snr_slice :=
DROP_BLOCK_NETLISTS_snr_engine = $(DROP_NETLIST_snr_slice)
DROP_RESETS_snr_slice := rst_n
DROP_RESETS_snr_engine := rst_n jtag_trst_n
DROP_QUIET_INPUTS_snr_slice :=
DROP_QUIET_INPUTS_snr_engine := jtag_tck
DROP_SHIFT_CYCLES := 256
DROP_SAIF_snr_slice = $(DROP_WORK)/snr_slice/activity/shift.saif
DROP_SAIF_snr_engine = $(DROP_WORK)/snr_engine/activity/shift.saif
# activity_bench.cpp names the model snr_engine_tb, above the bench's module
DROP_SAIF_SCOPE := snr_engine_tb/shift_activity_bench/dut

# The top is fed at the bump table's points, each a square as wide as the M9
# strap under it, and each slice draws the power of the slice's own run under
# the same source. The sign-off configuration must hold the same points.
DROP_SIGNOFF_CONFIG := signoff/snr_engine.toml
drop_top_settings = DROP_BUMPS=$(DROP_BUMPS) DROP_FEED_SIZE=1.6 DROP_BLOCK_CELL=snr_slice \
  DROP_BLOCK_POWER=$(DROP_WORK)/snr_slice/$(1)/snr_slice.power

# $(call shift_activity,level,work folder)
# One run records the window, which the bench knows ahead. A bench that does
# not build or finish, or a chain that loses its data, leaves no activity
# file, and the level's simulated source then fails. The simulator counts a
# change for each signal that is high when the file opens, which errs high
# by one change over the recorded cycles.
define shift_activity
	start=$$(date +%s); rm -rf $(2); \
	if ! python3 scripts/shift_activity.py bench --level $(1) --netlist $(DROP_NETLIST_$(1)) \
	  --blocks $(DROP_BLOCK_NETLISTS_$(1)) --chains $(SHIFT_REPORTS_$(1)) --held "$(DROP_HELD_INPUTS_$(1))" \
	  --pulse $(DROP_RESETS_$(1)) --quiet $(DROP_QUIET_INPUTS_$(1)) --cycles $(DROP_SHIFT_CYCLES) --work $(2); then :; \
	elif ! $(call build_activity_bench,$(2)/model,shift_activity_bench,scripts/activity_bench.cpp \
	  $(NETLIST_MODELS) $(NETLIST_MACRO_MODELS) $$(cat $(2)/sources)) > $(2)/build.log 2>&1; then \
	  echo "FAIL $(1) shift simulation: the bench did not build ($(2)/build.log)"; \
	else \
	  status=0; timeout $(DROP_SIMULATION_SECONDS) $(call run_activity_bench,$(2)/model,$$(cat $(2)/window) \
	    +activity_saif=$(2)/raw.saif) > $(2)/simulation.log 2>&1 || status=$$?; \
	  python3 scripts/shift_activity.py judge --work $(2) --log $(2)/simulation.log --status $$status \
	    && python3 scripts/check_idle_power.py duration --log $(2)/simulation.log --start shift_start_ns \
	      --end shift_end_ns --saif $(2)/raw.saif --out $(2)/shift.saif \
	    && rm -f $(2)/raw.saif; \
	fi; \
	echo "NOTE $(1) shift simulation took $$(( $$(date +%s) - start )) s"
endef

# $(call run_drop,level,share in percent,work folder,activity source,activity file,extra settings)
# A session that stops before its verdict, or exits with an error and no
# verdict, fails its level.
# Spare flip-flops that a change has put to use are registers like the rest.
DROP_USED_SPARES_snr_slice ?=
DROP_USED_SPARES_snr_engine ?=

define run_drop
	start=$$(date +%s); status=0; mkdir -p $(3); \
	DROP_LEVEL=$(1) DROP_WORK=$(3) DROP_PLATFORM=$(ASAP7) DROP_CORNER=$(DROP_CORNER) DROP_LIBRARY_DIR=$(LIB_DIR) \
	  DROP_MACRO_LIBS="$(DROP_MACRO_LIBS_$(1))" DROP_DATABASE=$(DROP_DATABASE_$(1)) DROP_SPEF=$(DROP_SPEF_$(1)) \
	  DROP_SDC=constraints/$(1).shift.sdc DROP_SHIFT_CLOCK=$(DROP_SHIFT_CLOCK_$(1)) \
	  DROP_HELD_INPUTS="$(DROP_HELD_INPUTS_$(1))" DROP_CLOCK_GATES="$(DROP_CLOCK_GATES)" DROP_GATE_TEST_PIN=$(DROP_GATE_TEST_PIN) \
	  DROP_ACTIVITY=$(4) DROP_SAIF=$(5) DROP_SAIF_SCOPE=$(DROP_SAIF_SCOPE) DROP_BOUND_ACTIVITY=$(DROP_BOUND_ACTIVITY) \
	  DROP_SUPPLY=$(DROP_SUPPLY_V) DROP_SHARE_PCT=$(2) DROP_SRAM_MW=$(DROP_SRAM_MW) DROP_USED_SPARES="$(DROP_USED_SPARES_$(1))" $(6) \
	  timeout $(DROP_SESSION_SECONDS) $(call place_route,scripts/static_drop_shift.tcl) > $(3)/session.log 2>&1 \
	  || status=$$?; \
	grep -E '^(pass|FAIL|NOTE) ' $(3)/session.log; \
	if { [ $$status -ne 0 ] || [ $$(grep -c '^pass $(1) ' $(3)/session.log) -ne 2 ]; } \
	  && ! grep -q '^FAIL $(1)' $(3)/session.log; then \
	  grep -m1 '^Error' $(3)/session.log; echo "FAIL $(1) $(4): the drop session stopped ($(3)/session.log)"; fi; \
	echo "NOTE $(1) $(4) session exited with $$status after $$(( $$(date +%s) - start )) s"
endef

.PHONY: check-drop-shift check-drop-shift-case

check-drop-shift:
	@rm -rf $(DROP_WORK) && mkdir -p $(DROP_WORK)
	@{ $(call shift_activity,snr_slice,$(DROP_WORK)/snr_slice/activity); \
	  $(call shift_activity,snr_engine,$(DROP_WORK)/snr_engine/activity); \
	  for source in $(DROP_SOURCES); do \
	    $(call run_drop,snr_slice,$(DROP_SHARE_PCT_snr_slice),$(DROP_WORK)/snr_slice/$$source,$$source,$(DROP_SAIF_snr_slice)); \
	  done; \
	  for source in $(DROP_SOURCES); do \
	    $(call run_drop,snr_engine,$(DROP_SHARE_PCT_snr_engine),$(DROP_WORK)/snr_engine/$$source,$$source,$(DROP_SAIF_snr_engine), \
	      $(call drop_top_settings,$$source)); \
	  done; \
	  python3 scripts/bump_sources.py --table $(DROP_BUMPS) --config $(DROP_SIGNOFF_CONFIG); \
	} | tee $(DROP_WORK).txt
	@test $$(grep -cE '^pass [a-z_]+ (VDD|VSS) \((simulated|bound)\): ' $(DROP_WORK).txt) -eq 8 \
	  && ! grep -q '^FAIL' $(DROP_WORK).txt

# Bad cases, on the routed slice. Against a share of 0.03%, which its real
# drop exceeds, the check must fail on both rails under both sources, with
# its verdict. With an empty or a missing activity file, or one of another
# design, it must fail before any verdict. With a spare flip-flop's clock
# joined to a clock net, it must fail on the clock count under the bound,
# whatever its drop; that run keeps the real share, so its rails may pass.
DROP_CASE_WORK = $(CHECK_WORK)/cases/drop_shift
DROP_CASE_SHARE_PCT := 0.03

check-drop-shift-case:
	@rm -rf $(DROP_CASE_WORK) && mkdir -p $(DROP_CASE_WORK)
	@{ $(call shift_activity,snr_slice,$(DROP_CASE_WORK)/activity); \
	  for source in $(DROP_SOURCES); do \
	    $(call run_drop,snr_slice,$(DROP_CASE_SHARE_PCT),$(DROP_CASE_WORK)/$$source,$$source,$(DROP_CASE_WORK)/activity/shift.saif); \
	  done; } > $(DROP_CASE_WORK).txt 2>&1
	@for source in $(DROP_SOURCES); do for rail in VDD VSS; do \
	  grep -q "^FAIL snr_slice $$rail ($$source): worst drop .* share 0.03%" $(DROP_CASE_WORK).txt \
	    || { cat $(DROP_CASE_WORK).txt; echo "drop_shift_case: no FAIL line for $$rail ($$source) against the cut share"; exit 1; }; \
	done; done
	@: > $(DROP_CASE_WORK)/empty.saif
	@python3 -c 'import sys; parts = sys.argv[1].split("/"); print("(SAIFILE (SAIFVERSION \"2.0\") (TIMESCALE 1ps)" \
	  " (DURATION 1000) " + "".join(f"(INSTANCE {part} " for part in parts) + "(NET (data (T0 500) (T1 500) (TC 2)))" \
	  + ")" * (len(parts) + 1))' $(DROP_SAIF_SCOPE) > $(DROP_CASE_WORK)/foreign.saif
	@{ for saif in empty missing foreign; do \
	    $(call run_drop,snr_slice,$(DROP_SHARE_PCT_snr_slice),$(DROP_CASE_WORK)/$$saif,simulated,$(DROP_CASE_WORK)/$$saif.saif); \
	  done; } >> $(DROP_CASE_WORK).txt 2>&1
	@for saif in empty missing foreign; do \
	  grep -q "^FAIL snr_slice simulated: .*$$saif.saif" $(DROP_CASE_WORK).txt \
	    || { cat $(DROP_CASE_WORK).txt; echo "drop_shift_case: no FAIL line for the $$saif activity file"; exit 1; }; \
	done
	@CASE_INPUT=$(DROP_DATABASE_snr_slice) CASE_OUTPUT=$(DROP_CASE_WORK)/spare_clock.odb \
	  timeout $(DROP_SESSION_SECONDS) $(call place_route,scripts/spare_clock_case.tcl) > $(DROP_CASE_WORK)/spare_clock.log 2>&1 \
	  || { tail -5 $(DROP_CASE_WORK)/spare_clock.log; echo "drop_shift_case: the spare clock case was not made"; exit 1; }
	@if grep -qE '^pass snr_slice (VDD|VSS)' $(DROP_CASE_WORK).txt; then \
	  cat $(DROP_CASE_WORK).txt; echo "drop_shift_case: the check passed a bad case"; exit 1; fi
	@{ $(call run_drop,snr_slice,$(DROP_SHARE_PCT_snr_slice),$(DROP_CASE_WORK)/spare_clock,bound,,\
	  DROP_DATABASE=$(DROP_CASE_WORK)/spare_clock.odb); } >> $(DROP_CASE_WORK).txt 2>&1
	@grep -q '^FAIL snr_slice bound: [1-9][0-9]* register clock pins below the full clock' $(DROP_CASE_WORK).txt \
	  || { cat $(DROP_CASE_WORK).txt; echo "drop_shift_case: no FAIL line for the clocked spare flip-flop"; exit 1; }
	@cat $(DROP_CASE_WORK).txt
	@echo "drop_shift_case: failed its bad cases as expected, $$(grep -c '^FAIL' $(DROP_CASE_WORK).txt) FAIL lines"

# The sign-off configuration's bump feed points, from the top's bump table
.PHONY: bump-sources
bump-sources: $(BUILD)/snr_engine/3_power_grid.odb
	python3 scripts/bump_sources.py --write --table $(DROP_BUMPS) --config $(DROP_SIGNOFF_CONFIG)

# Drop maps
# For each level and rail, the full-load drop from sign-off's drop data and
# the drop in shift from this check's simulated source, as they stand. Each
# map takes its die and blocks from the layout that its data came from.
DROP_MAPS = $(BUILD)/drop_maps
DROP_MAP_RECORD := runs/drop_maps
DROP_MAP_SOURCE := simulated
DROP_SIGNOFF_IR_snr_slice ?= $(BUILD)/signoff/snr_slice/ir
DROP_SIGNOFF_IR_snr_engine ?= $(BUILD)/signoff/snr_engine/ir
DROP_SIGNOFF_RUN_snr_slice ?= sign-off, $(DROP_SIGNOFF_IR_snr_slice)
DROP_SIGNOFF_RUN_snr_engine ?= sign-off, $(DROP_SIGNOFF_IR_snr_engine)
DROP_MAP_DEF_snr_slice ?= $(BUILD)/snr_slice/final.def
DROP_MAP_DEF_snr_engine ?= $(BUILD)/snr_engine/final.def

# $(call drop_maps_of,level,rail)
define drop_maps_of
python3 scripts/drop_map.py --net $(2) --supply $(DROP_SUPPLY_V) --lefs $(CHECK_LEFS) \
  --voltages $(DROP_SIGNOFF_IR_$(1))/$(2).voltage.csv --def $(DROP_SIGNOFF_IR_$(1))/../layout/final.def \
  --title "$(1) $(2), full load" --label "$(DROP_SIGNOFF_RUN_$(1))" --out $(DROP_MAPS)/$(1)_$(2)_full_load.png && \
python3 scripts/drop_map.py --net $(2) --supply $(DROP_SUPPLY_V) --lefs $(CHECK_LEFS) \
  --voltages $(DROP_WORK)/$(1)/$(DROP_MAP_SOURCE)/$(2).voltage.csv --def $(DROP_MAP_DEF_$(1)) \
  --title "$(1) $(2), scan shift ($(DROP_MAP_SOURCE))" --label "own check, $(DROP_WORK)" \
  --out $(DROP_MAPS)/$(1)_$(2)_shift.png
endef

.PHONY: drop-maps drop-maps-record
drop-maps:
	@mkdir -p $(DROP_MAPS)
	@$(foreach level,$(CHECK_LEVELS),$(foreach rail,VDD VSS,$(call drop_maps_of,$(level),$(rail)) && )) true

drop-maps-record: drop-maps
	@mkdir -p $(DROP_MAP_RECORD)
	cp $(DROP_MAPS)/*.png $(DROP_MAP_RECORD)/
