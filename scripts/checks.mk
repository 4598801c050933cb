# The project's own checks on netlists and layouts, beside sign-off. They read
# each level's outputs as they stand and build none: CHECK_STAGE names the
# placed outputs (9_detail_place) or the final ones (final).

CHECK_STAGE ?= 9_detail_place
CHECK_WORK ?= $(BUILD)/checks
CHECK_LEVELS := snr_slice snr_engine

CHECK_NETLIST_snr_slice ?= $(BUILD)/snr_slice/$(CHECK_STAGE).v
CHECK_NETLIST_snr_engine ?= $(BUILD)/snr_engine/$(CHECK_STAGE).v
CHECK_DEF_snr_slice ?= $(BUILD)/snr_slice/$(CHECK_STAGE).def
CHECK_DEF_snr_engine ?= $(BUILD)/snr_engine/$(CHECK_STAGE).def
SCAN_REPORT_snr_slice ?= $(BUILD)/snr_slice/reports/scan_chains.txt
SCAN_REPORT_snr_engine ?= $(BUILD)/snr_engine/reports/scan_chains.txt
SCAN_CHAINS_snr_slice := 8
SCAN_CHAINS_snr_engine := 8

# cell and macro models
# The kit models its RVT cells only; the benches map LVT and SLVT cells onto
# them. The project's own models of the kit's ICG and AO22 cells serve the
# RTL and are left out here, where the kit's models stand.
CELL_MODEL_DIR = $(ASAP7)/verilog/stdcell
NETLIST_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
NETLIST_MACRO_MODELS = $(sort $(wildcard models/fake*.sv))

# Chains 8k+8 to 8k+15 of the top are slice k's chains 0 to 7.
SHIFT_BLOCKS_snr_slice :=
SHIFT_BLOCKS_snr_engine = $(CHECK_NETLIST_snr_slice)
SHIFT_REPORTS_snr_slice = $(SCAN_REPORT_snr_slice)
SHIFT_REPORTS_snr_engine = $(SCAN_REPORT_snr_engine) $(foreach slice,0 1 2 3,$(SCAN_REPORT_snr_slice))

# Shift runs with the functional reset released.
SHIFT_HIGH_INPUTS := rst_n

# control outputs after reset; the sinks are ready and the TAP rests
RESET_OUTPUTS := contrib_ready partial_valid nack_valid ahb_hreadyout ahb_hresp jtag_tdo
RESET_CLOCKS := clk:1.25 jtag_tck:40
RESET_PORTS := rst_n jtag_trst_n
RESET_HIGH_INPUTS := ahb_hready jtag_tms partial_ready nack_ready

# targets of the specification
SLVT_SHARE := 0.32
HOLD_AREA_SHARE_snr_slice := 0.10
# release 1.1 target for the top; the requirement is under 10%
HOLD_AREA_SHARE_snr_engine := 0.06
CHAIN_TOLERANCE := 0.10
SLICE_CHANNEL_UM := 12
SLICE_EDGE_UM := 6

CHECK_LEFS = $(sort $(snr_slice_LEFS) $(snr_engine_LEFS))

# flat timing of the routed top with the four slices linked in
FLAT_TOP_NETLIST ?= $(BUILD)/snr_engine/final.v
FLAT_TOP_SPEF ?= $(BUILD)/snr_engine/final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/snr_slice/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/snr_slice/final.spef
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_SDC_DIR ?= constraints
FLAT_MODES := func mbist shift capture
FLAT_CORNERS := SS TT FF
FLAT_CLOCKS := clk scan_clk_top scan_clk_slice0 scan_clk_slice1 scan_clk_slice2 scan_clk_slice3
FLAT_MACRO_LIBS = $(sort $(filter-out $(SLICE_VIEWS)/%,$(snr_slice_MACRO_LIBS) $(snr_engine_MACRO_LIBS)))
FLAT_SESSION_SECONDS := 900
FABRIC_SKEW_PS := 100
SHIFT_GAP_PS := 1500
CAPTURE_SPREAD_PS := 100

