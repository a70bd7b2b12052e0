# ============================================================================
# top.mk : make stages of the top level
# ============================================================================

TOP_RTL    := $(call design_files,designs/udine_lut.json)
TOP_SDC    ?= constraints/udine_lut.sdc
TOP_CONFIG := flow/udine_lut/config.mk
TOP_WORK   := $(TOP)/work
TOP_RESULT := $(TOP_WORK)/results/asap7/udine_lut/base
TOP_FLOW   := flow/udine_lut

# The top reads the lane's views and never builds them: a missing view
# stops the hash of the stage that needs it
LANE_VIEWS := $(addprefix $(LANE)/abstract/,lut_lane.lef lut_lane_ss.lib lut_lane_ff.lib lut_lane_tt.lib lut_lane_clock.txt)
LANE_GDS   := $(LANE)/final/lut_lane.gds

# $(call top_stage,STEPS): the layout flow on the top's work folder
top_stage = $(call layout,$(TOP_CONFIG),$(TOP_WORK),TOP_BUILD=$(abspath $(TOP)) $(1))

# $(call top_def,STAGE_DB,DEF): DEF copy of a stage's database
top_def = $(call top_stage,run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) \
              RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) STAGE_DB=$(1) STAGE_DEF=$(abspath $(2)))

.PHONY: top-synth top-place top-cts top-grt top-route top-eco top-final top-abstract top-timing top-picture

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

top-synth: $(TOP)/synth/udine_lut.v

# The lanes are timed by their slow view
$(TOP)/synth/inputs.sha: $(GRADE_FILE) FORCE
	$(call hash_inputs,$(TOP_RTL) $(TOP_SDC) $(GRADE_FILE) $(LANE)/abstract/lut_lane_ss.lib tools/synth.tcl tools/flow.mk)

$(TOP)/synth/udine_lut.v: $(TOP)/synth/inputs.sha
	$(call synthesize,udine_lut,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth,lut_lane,$(LANE)/abstract/lut_lane_ss.lib)
	cp $(TOP_SDC) $(TOP)/synth/udine_lut.sdc
	@grep -h 'FLOW-040' $(TOP)/synth/synth.log

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

