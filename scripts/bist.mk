# Memory BIST through the TAP on the routed netlists of the top and the slice,
# in the same bench as the RTL. The run fails on any macro's fail bit, a
# missing done or pass bit, or a run that does not end. The bad case plants a
# stuck bit in one partial store, which the same run must catch.

BIST_WORK = $(CHECK_WORK)/bist_netlist
BIST_RUN := +test=bist
BIST_FAULT_RUN := +test=bist +mbist_fault_macro=fakeram_256x64 +mbist_fault_bit=33

.PHONY: check-bist-netlist check-bist-netlist-case bist-netlist-model

bist-netlist-model:
	@rm -rf $(BIST_WORK) && mkdir -p $(BIST_WORK)/netlist
	@cd $(BIST_WORK) && python3 -c 'import sys; sys.path.insert(0, "$(CURDIR)/scripts"); import netlist_bench; \
	  [netlist_bench.simulation_copy(path, "netlist") for path in sys.argv[1:]]' $(abspath $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST))
	@start=$$(date +%s); $(call build_activity_bench,$(BIST_WORK)/model,$(POWER_BENCH_TOP), \
	  scripts/activity_bench.cpp $(NETLIST_MODELS) $(NETLIST_MACRO_MODELS) \
	  $(BIST_WORK)/netlist/snr_slice.v $(BIST_WORK)/netlist/snr_engine.v $(POWER_BENCH_FILES)) \
	  > $(BIST_WORK)/build.log 2>&1 || { tail -20 $(BIST_WORK)/build.log; echo "FAIL the netlist bench did not build"; exit 1; }; \
	  echo "NOTE netlist bench built in $$(( $$(date +%s) - start )) s"

# $(call run_bist_netlist,plusargs,log)
define run_bist_netlist
	@start=$$(date +%s); status=0; \
	  timeout 1800 $(call run_activity_bench,$(BIST_WORK)/model,$(1)) > $(2) 2>&1 || status=$$?; \
	  runs=$$(grep -c 'BIST run took' $(2)); \
	  echo "NOTE $(1): $$runs BIST runs, exit $$status, $$(( $$(date +%s) - start )) s ($(2))"; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(2) && [ $$runs -gt 0 ]; then \
	    echo "PASS memory BIST through the TAP on the routed netlists: $$runs runs, every one of the 30 macros passing"; \
	  else \
	    grep -m 5 -i 'error\|fail' $(2); \
	    echo "FAIL memory BIST through the TAP on the routed netlists ($(1))"; exit 1; \
	  fi
endef

check-bist-netlist: bist-netlist-model
	$(call run_bist_netlist,$(BIST_RUN),$(BIST_WORK)/bist.log)

check-bist-netlist-case: bist-netlist-model
	$(call run_bist_netlist,$(BIST_FAULT_RUN),$(BIST_WORK)/bist_fault.log)