# idle standard-cell power against the workload, at the typical corner
IDLE_POWER_SHARE := 0.15
POWER_CORNER := TT
POWER_BENCH_TOP := snr_engine_tb
POWER_BENCH_FILES := tb/snr_ref_pkg.sv tb/snr_engine_tb.sv
# The compiled bench takes the testbench's own name as its scope.
POWER_SCOPE := snr_engine_tb/snr_engine_tb/dut
# activity runs: name, bench plusarg, window start and end figures
POWER_RUNS := workload:test=workload:workload_start_ns:workload_end_ns idle:test=idle:idle_start_ns:idle_end_ns

.PHONY: checks check-scan-shift check-reset check-chains check-cells check-outline check-cases check-flat-timing check-idle-power check-sync-netlist
.PHONY: $(foreach level,$(CHECK_LEVELS),check-scan-shift-$(level) check-chains-$(level) check-cells-$(level) check-sram-vias-$(level) check-spares-$(level))

# every check, each reported, the last line counting them
CHECK_STEPS := $(foreach level,$(CHECK_LEVELS),check-scan-shift-$(level)) check-reset \
  $(foreach level,$(CHECK_LEVELS),check-chains-$(level) check-cells-$(level) check-spares-$(level)) check-outline $(foreach level,$(CHECK_LEVELS),check-sram-vias-$(level)) check-flat-timing check-idle-power \
  check-drop-shift check-bist-netlist check-sync-netlist
