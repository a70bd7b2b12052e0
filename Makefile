# ============================================================================
# Makefile : synthesis, layout and views of the lane and the top
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/flow.mk
-include tools/sim.mk
-include checks/spares.mk
-include tests/resets.mk

BUILD := build
LANE  := $(BUILD)/lut_lane
TOP   := $(BUILD)/udine_lut

# ----------------------------------------------------------------------------
# Speed grade of the layout
# ----------------------------------------------------------------------------

# One layout of both levels is built at the 1.2 GHz grade and signed off at
# both grades (specification, section 6.2). The constraints read the clk
# period from CLK_PERIOD_PS; each sign-off mode sets it for its own grade.
GRADE_PERIOD_PS ?= 833.333
export CLK_PERIOD_PS := $(GRADE_PERIOD_PS)
GRADE_FILE := $(BUILD)/grade_period.txt

# The file changes only when the grade does, so that synthesis is redone on
# a new grade and not on a new date
$(GRADE_FILE): FORCE
	@mkdir -p $(@D)
	@echo "$(GRADE_PERIOD_PS)" > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

.PHONY: check-ir check-lane-shares lane-tree-paths all lane lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-grt lane-route lane-eco \
        lane-final lane-timing lane-abstract lane-picture top-synth top-place ci-flow ci-proof FORCE

all: lane top-final top-abstract eco-final

lane: lane-final lane-timing lane-abstract

# ----------------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------------

# A stage is rebuilt when the content of its inputs changes, whatever their
# dates. Each stage depends on a list of its inputs' hashes, which is written
# again only when one of them changes.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

# ============================================================================
# Lane partition
# ============================================================================

LANE_RTL    := $(call design_files,designs/lut_lane.json)
LANE_SDC    ?= constraints/lut_lane.sdc
LANE_CONFIG := flow/lut_lane/config.mk
LANE_WORK   := $(LANE)/work
LANE_RESULT := $(LANE_WORK)/results/asap7/lut_lane/base

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

lane-synth: $(LANE)/synth/lut_lane.v

$(LANE)/synth/inputs.sha: $(GRADE_FILE) FORCE
	$(call hash_inputs,$(LANE_RTL) $(LANE_SDC) $(GRADE_FILE) tools/synth.tcl tools/flow.mk)

$(LANE)/synth/lut_lane.v: $(LANE)/synth/inputs.sha
	$(call synthesize,lut_lane,$(LANE_RTL),$(LANE_SDC),$(LANE)/synth,)
	cp $(LANE_SDC) $(LANE)/synth/lut_lane.sdc
	@grep -h 'FLOW-040' $(LANE)/synth/synth.log

# ----------------------------------------------------------------------------
# Floorplan: die, pins, macros, channels, scan flops, taps and grid
# ----------------------------------------------------------------------------

LANE_FLOORPLAN_INPUTS := $(LANE_CONFIG) \
                         $(addprefix flow/lut_lane/,pins.tcl macros.tcl channels.tcl tapcell.tcl pdn.tcl) \
                         $(wildcard flow/scan/swap.tcl) tools/flow.mk

lane-floorplan: $(LANE)/lut_lane_floorplan.def

$(LANE)/floorplan.sha: $(LANE)/synth/lut_lane.v FORCE
	$(call hash_inputs,$< $(LANE)/synth/lut_lane.sdc $(LANE_FLOORPLAN_INPUTS))

$(LANE)/lut_lane_floorplan.def: $(LANE)/floorplan.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-yosys do-1_synth do-floorplan)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) \
	    RUN_LOG_NAME_STEM=2_def STAGE_DB=2_floorplan.odb STAGE_DEF=$(abspath $@))

# ----------------------------------------------------------------------------
# Global placement, with the scan chains stitched by location
# ----------------------------------------------------------------------------

LANE_GLOBAL_PLACE_INPUTS := $(LANE_CONFIG) $(wildcard flow/scan/stitch.tcl) flow/common/test_inputs_low.tcl \
                            $(addprefix flow/lut_lane/,global_place_done.tcl spare_plan.tcl) \
                            flow/common/spares.tcl flow/common/spare_list.tcl

