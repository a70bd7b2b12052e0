# ============================================================================
# spares.mk : spare cell checks of both levels
# ============================================================================

.PHONY: check-spares ci-spares

# Included ahead of the level folders, so every variable here is expanded
# only when a recipe runs
SPARES_SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
SPARES_LANE_LEF = $(LANE)/abstract/lut_lane.lef

SPARES_LANE_LIST   = $(LANE_FINAL)/lut_lane_spares.txt
SPARES_LANE_DEF    = $(LANE_FINAL)/lut_lane.def
SPARES_LANE_CHAINS = $(LANE_RESULT)/scan_chains.txt
SPARES_TOP_LIST    = $(TOP_FOLDER)/final/udine_lut_spares.txt
SPARES_TOP_DEF     = $(TOP_FOLDER)/final/udine_lut.def
SPARES_TOP_CHAINS  = $(firstword $(wildcard $(TOP_FOLDER)/scan_chains.txt $(OWN_TOP_RESULT)/scan_chains.txt))

SPARES_GLOBAL_LIST = $(LANE)/spare_cells.txt
SPARES_GLOBAL_DEF  = $(LANE)/lut_lane_global_place.def

# Faults that ci-spares injects, each of which must fail
SPARES_OPEN_INPUT    ?= spare_search_0_ao21_0/B
SPARES_MISSING_GROUP ?= channel_west_high

# Faults injected into a top whose list marks used spares (an ECO's top)
SPARES_WRONG_USE      ?= spare_registers_xor2_0
SPARES_TIED_INPUT     ?= spare_download_nand2_1/B
SPARES_UNCHAINED_FLOP ?= spare_registers_flop_0

spare_check = python3 checks/spare_cells.py --flow-home $(FLOW_HOME) --clock-port clk
spare_top   = $(spare_check) --stage final --list $(SPARES_TOP_LIST) --layout $(SPARES_TOP_DEF) \
                --chains $(SPARES_TOP_CHAINS) --macro-lef $(SPARES_LANE_LEF)

# Counted as the recipe is expanded, before any of its lines run, so a
# missing list counts none here and is stopped by its require line
SPARES_TOP_USED = $(shell awk '!/^\#/ && NF == 11 && $$11 != "-"' $(SPARES_TOP_LIST) 2>/dev/null | wc -l)

# A faulty run passes only when the check exits 1 and names the fault; an
# exit of 2 means that the check could not run, which is no detection
# $(call spare_fault,NAME,CHECK,INJECTION,EXPECTED MESSAGE)
define spare_fault
	status=0; $(2) --inject $(3) > $(OWN)/spares/$(1).log || status=$$?; \
	grep '^spare_cells:' $(OWN)/spares/$(1).log; \
	test $$status -eq 1 || { echo "$(1): the check exited $$status, not 1"; exit 1; }; \
	grep -q '^spare_cells: FAIL.*$(4)' $(OWN)/spares/$(1).log \
	  || { echo "$(1): the check did not report '$(4)'"; exit 1; }
endef

define spare_eco_faults
	$(call spare_fault,eco_wrong_use,$(spare_top),wrong-use=$(SPARES_WRONG_USE),output $(SPARES_WRONG_USE)/Y drives)
	$(call spare_fault,eco_tied_input,$(spare_top),tied-input=$(SPARES_TIED_INPUT),input $(SPARES_TIED_INPUT) of a used spare on)
	$(call spare_fault,eco_unchained_flop,$(spare_top),unchained-flop=$(SPARES_UNCHAINED_FLOP),used flop $(SPARES_UNCHAINED_FLOP) on no scan chain)
	@echo "check-spares: the used spares pass and the three injected ECO faults fail"
endef

# ----------------------------------------------------------------------------
# Final layouts of both levels
# ----------------------------------------------------------------------------

check-spares:
	$(call require,SPARES_LANE_LIST)
	$(call require,SPARES_LANE_DEF)
	$(call require,SPARES_LANE_CHAINS)
	$(call require,SPARES_TOP_LIST)
	$(call require,SPARES_TOP_DEF)
	$(call require,SPARES_TOP_CHAINS)
	$(call require,SPARES_LANE_LEF)
	@mkdir -p $(OWN)/spares
	status=0; \
	$(spare_check) --stage final --list $(SPARES_LANE_LIST) --layout $(SPARES_LANE_DEF) \
	    --chains $(SPARES_LANE_CHAINS) --macro-lef $(SPARES_SRAM_LEF) > $(OWN)/spares/lane.log || status=1; \
	$(spare_top) > $(OWN)/spares/top.log || status=1; \
	cat $(OWN)/spares/lane.log; echo; cat $(OWN)/spares/top.log; \
	exit $$status
	$(if $(filter-out 0,$(SPARES_TOP_USED)),$(spare_eco_faults),@echo "check-spares: the top's list marks no used spare")

# ----------------------------------------------------------------------------
# Globally placed lane, clean and with injected faults
# ----------------------------------------------------------------------------

spare_global = $(spare_check) --stage global --list $(SPARES_GLOBAL_LIST) --layout $(SPARES_GLOBAL_DEF) \
                 --chains $(LANE_RESULT)/scan_chains.txt --macro-lef $(SPARES_SRAM_LEF)

ci-spares:
	$(call require,SPARES_GLOBAL_LIST)
	$(call require,SPARES_GLOBAL_DEF)
	@mkdir -p $(OWN)/spares
	$(spare_global) > $(OWN)/spares/global.log || { cat $(OWN)/spares/global.log; exit 1; }
	@cat $(OWN)/spares/global.log
	$(call spare_fault,open_input,$(spare_global),open-input=$(SPARES_OPEN_INPUT),input $(SPARES_OPEN_INPUT) open)
	$(call spare_fault,missing_group,$(spare_global),missing-group=$(SPARES_MISSING_GROUP),group $(SPARES_MISSING_GROUP) missing)
	@echo "ci-spares: PASS, the clean lane passes and both injected faults fail"