checks:
	@passed=0; failed=0; for step in $(CHECK_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "FAILED $$step"; fi; \
	done; echo "checks: $$passed passed, $$failed failed"; test $$failed -eq 0

check-scan-shift: $(foreach level,$(CHECK_LEVELS),check-scan-shift-$(level))
check-chains: $(foreach level,$(CHECK_LEVELS),check-chains-$(level))
check-cells: $(foreach level,$(CHECK_LEVELS),check-cells-$(level))

# $(call run_scan_shift,level,netlist,block netlists,scan reports,models,work folder,inputs held high)
define run_scan_shift
	@rm -rf $(6) && mkdir -p $(6)
	@python3 scripts/scan_shift.py bench --level $(1) --netlist $(2) --blocks $(3) --chains $(4) \
	  --high $(7) --models $(5) --work $(6)
	@status=0; $(call simulate_netlist,$(6)/files.f,scan_shift_bench,$(6)/simulation.log) || status=$$?; \
	  python3 scripts/scan_shift.py judge --work $(6) --log $(6)/simulation.log --status $$status
endef

# $(call run_reset,level,netlist,block netlists,outputs,clocks,resets,inputs held high,models,work folder)
define run_reset
	@rm -rf $(9) && mkdir -p $(9)
	@python3 scripts/reset_outputs.py bench --level $(1) --netlist $(2) --blocks $(3) --outputs $(4) \
	  --clocks $(5) --resets $(6) --high $(7) --models $(8) --work $(9)
	@status=0; $(call simulate_netlist,$(9)/files.f,reset_bench,$(9)/simulation.log) || status=$$?; \
	  python3 scripts/reset_outputs.py judge --work $(9) --log $(9)/simulation.log --status $$status
endef

$(foreach level,$(CHECK_LEVELS),check-scan-shift-$(level)): check-scan-shift-%:
	$(call run_scan_shift,$*,$(CHECK_NETLIST_$*),$(SHIFT_BLOCKS_$*),$(SHIFT_REPORTS_$*), \
	  $(NETLIST_MODELS) $(NETLIST_MACRO_MODELS),$(CHECK_WORK)/scan_shift_$*,$(SHIFT_HIGH_INPUTS))

check-reset:
	$(call run_reset,snr_engine,$(CHECK_NETLIST_snr_engine),$(CHECK_NETLIST_snr_slice),$(RESET_OUTPUTS), \
	  $(RESET_CLOCKS),$(RESET_PORTS),$(RESET_HIGH_INPUTS),$(NETLIST_MODELS) $(NETLIST_MACRO_MODELS),$(CHECK_WORK)/reset)

$(foreach level,$(CHECK_LEVELS),check-chains-$(level)): check-chains-%:
	@python3 scripts/check_chains.py --def $(CHECK_DEF_$*) --chains $(SCAN_CHAINS_$*) --tolerance $(CHAIN_TOLERANCE)

$(foreach level,$(CHECK_LEVELS),check-cells-$(level)): check-cells-%:
	@python3 scripts/check_cells.py --def $(CHECK_DEF_$*) --lefs $(CHECK_LEFS) \
	  --slvt-share $(SLVT_SHARE) --hold-share $(HOLD_AREA_SHARE_$*)

# supply vias over the SRAMs, which have no layout, against their LEF pins
$(foreach level,$(CHECK_LEVELS),check-sram-vias-$(level)): check-sram-vias-%:
	@python3 scripts/check_sram_vias.py --def $(CHECK_DEF_$*) --lefs $(filter $(ASAP7)/lef/fake%,$($*_LEFS))

# spare clusters: every kind in each, inputs tied, outputs open, within the
# area share, and a whole cluster within reach of every standard cell
SPARE_RADIUS_UM := 25
SPARE_AREA_SHARE := 0.02
# A change that uses spares gives its edit table.
SPARE_EDITS_snr_slice ?=
SPARE_EDITS_snr_engine ?=
$(foreach level,$(CHECK_LEVELS),check-spares-$(level)): check-spares-%:
	@python3 scripts/spares.py check --def $(CHECK_DEF_$*) --lefs $(CHECK_LEFS) --kinds-from flow/$*.tcl \
	  --radius $(SPARE_RADIUS_UM) --max-share $(SPARE_AREA_SHARE) $(if $(SPARE_EDITS_$*),--used $(SPARE_EDITS_$*))

check-outline:
	@python3 scripts/check_outline.py --top-def $(CHECK_DEF_snr_engine) --slice-def $(CHECK_DEF_snr_slice) \
	  --lefs $(CHECK_LEFS) --channel $(SLICE_CHANNEL_UM) --edge $(SLICE_EDGE_UM)

# $(call run_flat_timing,top,top netlist,top parasitics,block netlists,instance and parasitics pairs,modes,corners,work folder)
# One session for each mode and corner, so that each corner's cells are
# linked alone. A session that fails leaves no complete figures, and the
# judge then fails its mode and corner.
define run_flat_timing
	@rm -rf $(8) && mkdir -p $(8)
	@for mode in $(6); do for corner in $(7); do \
	  start=$$(date +%s); \
	  FLAT_TOP=$(1) FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$(3) FLAT_BLOCK_NETLISTS="$(4)" FLAT_BLOCK_SPEFS="$(5)" \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/$(1).$$mode.sdc FLAT_CLOCKS="$(FLAT_CLOCKS)" \
	  FLAT_LIBRARY_DIR=$(LIB_DIR) FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" FLAT_FIGURES=$(8)/$$mode.$$corner.txt \
	  timeout $(FLAT_SESSION_SECONDS) $(call place_route,scripts/flat_timing.tcl) > $(8)/$$mode.$$corner.log 2>&1 \
	    || echo "NOTE $$mode $$corner session exited with $$? ($(8)/$$mode.$$corner.log)"; \
	  echo "NOTE $$mode $$corner session took $$(( $$(date +%s) - start )) s"; \
	done; done
	@python3 scripts/check_flat_timing.py --work $(8) --modes $(6) --corners $(7) \
	  --skew-ps $(FABRIC_SKEW_PS) --shift-gap-ps $(SHIFT_GAP_PS) --capture-spread-ps $(CAPTURE_SPREAD_PS)
endef

check-flat-timing:
	$(call run_flat_timing,snr_engine,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_NETLIST), \
	  $(foreach slice,$(FLAT_SLICES),$(slice) $(FLAT_SLICE_SPEF)),$(FLAT_MODES),$(FLAT_CORNERS),$(CHECK_WORK)/flat_timing)