lane-global-place: $(LANE)/lut_lane_global_place.def

$(LANE)/global_place.sha: $(LANE)/lut_lane_floorplan.def FORCE
	$(call hash_inputs,$< $(LANE_GLOBAL_PLACE_INPUTS))

$(LANE)/lut_lane_global_place.def: $(LANE)/global_place.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) \
	    RUN_LOG_NAME_STEM=3_3_def STAGE_DB=3_3_place_gp.odb STAGE_DEF=$(abspath $@))

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

lane-place: $(LANE)/lut_lane_place.def

$(LANE)/place.sha: $(LANE)/lut_lane_global_place.def FORCE
	$(call hash_inputs,$< $(LANE_CONFIG) $(addprefix flow/lut_lane/,pre_resize.tcl release_channels.tcl) \
	    flow/common/port_buffers.tcl flow/common/place_repair.tcl)

$(LANE)/lut_lane_place.def: $(LANE)/place.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) \
	    RUN_LOG_NAME_STEM=3_def STAGE_DB=3_place.odb STAGE_DEF=$(abspath $@))

# ----------------------------------------------------------------------------
# Clock tree, SRAM clocks and repair
# ----------------------------------------------------------------------------

LANE_CTS_INPUTS := flow/lut_lane/cts.mk $(addprefix flow/lut_lane/,sram_clock_detach.tcl sram_clock_attach.tcl post_cts.tcl sram_enable.tcl) \
                   flow/common/cts_repair.tcl flow/common/test_inputs_low.tcl

# $(call lane_shares,DB,CORNER,REPORT,VARIABLES): the lane's clock shares of
# a built tree at one corner, which stop the stage where one is missed
define lane_shares
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/lut_lane/clock_shares.tcl) \
	    RUN_LOG_NAME_STEM=clock_shares_$(2) CORNERS=$(2) STAGE_DB=$(1) \
	    SHARES_SDC=$(abspath $(LANE_SDC)) SHARES_REPORT=$(abspath $(3)) $(4))
endef

lane-cts: $(LANE)/lut_lane_cts.def

SHARES_DB ?= 4_cts.odb

# Clock paths of the lane's tree to the registers and SRAM of bank 1, half 1
# and to a table entry, with every gated branch and clock buffer
lane-tree-paths:
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath runs/lane_tree_paths.tcl) \
	    RUN_LOG_NAME_STEM=tree_paths CORNERS=slow STAGE_DB=$(SHARES_DB) \
	    PATHS_SDC=$(abspath $(LANE_SDC)) PATHS_REPORT=$(abspath $(OWN)/lane_tree_paths.txt) \
	    PATHS_SINKS='g_bank[1].u_bank.g_half[1].capture[31]$$$$_DFF_P_/CLK g_bank[1].u_bank.g_half[1].u_sram.u_macro/clk \
	                 g_bank[1].u_bank.g_half[1].address_s5[1]$$$$_DFF_P_/CLK u_tables.g_channel[2].g_reciprocal[14].entry[19]$$$$_SDFF_PP0_/CLK')

# The same shares on any database of the lane's work folder
check-lane-shares:
	$(call lane_shares,$(SHARES_DB),slow,$(OWN)/lane_shares/$(basename $(SHARES_DB))_slow.txt)
	$(call lane_shares,$(SHARES_DB),fast,$(OWN)/lane_shares/$(basename $(SHARES_DB))_fast.txt)

$(LANE)/cts.sha: $(LANE)/lut_lane_place.def FORCE
	$(call hash_inputs,$< $(LANE_CTS_INPUTS))

$(LANE)/lut_lane_cts.def: $(LANE)/cts.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-4_1_cts do-4_cts)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) \
	    RUN_LOG_NAME_STEM=4_def STAGE_DB=4_cts.odb STAGE_DEF=$(abspath $@))

