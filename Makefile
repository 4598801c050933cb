# Compiegne-SNR recovery engine: build, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

# build/ may be a link to a cache folder; a fresh checkout gets a plain folder
$(shell mkdir -p build)

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/crosstalk.mk
include scripts/bist.mk
include scripts/drop.mk
-include model/model.mk

LEVELS := snr_slice snr_engine
SIGNOFF_JOBS ?= 4

.PHONY: help
help:
	@echo "make ci              the checks that CI runs (README, section Tests)"
	@echo "make bench           every testbench run in the simulator"
	@echo "make flow-slice      slice from RTL to detailed placement"
	@echo "make flow-engine     top from RTL to detailed placement"
	@echo "make count-lanes     slice cell counts for MERGE_LANES 8 and 4"
	@echo "make early           sign-off's early checks on both placed levels"
	@echo "make model           the Murphi protocol models (not in CI)"
	@echo "make equivalence     the slice's placed netlist against its RTL"

# testbench runs in the team's simulator, one after another
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "~") for p in json.load(open("designs/snr_engine.json"))["bench"]["plusargs"]))')

.PHONY: bench
bench:
	@mkdir -p build/bench
	@fails=0; for run in $(BENCH_RUNS); do \
	  args=$${run//\~/ }; name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	  if $(call simulate_bench,designs/snr_engine.json,build/bench/$$name,$$args) > build/bench/$$name.log 2>&1 \
	     && tail -1 build/bench/$$name.log | grep -qx 'BENCH PASS'; then \
	    echo "pass $$args"; else echo "FAIL $$args (build/bench/$$name.log)"; fails=$$((fails+1)); fi; \
	done; test $$fails -eq 0

# netlists and DEFs are written beside the stage databases
$(foreach level,$(LEVELS),$(foreach stage,6_global_place 7_scan_stitch 9_detail_place, \
  $(eval build/$(level)/$(stage).def build/$(level)/$(stage).v: build/$(level)/$(stage).odb)))

# sign-off's early checks on the placed databases, written as DEF
.PHONY: early early-snr_slice early-snr_engine
early: early-snr_slice early-snr_engine
early-%: build/%/9_detail_place.def
	signoff run signoff/$*.toml --early $< --out build/signoff/$*.early

# equivalence of the slice's last CI netlist with its RTL
.PHONY: equivalence
equivalence: build/snr_slice/7_scan_stitch.v
	$(call check_equivalence,snr_slice,build/snr_slice/7_scan_stitch.v,build/snr_slice/equivalence)

# the same check on a netlist with one gate inverted must fail as not equal
.PHONY: equivalence-case
equivalence-case: build/snr_slice/7_scan_stitch.v
	python3 tests/cases/break_netlist.py $< build/snr_slice/equivalence_case.v
	@status=0; $(call check_equivalence,snr_slice,build/snr_slice/equivalence_case.v,build/snr_slice/equivalence_case) \
	  > build/snr_slice/logs/equivalence_case.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence found the inverted gate, as it must"; \
	else echo "equivalence gave exit $$status on the broken netlist, expected 1 (not equal)"; exit 1; fi

# placed cells of each level by kind, for the run records
.PHONY: cell-kinds
cell-kinds: build/snr_slice/16_final.odb build/snr_engine/16_final.odb
	@for level in $(LEVELS); do \
	  CELL_DATABASE=build/$$level/16_final.odb $(call place_route,scripts/cell_kinds.tcl) 2>&1 \
	    | grep -E '^(kind|root) ' > build/$$level/reports/cell_kinds.txt || exit 1; \
	  echo "$$level: build/$$level/reports/cell_kinds.txt"; \
	done

# what CI runs; each step prints one line, and the last line counts them
CI_STEPS := ci-signoff-function ci-flow-slice ci-equivalence ci-early-slice ci-early-engine ci-check-cases
.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "ok $$step"; \
	  else failed=$$((failed+1)); echo "FAILED $$step"; fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-signoff-function: check-tools
	signoff run signoff/snr_engine.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

ci-flow-slice: ci-flow

ci-equivalence: equivalence

ci-early-slice: build/snr_slice/7_scan_stitch.def
	signoff run signoff/snr_slice.toml --early $< --out build/signoff/snr_slice.early

ci-check-cases: check-cases crosstalk-cases equivalence-case

ci-early-engine: build/snr_engine/1_synth.v slice-views
	signoff run signoff/snr_engine.toml --early $< --out build/signoff/snr_engine.early