# Both runs simulate the routed netlists of the top and the slice in the
# same bench. A first run finds the window that the bench prints, and a
# second records the activity in it.
check-idle-power:
	@rm -rf $(CHECK_WORK)/idle_power && mkdir -p $(CHECK_WORK)/idle_power/netlist
	@cd $(CHECK_WORK)/idle_power && python3 -c 'import sys; sys.path.insert(0, "$(CURDIR)/scripts"); import netlist_bench; \
	  [netlist_bench.simulation_copy(path, "netlist") for path in sys.argv[1:]]' $(abspath $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST))
	@start=$$(date +%s); $(call build_activity_bench,$(CHECK_WORK)/idle_power/model,$(POWER_BENCH_TOP), \
	  scripts/activity_bench.cpp $(NETLIST_MODELS) $(NETLIST_MACRO_MODELS) \
	  $(CHECK_WORK)/idle_power/netlist/snr_slice.v $(CHECK_WORK)/idle_power/netlist/snr_engine.v $(POWER_BENCH_FILES)) \
	  > $(CHECK_WORK)/idle_power/build.log 2>&1 || { tail -20 $(CHECK_WORK)/idle_power/build.log; echo "FAIL the activity bench did not build"; exit 1; }; \
	  echo "NOTE activity bench built in $$(( $$(date +%s) - start )) s"
	@for run in $(POWER_RUNS); do \
	  IFS=: read -r name plusarg start_figure end_figure <<< "$$run"; work=$(CHECK_WORK)/idle_power/$$name; \
	  start=$$(date +%s); \
	  $(call run_activity_bench,$(CHECK_WORK)/idle_power/model,+$$plusarg) > $$work.first.log 2>&1 \
	    && grep -qx 'BENCH PASS' $$work.first.log \
	    || { echo "FAIL $$name: the bench failed on the netlists ($$work.first.log)"; exit 1; }; \
	  window=$$(python3 scripts/check_idle_power.py window --log $$work.first.log --start $$start_figure --end $$end_figure) \
	    || { echo "$$window"; exit 1; }; \
	  $(call run_activity_bench,$(CHECK_WORK)/idle_power/model,+$$plusarg $$window +activity_saif=$$work.raw.saif) \
	    > $$work.log 2>&1 || { echo "FAIL $$name: the recording run failed ($$work.log)"; exit 1; }; \
	  python3 scripts/check_idle_power.py duration --log $$work.first.log --start $$start_figure --end $$end_figure \
	    --saif $$work.raw.saif --out $$work.saif || exit 1; \
	  rm -f $$work.raw.saif; \
	  POWER_CORNER=$(POWER_CORNER) POWER_LIBRARY_DIR=$(LIB_DIR) POWER_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	  POWER_TOP=snr_engine POWER_TOP_NETLIST=$(FLAT_TOP_NETLIST) POWER_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  POWER_BLOCK_NETLISTS="$(FLAT_SLICE_NETLIST)" POWER_BLOCK_SPEFS="$(foreach slice,$(FLAT_SLICES),$(slice) $(FLAT_SLICE_SPEF))" \
	  POWER_SDC=constraints/snr_engine.func.sdc POWER_SCOPE=$(POWER_SCOPE) POWER_SAIF=$$work.saif POWER_REPORT=$$work.power.txt \
	  $(call place_route,scripts/standard_cell_power.tcl) > $$work.power.log 2>&1 \
	    || { echo "FAIL $$name: the power session failed ($$work.power.log)"; exit 1; }; \
	  echo "NOTE $$name $$window, $$(grep -o 'Annotated [0-9]* pin activities' $$work.power.log), $$(( $$(date +%s) - start )) s"; \
	done
	@python3 scripts/check_idle_power.py judge --idle $(CHECK_WORK)/idle_power/idle.power.txt \
	  --full $(CHECK_WORK)/idle_power/workload.power.txt --limit $(IDLE_POWER_SHARE)