# The tree's shares at SS and FF, which routing waits for
$(LANE)/clock_shares.txt: $(LANE)/lut_lane_cts.def flow/lut_lane/clock_shares.tcl flow/lut_lane/cts.mk
	$(call lane_shares,4_cts.odb,slow,$(LANE)/clock_shares_slow.txt)
	$(call lane_shares,4_cts.odb,fast,$(LANE)/clock_shares_fast.txt)
	cat $(LANE)/clock_shares_slow.txt $(LANE)/clock_shares_fast.txt > $@

# ----------------------------------------------------------------------------
# Global routing and its repair
# ----------------------------------------------------------------------------

LANE_ROUTE_INPUTS := flow/lut_lane/route.mk flow/common/grt_repair.tcl flow/lut_lane/sram_enable.tcl

lane-grt: $(LANE)/lut_lane_grt.def

$(LANE)/grt.sha: $(LANE)/lut_lane_cts.def $(LANE)/clock_shares.txt FORCE
	$(call hash_inputs,$< $(LANE_ROUTE_INPUTS))

$(LANE)/lut_lane_grt.def: $(LANE)/grt.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-5_1_grt)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) \
	    RUN_LOG_NAME_STEM=5_1_def STAGE_DB=5_1_grt.odb STAGE_DEF=$(abspath $@))

# ----------------------------------------------------------------------------
# Detailed routing and fill cells
# ----------------------------------------------------------------------------

lane-route: $(LANE)/lut_lane_route.def

$(LANE)/route.sha: $(LANE)/lut_lane_grt.def FORCE
	$(call hash_inputs,$< $(LANE_ROUTE_INPUTS))

$(LANE)/lut_lane_route.def: $(LANE)/route.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) \
	    RUN_LOG_NAME_STEM=5_def STAGE_DB=5_route.odb STAGE_DEF=$(abspath $@))

# ----------------------------------------------------------------------------
# Hold round of the input port paths on the routed lane
# ----------------------------------------------------------------------------

# The round pads the lane's input paths at FF and routes the changed nets
# again (flow/lut_lane/config.mk, LANE_PORT_HOLD_MARGIN)
LANE_ECO_INPUTS := flow/udine_lut/eco_hold.tcl $(LANE_SDC) $(LANE_CONFIG)

lane-eco: $(LANE)/lut_lane_eco.def

$(LANE)/eco.sha: $(LANE)/lut_lane_route.def FORCE
	$(call hash_inputs,$< $(LANE_ECO_INPUTS))

$(LANE)/lut_lane_eco.def: $(LANE)/eco.sha
	rm -f $(LANE_RESULT)/5_4_eco.odb $(LANE_RESULT)/6_1_fill.*
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/udine_lut/eco_hold.tcl) \
	    RUN_LOG_NAME_STEM=5_4_eco ECO_ROUND=5_4 ECO_INPUT=5_route.odb ECO_OUTPUT=5_4_eco.odb \
	    ECO_MODE=func CORNERS=fast ECO_PORTS='^(rst_n|pix_in|dl_|bist_|test_mode|scan_)' \
	    ECO_MARGIN_VARIABLE=LANE_PORT_HOLD_MARGIN \
	    ECO_SDC=$(abspath $(LANE_SDC)))
	cp $(LANE_RESULT)/5_4_eco.odb $(LANE_RESULT)/6_1_fill.odb
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) \
	    RUN_LOG_NAME_STEM=5_4_def STAGE_DB=5_4_eco.odb STAGE_DEF=$(abspath $@))

# ----------------------------------------------------------------------------
# Final database, extraction, netlist and GDS
# ----------------------------------------------------------------------------

LANE_FINAL := $(LANE)/final

lane-final: $(LANE_FINAL)/lut_lane.gds

$(LANE)/final.sha: $(LANE)/lut_lane_eco.def FORCE
	$(call hash_inputs,$< $(LANE_ROUTE_INPUTS) flow/common/spare_list.tcl)

