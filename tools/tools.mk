# Tool invocations; everything else in the build speaks of synthesis and layout

THREADS ?= 4

SYNTHESIZE ?= gatesyn
PLACE_ROUTE ?= laypnr
SIMULATE ?= poppy
EQUIVALENCE ?= eqcheck

SYNTHESIS_SCRIPT := tools/synthesize.tcl

# $(call synthesize,top,sources,libraries,constraints,netlist,reports,extra words)
synthesize = $(SYNTHESIZE) $(SYNTHESIS_SCRIPT) top=$(1) "files=$(2)" "libs=$(3)" \
  sdc=$(4) netlist=$(5) reports=$(6) threads=$(THREADS) \
  "dont_use=$(DONT_USE_CELLS)" clock_gate=$(CLOCK_GATE_CELL) sdc_dir=$(SDC_HELPER_DIR) $(7)

# $(call synthesis_parameter,name=value)
synthesis_parameter = "parameters=$(1)"

# $(call synthesis_hints,folder)
synthesis_hints = hints=$(1)

# $(call place_route,script)
place_route = env LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl $(PLACE_ROUTE) -threads $(THREADS) -exit $(1)

# $(call simulate_bench,design description,work folder,plusargs)
# The design's models, RTL and bench are compiled and run in one call, which
# exits 1 on an error or a failed assertion.
simulate_bench = mkdir -p $(2) && python3 tools/bench_files.py $(1) > $(2)/files.f && \
  $(SIMULATE) sim -f $(2)/files.f --threads $(THREADS) $(3)

# $(call check_equivalence,level,netlist,work folder)
# The level's placed netlist against its RTL, with the synthesis stages as
# hints and scan held off.
check_equivalence = SYNTHESIZE=$(SYNTHESIZE) EQUIVALENCE=$(EQUIVALENCE) tools/equivalence.sh $(1) $(2) $(3) $(BUILD)/$(1)/hints \
  "$(STD_LIBS) $($(1)_MACRO_LIBS)" "$($(1)_CLOCKS)" $($(1)_RTL)

# $(call check_equivalence_hinted,level,netlist,work folder,hints folder,rtl files)
# As check_equivalence, for a netlist of other RTL and hints than the level's own.
check_equivalence_hinted = SYNTHESIZE=$(SYNTHESIZE) EQUIVALENCE=$(EQUIVALENCE) tools/equivalence.sh $(1) $(2) $(3) $(4) \
  "$(STD_LIBS) $($(1)_MACRO_LIBS)" "$($(1)_CLOCKS)" $(5)

# Versions go into the stage stamps, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTHESIZE) --version 2>/dev/null | head -1; $(PLACE_ROUTE) -version 2>/dev/null | head -1)

# every tool that the build calls must be on the path; CI runs this first
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIZE) $(PLACE_ROUTE) $(SIMULATE) $(EQUIVALENCE); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Netlist simulation

# $(call simulate_netlist,argument file,top module,log[,plusargs])
# Gate netlists run in four states from X with the kit's cell models. Their
# specify blocks are switched off, and the simulator then drives the delayed
# nets of the models' timing checks straight from the pins.
simulate_netlist = $(SIMULATE) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) $(4) > $(3) 2>&1

# Activity of routed netlists

# $(call build_activity_bench,work folder,top module,sources)
# The bench is compiled with a main of its own, which records switching
# activity (SAIF) over a window that plusargs give, so that the testbench
# itself writes no file.
build_activity_bench = $(SIMULATE) verilate --cc --exe --build -j $(THREADS) --timing --trace-saif --trace-underscore \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --prefix Vbench --top-module $(2) -o bench --Mdir $(1) $(3)

# $(call run_activity_bench,work folder,plusargs)
run_activity_bench = $(1)/bench +verilator+rand+reset+2 $(2)
