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
SPARES_TOP_LIST    = $(TOP)/final/udine_lut_spares.txt
SPARES_TOP_DEF     = $(TOP)/final/udine_lut.def
SPARES_TOP_CHAINS  = $(firstword $(wildcard $(TOP)/scan_chains.txt $(TOP_RESULT)/scan_chains.txt))

SPARES_GLOBAL_LIST = $(LANE)/spare_cells.txt
SPARES_GLOBAL_DEF  = $(LANE)/lut_lane_global_place.def

# Faults that ci-spares injects, each of which must fail
SPARES_OPEN_INPUT    ?= spare_search_0_ao21_0/B
SPARES_MISSING_GROUP ?= channel_west_high

spare_check = python3 checks/spare_cells.py --flow-home $(FLOW_HOME) --clock-port clk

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
	$(spare_check) --stage final --list $(SPARES_TOP_LIST) --layout $(SPARES_TOP_DEF) \
	    --chains $(SPARES_TOP_CHAINS) --macro-lef $(SPARES_LANE_LEF) > $(OWN)/spares/top.log || status=1; \
	cat $(OWN)/spares/lane.log; echo; cat $(OWN)/spares/top.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Globally placed lane, clean and with injected faults
# ----------------------------------------------------------------------------

# A faulty run passes only when the check exits 1 and names the fault; an
# exit of 2 means that the check could not run, which is no detection
spare_global = $(spare_check) --stage global --list $(SPARES_GLOBAL_LIST) --layout $(SPARES_GLOBAL_DEF) \
                 --chains $(LANE_RESULT)/scan_chains.txt --macro-lef $(SPARES_SRAM_LEF)

# $(call spare_fault,NAME,INJECTION,EXPECTED MESSAGE)
define spare_fault
	status=0; $(spare_global) --inject $(2) > $(OWN)/spares/$(1).log || status=$$?; \
	grep '^spare_cells:' $(OWN)/spares/$(1).log; \
	test $$status -eq 1 || { echo "$(1): the check exited $$status, not 1"; exit 1; }; \
	grep -q '^spare_cells: FAIL.*$(3)' $(OWN)/spares/$(1).log \
	  || { echo "$(1): the check did not report '$(3)'"; exit 1; }
endef

ci-spares:
	$(call require,SPARES_GLOBAL_LIST)
	$(call require,SPARES_GLOBAL_DEF)
	@mkdir -p $(OWN)/spares
	$(spare_global) > $(OWN)/spares/global.log || { cat $(OWN)/spares/global.log; exit 1; }
	@cat $(OWN)/spares/global.log
	$(call spare_fault,open_input,open-input=$(SPARES_OPEN_INPUT),input $(SPARES_OPEN_INPUT) open)
	$(call spare_fault,missing_group,missing-group=$(SPARES_MISSING_GROUP),group $(SPARES_MISSING_GROUP) missing)
	@echo "ci-spares: PASS, the clean lane passes and both injected faults fail"