# The hold round leaves 6_1_fill.odb, since the kit draws no metal fill
$(LANE_FINAL)/lut_lane.gds: $(LANE)/final.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-gds)
	@mkdir -p $(@D)
	cp $(LANE_RESULT)/6_final.def $(@D)/lut_lane.def
	cp $(LANE_RESULT)/6_final.v $(@D)/lut_lane.v
	cp $(LANE_RESULT)/6_final.spef $(@D)/lut_lane.spef
	cp $(LANE_RESULT)/6_final.sdc $(@D)/lut_lane.sdc
	$(call layout_script,flow/common/spare_list.tcl,$(LANE_FINAL)/spare_list.log, \
	    SPARE_LIST_DB=$(LANE_RESULT)/6_final.odb SPARE_LIST=$(LANE_FINAL)/lut_lane_spares.txt SPARE_LAYERS=M1-M6$(comma)V1-V5)
	cp $(LANE_RESULT)/6_final.gds $@

# ----------------------------------------------------------------------------
# Timing of the routed lane in each mode at the slow and fast corners
# ----------------------------------------------------------------------------

LANE_MODES   := func mbist
LANE_CORNERS := slow fast

lane-timing: $(LANE)/timing/summary.txt

$(LANE)/timing/summary.txt: $(foreach mode,$(LANE_MODES),$(foreach corner,$(LANE_CORNERS),$(LANE)/timing/$(mode)_$(corner).txt))
	cat $^ > $@
	@cat $@

$(LANE)/timing/%.txt: $(LANE_FINAL)/lut_lane.gds flow/common/timing.tcl $(LANE_SDC)
	@mkdir -p $(@D)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/timing.tcl) \
	    RUN_LOG_NAME_STEM=timing_$* CORNERS=$(lastword $(subst _, ,$*)) STAGE_DB=6_final.odb \
	    TIMING_SPEF=$(abspath $(LANE_FINAL)/lut_lane.spef) TIMING_SDC=$(abspath $(LANE_SDC)) \
	    TIMING_MODE=$(firstword $(subst _, ,$*)) TIMING_REPORT=$(abspath $@))

# ----------------------------------------------------------------------------
# Abstract for the top: LEF, and Liberty from one session a corner
# ----------------------------------------------------------------------------

# The views come from the routed lane, so the top's tree is balanced on the
# lane's extracted clock latency
lane-abstract: $(addprefix $(LANE)/abstract/,lut_lane.lef lut_lane_ss.lib lut_lane_ff.lib lut_lane_tt.lib lut_lane_clock.txt)

view_corner = $(patsubst ss,slow,$(patsubst ff,fast,$(patsubst tt,typ,$(1))))

$(LANE)/abstract/lut_lane_%.lib: $(LANE_FINAL)/lut_lane.gds flow/common/abstract.tcl $(LANE_SDC)
	@mkdir -p $(@D)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$* CORNERS=$(call view_corner,$*) STAGE_DB=6_final.odb \
	    VIEW_SPEF=$(abspath $(LANE_FINAL)/lut_lane.spef) VIEW_SDC=$(abspath $(LANE_SDC)) \
	    VIEW_LIB=$(abspath $@))

$(LANE)/abstract/lut_lane.lef: $(LANE_FINAL)/lut_lane.gds flow/common/abstract.tcl
	@mkdir -p $(@D)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_lef CORNERS=slow STAGE_DB=6_final.odb VIEW_LEF=$(abspath $@))

# Register clock arrivals of the routed lane at SS, which the top's clock
# stage balances its own registers on
$(LANE)/abstract/lut_lane_clock.txt: $(LANE_FINAL)/lut_lane.gds flow/lut_lane/clock_figures.tcl $(LANE_SDC)
	@mkdir -p $(@D)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/lut_lane/clock_figures.tcl) \
	    RUN_LOG_NAME_STEM=clock_figures CORNERS=slow STAGE_DB=6_final.odb \
	    FIGURES_SPEF=$(abspath $(LANE_FINAL)/lut_lane.spef) FIGURES_SDC=$(abspath $(LANE_SDC)) \
	    FIGURES_FILE=$(abspath $@))

# ----------------------------------------------------------------------------
# Layout picture for the README
# ----------------------------------------------------------------------------

# OpenROAD draws it, headless, from the final DEF. Cells are drawn from
# 800 pixels across, and ImageMagick then cuts the picture to 32 colours,
# which keeps it near 100 kB.
PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                  asap7sc7p5t_28_SL_1x_220121a.lef)