# Late synchronizer edges on the top's netlist. The bench holds the first
# stage of the reset synchronizer (+reset_release) or of the TAP's done
# synchronizer (+mbist_reset) for one edge more. The slices can be given as
# RTL, SYNC_SLICES='$(snr_slice_RTL)'.
SYNC_NETLIST ?= $(CHECK_NETLIST_snr_engine)
SYNC_SLICES ?= $(CHECK_NETLIST_snr_slice)
SYNC_CASES := reset_release mbist_reset
SYNC_SECONDS := 300
SYNC_WORK = $(CHECK_WORK)/sync_netlist

check-sync-netlist:
	@rm -rf $(SYNC_WORK) && mkdir -p $(SYNC_WORK)
	@python3 scripts/sync_netlist.py bench --netlist $(SYNC_NETLIST) --slices $(SYNC_SLICES) \
	  --models $(NETLIST_MODELS) $(NETLIST_MACRO_MODELS) --bench tb/snr_sync_netlist_tb.sv --work $(SYNC_WORK) \
	  || { for case in $(SYNC_CASES); do echo "FAIL +$$case: no bench"; done; exit 1; }
	@failed=0; for case in $(SYNC_CASES); do \
	  start=$$(date +%s); status=0; \
	  timeout $(SYNC_SECONDS) $(call simulate_netlist,$(SYNC_WORK)/files.f,snr_sync_netlist_tb,$(SYNC_WORK)/$$case.log,+$$case) \
	    || status=$$?; \
	  python3 scripts/sync_netlist.py judge --case $$case --log $(SYNC_WORK)/$$case.log --status $$status \
	    --seconds $$(( $$(date +%s) - start )) || failed=$$((failed+1)); \
	done; test $$failed -eq 0

# Each check once on its bad case in tests/cases, which must fail on the
# faults that the case holds.
CASES := tests/cases
CASE_WORK = $(CHECK_WORK)/cases
CASE_LEFS = $(CELL_LEFS) $(ASAP7)/lef/fakeram_256x64.lef

# $(call expect_failure,case,command)
# The command must fail, and its output must hold every line of the case's
# .expected file, so that it fails for the planted faults.
define expect_failure
	@mkdir -p $(CASE_WORK)
	@if ( $(2) ) > $(CASE_WORK)/$(1).log 2>&1; then \
	  cat $(CASE_WORK)/$(1).log; echo "$(1): the check passed its bad case"; exit 1; fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(CASE_WORK)/$(1).log || { cat $(CASE_WORK)/$(1).log; echo "$(1): no line '$$line'"; exit 1; }; \
	done < $(CASES)/$(1).expected
	@echo "$(1): failed its bad case as expected, $$(grep -c '^FAIL' $(CASE_WORK)/$(1).log) FAIL lines"
endef

