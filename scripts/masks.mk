# Mask list of the metal-only ECO: every GDS layer of the ECO's top XORed
# against the base top, and the placed cells of both compared. It reads the
# two layouts as they stand and builds neither. It serves the ECO of release
# 1.5 (eco/eco.mk) and runs at commit 6e1f914; the Makefile no longer
# includes it.

MASK_BASE_GDS ?= $(BUILD)/snr_engine/final.gds
MASK_ECO_GDS ?= $(BUILD)/eco/snr_engine/final.gds
MASK_TOP := snr_engine
MASK_TABLE ?= $(BUILD)/eco/snr_engine/views/snr_engine_masks.txt
MASK_THREADS := 4
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_LAYER_MAPS = $(ASAP7)/KLayout/asap7.lyp $(ASAP7)/KLayout/asap7.lyt

# Base layers, by their names in the kit's map, each with all its purposes:
# everything a cell draws below M1, the threshold-voltage layers, the cell
# boundary and the die outline. M1 and up, the pins and labels on them and
# the placement blockages are free to change.
MASK_BASE_LAYERS := well fin Gate Dummy GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT SRAMVT SRAMDRC \
  P_SUB BOUNDARY DIEAREA

# $(call mask_list,base GDS,ECO GDS,table)
mask_list = $(MASK_PYTHON) scripts/mask_list.py $(1) $(2) $(MASK_TOP) $(3) --threads $(MASK_THREADS) \
  --base-layers $(MASK_BASE_LAYERS) --layer-map $(MASK_LAYER_MAPS)

.PHONY: mask-list check-mask-list-case

mask-list:
	@mkdir -p $(dir $(MASK_TABLE))
	@start=$$(date +%s); status=0; $(call mask_list,$(MASK_BASE_GDS),$(MASK_ECO_GDS),$(MASK_TABLE)) || status=$$?; \
	  echo "NOTE mask list exited with $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# The base top with one standard cell moved by one site must fail the mask
# list, with the move named.
MASK_CASE_WORK = $(CHECK_WORK)/cases/mask_list

check-mask-list-case:
	@rm -rf $(MASK_CASE_WORK) && mkdir -p $(MASK_CASE_WORK)
	@$(MASK_PYTHON) scripts/mask_list_case.py --base $(MASK_BASE_GDS) --top $(MASK_TOP) --work $(MASK_CASE_WORK) \
	  --base-layers $(MASK_BASE_LAYERS) --layer-map $(MASK_LAYER_MAPS)