lane-picture: doc/images/lut_lane.png

doc/images/lut_lane.png: $(LANE_FINAL)/lut_lane.gds flow/common/picture.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE_FINAL)/lut_lane.def PICTURE_IMAGE=$(abspath $(LANE)/picture.png) \
	    PICTURE_WIDTH=800 PICTURE_LEFS='$(PICTURE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef' \
	    $(PIN) openroad -no_splash -threads $(THREADS) -exit flow/common/picture.tcl \
	    > $(LANE)/picture.log 2>&1 || { tail -20 $(LANE)/picture.log; exit 1; }
	magick $(LANE)/picture.png -colors 32 PNG8:$@

# The spare groups of both levels, highlighted on the final layouts
.PHONY: spare-pictures

spare-pictures: doc/images/lut_lane_spares.png doc/images/udine_lut_spares.png

doc/images/lut_lane_spares.png: $(LANE_FINAL)/lut_lane.gds flow/common/spare_picture.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE_FINAL)/lut_lane.def PICTURE_IMAGE=$(abspath $(LANE)/spare_picture.png) \
	    PICTURE_WIDTH=800 PICTURE_LEFS='$(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef' \
	    $(PIN) openroad -gui -no_splash flow/common/spare_picture.tcl > $(LANE)/spare_picture.log 2>&1 \
	  || { tail -20 $(LANE)/spare_picture.log; exit 1; }
	magick $(LANE)/spare_picture.png -colors 32 PNG8:$@

doc/images/udine_lut_spares.png: $(TOP)/final/udine_lut.def flow/common/spare_picture.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/final/udine_lut.def PICTURE_IMAGE=$(abspath $(TOP)/spare_picture.png) \
	    PICTURE_WIDTH=900 PICTURE_LEFS='$(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE)/abstract/lut_lane.lef' \
	    $(PIN) openroad -gui -no_splash flow/common/spare_picture.tcl > $(TOP)/spare_picture.log 2>&1 \
	  || { tail -20 $(TOP)/spare_picture.log; exit 1; }
	magick $(TOP)/spare_picture.png -colors 32 PNG8:$@

# ----------------------------------------------------------------------------
# Continuous integration: flow to global placement, checks and proof
# ----------------------------------------------------------------------------

ci-flow: $(addprefix ci-checks-,$(LANE_MODES)) ci-proof

ci-checks-%: $(LANE)/lut_lane_global_place.def
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/checks.tcl) \
	    RUN_LOG_NAME_STEM=checks_$* STAGE_DB=3_3_place_gp.odb CHECK_SDC=$(abspath $(LANE_SDC)) \
	    CHECK_MODE=$*)

ci-proof: $(LANE)/lut_lane_global_place.def
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/proof_netlist.tcl) \
	    RUN_LOG_NAME_STEM=proof_netlist STAGE_DB=3_3_place_gp.odb \
	    PROOF_NETLIST=$(abspath $(LANE)/proof_netlist.v))
	$(call prove,lut_lane,$(LANE_RTL),$(LANE)/proof_netlist.v,$(LANE)/synth/stages,$(LANE)/proof)

# ----------------------------------------------------------------------------
# Lane views and top synthesis for CI, from the globally placed lane
# ----------------------------------------------------------------------------

# CI times the top against views of the globally placed lane, with estimated
# wires and ideal clocks, so that it never routes the lane. The views and the
# top's netlist stay under CI_VIEWS, which no sign-off or release step reads.
# The rules never build the placed database that they read, and stop where it
# is missing.
CI_VIEWS     := $(BUILD)/ci_views
CI_LANE_DB   := $(LANE_RESULT)/3_3_place_gp.odb
CI_LANE_LIBS := $(addprefix $(CI_VIEWS)/lut_lane/abstract/,lut_lane_ss.lib lut_lane_ff.lib lut_lane_tt.lib)
CI_LANE_LEF  := $(CI_VIEWS)/lut_lane/abstract/lut_lane.lef

.PHONY: ci-lane-views ci-top-synth

# These rules are left out of the second make of ci-top-synth, whose LANE
# points here and whose own lane view rules name the same files
ifneq ($(LANE),$(CI_VIEWS)/lut_lane)