check-cases:
	$(call expect_failure,scan_shift_case,$(MAKE) --no-print-directory -s case-scan-shift)
	$(call expect_failure,reset_case,$(MAKE) --no-print-directory -s case-reset)
	$(call expect_failure,chains_case,python3 scripts/check_chains.py --def $(CASES)/chains_case.def --chains 2)
	$(call expect_failure,chains_mux_case,python3 scripts/check_chains.py --def $(CASES)/chains_mux_case.def --chains 2)
	$(call expect_failure,cells_case,python3 scripts/check_cells.py --def $(CASES)/cells_case.def --lefs $(CASE_LEFS))
	$(call expect_failure,sram_vias_case,python3 scripts/check_sram_vias.py --def $(CASES)/sram_vias_case.def \
	  --lefs $(ASAP7)/lef/fakeram_256x64.lef)
	$(call expect_failure,outline_case,python3 scripts/check_outline.py --top-def $(CASES)/outline_case.def \
	  --slice-cell fakeram_256x64 --lefs $(CASE_LEFS))
	$(call expect_failure,spares_case,python3 scripts/spares.py check --def $(CASES)/spares_case.def --lefs $(CASE_LEFS) \
	  --kinds-from $(CASES)/spares_case_kinds.tcl --radius $(SPARE_RADIUS_UM) --max-share $(SPARE_AREA_SHARE))
	$(call expect_failure,spares_used_case,python3 scripts/spares.py check --def $(CASES)/spares_case.def --lefs $(CASE_LEFS) \
	  --kinds-from $(CASES)/spares_case_kinds.tcl --radius $(SPARE_RADIUS_UM) --max-share $(SPARE_AREA_SHARE) \
	  --used $(CASES)/spares_used_case.txt)
	$(call expect_failure,idle_power_case,python3 scripts/check_idle_power.py judge \
	  --idle $(CASES)/idle_power_case/idle.power.txt --full $(CASES)/idle_power_case/workload.power.txt)
	$(call expect_failure,flat_timing_case,python3 scripts/check_flat_timing.py --work $(CASES)/flat_timing_case --corners SS)
	$(call expect_failure,flat_timing_port_case,python3 scripts/check_flat_timing.py --work $(CASES)/flat_timing_port_case \
	  --modes func mbist --corners FF)

# The top's DRC markers of the listed rule must all lie over the SRAMs
# inside the slices, where the top's run draws no SRAM pin. It reads the
# marker list of a sign-off run of the top.
DRC_MARKER_RULE := M4.W.3
DRC_MARKERS ?= build/signoff/snr_engine/drc/violations.txt
DRC_MARKER_LEFS = $(filter $(ASAP7)/lef/fake%,$(snr_slice_LEFS))
.PHONY: check-drc-markers
check-drc-markers:
	@python3 scripts/check_drc_markers.py --violations $(DRC_MARKERS) --rule $(DRC_MARKER_RULE) \
	  --top-def $(CHECK_DEF_snr_engine) --slice-def $(CHECK_DEF_snr_slice) --lefs $(DRC_MARKER_LEFS)

# Bad cases that need the routed databases, so they run with the layouts and
# not in CI
.PHONY: check-cases-layout
check-cases-layout:
	@mkdir -p $(CASE_WORK)
	$(MAKE) --no-print-directory -s check-drop-shift-case
	@if $(MAKE) --no-print-directory -s check-bist-netlist-case > $(CASE_WORK)/bist_netlist_case.log 2>&1; then \
	  cat $(CASE_WORK)/bist_netlist_case.log; echo "bist_netlist_case: the check passed its bad case"; exit 1; fi
	@grep -q '^FAIL memory BIST' $(CASE_WORK)/bist_netlist_case.log \
	  || { cat $(CASE_WORK)/bist_netlist_case.log; echo "bist_netlist_case: no FAIL line"; exit 1; }
	@echo "bist_netlist_case: failed its bad case as expected"
	$(call expect_failure,drc_markers_case,$(MAKE) --no-print-directory -s check-drc-markers DRC_MARKERS=$(CASES)/drc_markers_case.txt)

.PHONY: case-scan-shift case-reset
case-scan-shift:
	$(call run_scan_shift,scan_shift_case,$(CASES)/scan_shift_case.v,,$(CASES)/scan_shift_case_chains.txt, \
	  $(NETLIST_MODELS),$(CASE_WORK)/scan_shift)

case-reset:
	$(call run_reset,reset_case,$(CASES)/reset_case.v,,ready valid,clk:1.25,rst_n,,$(NETLIST_MODELS),$(CASE_WORK)/reset)