TOP_PLACE_INPUTS := $(TOP_CONFIG) $(addprefix $(TOP_FLOW)/,outline.tcl pins.tcl lanes.tcl pdn.tcl) \
                    $(addprefix $(TOP_FLOW)/,global_place_done.tcl spare_plan.tcl) \
                    $(wildcard flow/scan/*.tcl) flow/common/test_inputs_low.tcl \
                    flow/common/place_repair.tcl flow/common/spares.tcl flow/common/spare_list.tcl tools/flow.mk

top-place: $(TOP)/udine_lut_place.def

$(TOP)/place.sha: $(TOP)/synth/udine_lut.v FORCE
	$(call hash_inputs,$< $(TOP)/synth/udine_lut.sdc $(LANE_VIEWS) $(TOP_PLACE_INPUTS))

$(TOP)/udine_lut_place.def: $(TOP)/place.sha
	$(call top_stage,do-yosys do-1_synth do-floorplan do-place)
	$(call top_def,3_place.odb,$@)

# ----------------------------------------------------------------------------
# Clock trunk, leaf trees and repair
# ----------------------------------------------------------------------------

TOP_CTS_INPUTS := $(TOP_CONFIG) $(TOP_SDC) \
                  $(addprefix $(TOP_FLOW)/,clock_trunk.tcl clock_arrival.tcl post_cts.tcl test_hold.tcl)

top-cts: $(TOP)/udine_lut_cts.def

$(TOP)/cts.sha: $(TOP)/udine_lut_place.def FORCE
	$(call hash_inputs,$< $(LANE_VIEWS) $(TOP_CTS_INPUTS))

# The tree stage leaves 4_1_cts.odb, and the test mode hold repair 4_cts.odb
$(TOP)/udine_lut_cts.def: $(TOP)/cts.sha
	$(call top_stage,do-4_1_cts)
	$(call top_stage,run RUN_SCRIPT=$(abspath $(TOP_FLOW)/test_hold.tcl) RUN_LOG_NAME_STEM=4_2_test_hold)
	$(call top_def,4_cts.odb,$@)

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

top-grt: $(TOP)/udine_lut_grt.def

$(TOP)/grt.sha: $(TOP)/udine_lut_cts.def FORCE
	$(call hash_inputs,$< $(TOP_CONFIG))

$(TOP)/udine_lut_grt.def: $(TOP)/grt.sha
	$(call top_stage,do-5_1_grt)
	$(call top_def,5_1_grt.odb,$@)

top-route: $(TOP)/udine_lut_route.def

$(TOP)/route.sha: $(TOP)/udine_lut_grt.def FORCE
	$(call hash_inputs,$< $(TOP_CONFIG))

$(TOP)/udine_lut_route.def: $(TOP)/route.sha
	$(call top_stage,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call top_def,5_route.odb,$@)

# ----------------------------------------------------------------------------
# Hold ECO of the port paths on the routed database
# ----------------------------------------------------------------------------

top-eco: $(TOP)/udine_lut_eco.def

$(TOP)/eco.sha: $(TOP)/udine_lut_route.def FORCE
	$(call hash_inputs,$< $(LANE_VIEWS) $(TOP_SDC) $(TOP_FLOW)/eco_hold.tcl $(TOP_CONFIG))

# $(call eco_round,ROUND,INPUT,OUTPUT,MODE,CORNER,PORTS,MARGIN_VARIABLE), the
# margin being a setting of the top's configuration
eco_round = $(call top_stage,run RUN_SCRIPT=$(abspath $(TOP_FLOW)/eco_hold.tcl) RUN_LOG_NAME_STEM=$(1)_eco ECO_SDC=$(abspath $(TOP_SDC)) \
                ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_MODE=$(4) CORNERS=$(5) \
                ECO_PORTS='$(6)' ECO_MARGIN_VARIABLE=$(7))

# The pixel round reads 5_route.odb, and each test round the result of the
# one before; the last leaves 6_1_fill.odb for the final stage, since the top
# has no metal fill
$(TOP)/udine_lut_eco.def: $(TOP)/eco.sha
	rm -f $(TOP_RESULT)/5_4_eco.odb $(TOP_RESULT)/5_5_eco.odb $(TOP_RESULT)/5_6_eco.odb $(TOP_RESULT)/6_1_fill.*
	$(call eco_round,5_4,5_route.odb,5_4_eco.odb,func,slow,^pix_in_,ECO_HOLD_MARGIN)
	$(call eco_round,5_5,5_4_eco.odb,5_5_eco.odb,capture,fast,^reg_(req|we|addr|wdata),ECO_TEST_HOLD_MARGIN)
	$(call eco_round,5_6,5_5_eco.odb,5_6_eco.odb,capture,fast,^scan_in,ECO_SCAN_HOLD_MARGIN)
	cp $(TOP_RESULT)/5_6_eco.odb $(TOP_RESULT)/6_1_fill.odb
	cp $(TOP_RESULT)/5_route.sdc $(TOP_RESULT)/6_1_fill.sdc
	$(call top_def,5_6_eco.odb,$@)

# ----------------------------------------------------------------------------
# Final database, netlist and GDS merged with the lanes
# ----------------------------------------------------------------------------

TOP_FINAL := $(addprefix $(TOP)/final/udine_lut,.def .v .gds .spef _spares.txt)

top-final: $(TOP_FINAL)

# The GDS merge reads the lane's layout as a copy whose standard cells and
# shared vias are left empty (lane_gds_shell.py), made from the top's DEF
LANE_SHELL := $(TOP)/lane_shell/lut_lane.gds

$(TOP)/final.sha: $(TOP)/udine_lut_eco.def FORCE
	$(call hash_inputs,$< $(LANE_GDS) $(LANE)/abstract/lut_lane.lef $(TOP_FLOW)/layer_rc.tcl \
	    $(TOP_FLOW)/lane_gds_shell.py $(TOP_CONFIG) flow/common/spare_list.tcl)

$(TOP_FINAL) &: $(TOP)/final.sha
	rm -f $(TOP_RESULT)/6_final.* $(TOP_RESULT)/6_1_merged.gds $(LANE_SHELL)
	$(call top_stage,do-6_final.sdc do-6_report)
	@mkdir -p $(dir $(LANE_SHELL))
	klayout -zz -r $(TOP_FLOW)/lane_gds_shell.py -rd in=$(LANE_GDS) -rd out=$(LANE_SHELL) \
	    -rd def=$(TOP_RESULT)/6_final.def -rd tech_lef=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	$(call top_stage,do-gds)
	@mkdir -p $(TOP)/final
	cp $(TOP_RESULT)/6_final.def $(TOP)/final/udine_lut.def
	cp $(TOP_RESULT)/6_final.v $(TOP)/final/udine_lut.v
	cp $(TOP_RESULT)/6_final.gds $(TOP)/final/udine_lut.gds
	cp $(TOP_RESULT)/6_final.spef $(TOP)/final/udine_lut.spef
	$(call layout_script,flow/common/spare_list.tcl,$(TOP)/final/spare_list.log, \
	    SPARE_LIST_DB=$(TOP_RESULT)/6_final.odb SPARE_LIST=$(TOP)/final/udine_lut_spares.txt SPARE_LAYERS=M1-M7$(comma)V1-V6)

# ----------------------------------------------------------------------------
# Hand-off views: LEF, and Liberty from one session a corner
# ----------------------------------------------------------------------------

TOP_ABSTRACT := $(addprefix $(TOP)/abstract/,udine_lut.lef udine_lut_ss.lib udine_lut_ff.lib udine_lut_tt.lib)

top-abstract: $(TOP_ABSTRACT) $(TOP)/final/udine_lut.sdc

$(TOP)/final/udine_lut.sdc: $(TOP_SDC) $(TOP)/final/udine_lut.def
	cp $(TOP_SDC) $@

$(TOP)/abstract/udine_lut_%.lib: $(TOP)/final/udine_lut.def flow/common/abstract.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	$(call top_stage,run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$* CORNERS=$(call view_corner,$*) STAGE_DB=6_final.odb \
	    VIEW_SPEF=$(abspath $(TOP)/final/udine_lut.spef) VIEW_SDC=$(abspath $(TOP_SDC)) \
	    VIEW_LIB=$(abspath $@))

$(TOP)/abstract/udine_lut.lef: $(TOP)/final/udine_lut.def flow/common/abstract.tcl
	@mkdir -p $(@D)
	$(call top_stage,run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_lef CORNERS=slow STAGE_DB=6_final.odb VIEW_LEF=$(abspath $@))

# ----------------------------------------------------------------------------
# Timing of a stage by mode and corner, and picture of the final layout
# ----------------------------------------------------------------------------

# make top-timing TIMING_STAGE=4_cts.odb TIMING_PARASITICS=placement
TIMING_STAGE      ?= 6_final.odb
TIMING_PARASITICS ?= extraction
TOP_MODES         := func mbist shift capture
TOP_TIMING        := $(TOP)/timing/$(basename $(TIMING_STAGE))

top-timing: $(foreach mode,$(TOP_MODES),$(foreach corner,slow fast,$(TOP_TIMING)/$(mode)_$(corner).txt))
	cat $^ > $(TOP_TIMING)/summary.txt
	@cat $(TOP_TIMING)/summary.txt
	@grep -h 'FLW-045' $(TOP_TIMING)/func_*.paths

$(TOP_TIMING)/%.txt: FORCE
	@mkdir -p $(@D)
	$(call top_stage,run RUN_SCRIPT=$(abspath $(TOP_FLOW)/timing_report.tcl) \
	    RUN_LOG_NAME_STEM=timing_$(basename $(TIMING_STAGE))_$* STAGE_DB=$(TIMING_STAGE) \
	    CORNERS=$(word 2,$(subst _, ,$*)) REPORT_MODE=$(word 1,$(subst _, ,$*)) \
	    REPORT_PARASITICS=$(TIMING_PARASITICS) REPORT_FILE=$(abspath $@)) > /dev/null

top-picture: doc/images/udine_lut.png

doc/images/udine_lut.png: $(TOP)/final/udine_lut.def $(TOP_FLOW)/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(call top_stage,run RUN_SCRIPT=$(abspath $(TOP_FLOW)/picture.tcl) \
	    OPENROAD_EXE=$$(command -v openroad) RUN_LOG_NAME_STEM=picture \
	    PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@))