$(CI_LANE_LIBS): $(CI_VIEWS)/lut_lane/abstract/lut_lane_%.lib: $(CI_LANE_DB) flow/common/abstract.tcl $(LANE_SDC)
	@mkdir -p $(@D)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) \
	    RUN_LOG_NAME_STEM=ci_abstract_$* CORNERS=$(call view_corner,$*) STAGE_DB=$(notdir $(CI_LANE_DB)) \
	    VIEW_SDC=$(abspath $(LANE_SDC)) VIEW_LIB=$(abspath $@))

$(CI_LANE_LEF): $(CI_LANE_DB) flow/common/abstract.tcl
	@mkdir -p $(@D)
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) \
	    RUN_LOG_NAME_STEM=ci_abstract_lef CORNERS=slow STAGE_DB=$(notdir $(CI_LANE_DB)) VIEW_LEF=$(abspath $@))

endif

# An early run of the top that finds no lane view judges no arcs of the lane
# and still passes. Every view must therefore hold the lane before those runs
# start.
ci-lane-views: $(CI_LANE_LEF) $(CI_LANE_LIBS)
	@for view in $(CI_LANE_LIBS); do \
	  grep -q '^ *cell *( *"lut_lane" *)' $$view || { echo "$$view holds no lut_lane cell"; exit 1; }; \
	done
	@grep -q '^MACRO lut_lane$$' $(CI_LANE_LEF) || { echo "$(CI_LANE_LEF) holds no lut_lane macro"; exit 1; }

# The top's own synthesis rule, with the lane and top folders moved
ci-top-synth: ci-lane-views
	$(MAKE) --no-print-directory top-synth LANE=$(CI_VIEWS)/lut_lane TOP=$(CI_VIEWS)/udine_lut

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the globally placed lane
# ----------------------------------------------------------------------------

.PHONY: ci-floorplan

# The SRAM clock gate check runs twice: on the layout as placed, and with one
# macro's clock pin moved past its gate in memory, where it must fail
ci-floorplan: $(LANE)/lut_lane_global_place.def
	$(call layout_script,checks/check_floorplan.tcl,$(BUILD)/ci/floorplan_lane.log, \
	    FLOW_HOME=$(FLOW_HOME) CHECK_CONFIG=$(LANE_CONFIG) CHECK_LAYOUT=$< \
	    CHECK_CHAINS=$(LANE_RESULT)/scan_chains.txt CHECK_SPARES=$(LANE)/spare_cells.txt)
	@cat $(BUILD)/ci/floorplan_lane.log
	$(call layout_script,checks/sram_gates.tcl,$(BUILD)/ci/sram_gates_lane.log, \
	    FLOW_HOME=$(FLOW_HOME) CHECK_CONFIG=$(LANE_CONFIG) CHECK_LAYOUT=$<)
	@sed -n '/^SRAM clock gate check/,$$p' $(BUILD)/ci/sram_gates_lane.log
	$(call layout_script,checks/sram_gates.tcl,$(BUILD)/ci/sram_gates_bypass.log, \
	    FLOW_HOME=$(FLOW_HOME) CHECK_CONFIG=$(LANE_CONFIG) CHECK_LAYOUT=$< CHECK_BYPASS=1)
	@grep -E '^(Bypassed|sram_gates)' $(BUILD)/ci/sram_gates_bypass.log

# ============================================================================
# Workload mix and SRAM clock edges
# ============================================================================

.PHONY: check-mix

MIX_DIR       ?= $(OWN)/mix
MIX_SIMULATOR ?= verilate
MIX_PERIOD    ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/udine_lut$(GRADE_SUFFIX).json)
MIX_ARGS      ?=

check-mix:
	$(call $(MIX_SIMULATOR)_rtl,udine_lut,$(MIX_DIR),+test=workload +period_ns=$(MIX_PERIOD) \
	    +workload_mix=$(MIX_DIR)/workload_mix.txt,tb/monitors/workload_mix_monitor.sv)
	@grep -q '^BENCH PASS' $(MIX_DIR)/run.log || { tail -20 $(MIX_DIR)/run.log; exit 1; }
	python3 checks/workload_mix.py $(MIX_DIR)/workload_mix.txt --liberty $(SRAM_LIB) \
	    --limits signoff/lut_lane$(GRADE_SUFFIX).limits.toml --design designs/lut_lane$(GRADE_SUFFIX).json $(MIX_ARGS) \
	  | tee $(MIX_DIR)/summary.txt

# ============================================================================
# Top level
# ============================================================================

include flow/udine_lut/top.mk
include flow/udine_lut_eco2/eco.mk
include flow/handoff.mk

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci signoff

ci:
	checks/run_ci.sh

# ----------------------------------------------------------------------------
# Own model of the top's static drop
# ----------------------------------------------------------------------------

# The sign-off drop analysis feeds each lane's current into the midpoint of
# every M6 supply pin. The model solves that case too, compared with the
# top's last sign-off analysis, and judges the case with each SRAM's power
# over its own footprint and the rest spread over the pins, plus the lane's
# own drop. Powers and the lane's drop are those of the two levels' sign-off
# runs; the SRAM surcharge and the limit are the specification's. IR_DEF
# judges another routed top, and IR_ARGS=--table prints the table alone.
IR_LANE_REPORT := $(BUILD)/signoff/lut_lane$(GRADE_SUFFIX)/report.json
IR_TOP_REPORT  := $(BUILD)/signoff/$(TOP_RUN)$(GRADE_SUFFIX)/report.json
figure = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' $(1) $(2))
limit  = $(shell python3 -c 'import sys, tomllib; value = tomllib.load(open(sys.argv[1], "rb")); [value := value[key] for key in sys.argv[2].split(".")]; print(value)' $(1) $(2))

IR_DEF  ?= $(TOP_FOLDER)/final/udine_lut.def
IR_ARGS ?=
IR_REFERENCE ?= $(BUILD)/signoff/$(TOP_RUN)$(GRADE_SUFFIX)/ir

check-ir: $(IR_LANE_REPORT) $(IR_TOP_REPORT) $(IR_DEF)
	@mkdir -p $(OWN)/ir
	python3 checks/ir_top.py --def $(IR_DEF) --lane-lef $(LANE)/abstract/lut_lane.lef \
	    --reference $(IR_REFERENCE) $(IR_ARGS) \
	    --sources signoff/udine_lut.sources.toml --supply 0.7 \
	    --lane-mw $(call figure,$(IR_LANE_REPORT),power_mw) \
	    --top-mw $$(python3 -c 'print(max(0.0, $(call figure,$(IR_TOP_REPORT),power_mw) - 4 * $(call figure,$(IR_LANE_REPORT),power_mw)))') \
	    --lane-drop-pct $(call figure,$(IR_LANE_REPORT),ir_drop_pct) \
	    --limit-pct $(call limit,signoff/udine_lut.limits.toml,limits.ir_drop_pct) \
	    --lane-def $(LANE_FINAL)/lut_lane.def --lane-power $(BUILD)/signoff/lut_lane$(GRADE_SUFFIX)/power/instances.tsv \
	    --sram-extra-mw $(call limit,signoff/lut_lane.limits.toml,power.macro_mw.fakeram_256x64) \
	    --report $(OWN)/ir/summary.txt

# ----------------------------------------------------------------------------
# Resistance of the lane's supply grid
# ----------------------------------------------------------------------------

# The grid from the M6 pins to the rails under a uniform load of 15 mW in
# the standard cells, on both rails. The limits are 6% below release 1.3's
# grid, whose routed lane read 0.0698 ohm at its worst VDD node, 0.0731 ohm
# at its worst VSS node and 0.0136 ohm on the mean of each (specification,
# section 9). GRID_DB judges another routed lane.
GRID_DB          ?= $(LANE_RESULT)/6_final.odb
GRID_LIMIT_WORST ?= 0.0656
GRID_LIMIT_MEAN  ?= 0.0128

.PHONY: check-grid

check-grid: $(LANE_FINAL)/lut_lane.gds checks/grid_resistance.tcl
	@mkdir -p $(OWN)/grid
	$(call layout_script,checks/grid_resistance.tcl,$(OWN)/grid/grid.log, \
	    GRID_LIBERTY='$(SYNTH_LIBS)' GRID_DB=$(GRID_DB) GRID_LOAD_W=0.015 GRID_OUT=$(OWN)/grid \
	    GRID_LIMIT_WORST_OHM=$(GRID_LIMIT_WORST) GRID_LIMIT_MEAN_OHM=$(GRID_LIMIT_MEAN))
	@grep '^grid_resistance:' $(OWN)/grid/grid.log | tee $(OWN)/grid/summary.txt
	@grep -q '^grid_resistance: PASS' $(OWN)/grid/summary.txt

# ----------------------------------------------------------------------------
# Leakage at SS
# ----------------------------------------------------------------------------

# Leakage of the final netlists at the slow corner, which the sign-off power
# at TT leaves out. The SRAM counts with its typical view.
LEAKAGE_LIBS := $(foreach vt,L R SL,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) $(SRAM_LIB)

.PHONY: report-leakage

report-leakage: $(LANE_FINAL)/lut_lane.gds $(TOP_FOLDER)/final/udine_lut.v
	@mkdir -p $(OWN)/leakage
	env LEAKAGE_LIBS='$(LEAKAGE_LIBS)' LEAKAGE_NETLIST=$(LANE_FINAL)/lut_lane.v LEAKAGE_TOP=lut_lane \
	    $(PIN) sta -no_splash -exit checks/leakage.tcl > $(OWN)/leakage/lane.log 2>&1 \
	  || { tail -5 $(OWN)/leakage/lane.log; exit 1; }
	env LEAKAGE_LIBS='$(LEAKAGE_LIBS)' LEAKAGE_NETLIST='$(LANE_FINAL)/lut_lane.v $(TOP_FOLDER)/final/udine_lut.v' \
	    LEAKAGE_TOP=udine_lut \
	    $(PIN) sta -no_splash -exit checks/leakage.tcl > $(OWN)/leakage/block.log 2>&1 \
	  || { tail -5 $(OWN)/leakage/block.log; exit 1; }
	grep -h '^leakage:' $(OWN)/leakage/lane.log $(OWN)/leakage/block.log \
	  | tee $(OWN)/leakage/summary.txt
	@test $$(grep -c '^leakage:' $(OWN)/leakage/summary.txt) -eq 2

# Every level from its sources to GDS, release 2.1's ECO on release 2.0's
# top, then the sign-off command on every configuration, one run at a time,
# and the project's own checks on both tops at each grade. A failing step
# does not stop the later ones, and the target fails if any step failed.
MISSION_GRADE  := CLK_PERIOD_PS=941.176 CHECK_PERIOD_NS=0.941176 GRADE_SUFFIX=
FAST_GRADE     := CLK_PERIOD_PS=833.333 CHECK_PERIOD_NS=0.833333 GRADE_SUFFIX=_1200
ECO_TOP         = TOP_RUN=udine_lut_eco2 TOP_FOLDER=$(ECO) OWN_TOP_RESULT=$(ECO_RESULT)
CONFIGURATIONS := lut_lane lut_lane_1200 udine_lut udine_lut_1200 udine_lut_eco2 udine_lut_eco2_1200

signoff: lane top-final top-abstract eco-final eco-synth eco-masks
	status=0; \
	for config in $(CONFIGURATIONS); do \
	  signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config || status=1; \
	done; \
	$(MAKE) -k check-own $(MISSION_GRADE) || status=1; \
	$(MAKE) -k check-own $(FAST_GRADE) || status=1; \
	$(MAKE) -k check-own $(MISSION_GRADE) $(ECO_TOP) || status=1; \
	$(MAKE) -k check-own $(FAST_GRADE) $(ECO_TOP) || status=1; \
	$(MAKE) check-resets || status=1; \
	$(MAKE) check-resets-eco2 || status=1; \
	$(MAKE) report-leakage || status=1; \
	$(MAKE) report-leakage $(ECO_TOP) || status=1; \
	exit $$status

FORCE:
