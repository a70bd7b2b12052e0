# ============================================================================
# top.mk : make stages of the top level
# ============================================================================

TOP_RTL    := $(call design_files,designs/udine_lut.json)
TOP_SDC    ?= constraints/udine_lut.sdc
TOP_CONFIG := flow/udine_lut/config.mk
TOP_WORK   := $(TOP)/work
TOP_RESULT := $(TOP_WORK)/results/asap7/udine_lut/base

top-synth: $(TOP)/synth/udine_lut.v

# The lanes are timed by their slow view
$(TOP)/synth/inputs.sha: $(LANE)/abstract/lut_lane_ss.lib FORCE
	$(call hash_inputs,$(TOP_RTL) $(TOP_SDC) $< tools/synth.tcl tools/flow.mk)

$(TOP)/synth/udine_lut.v: $(TOP)/synth/inputs.sha
	$(call synthesize,udine_lut,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth,lut_lane,$(LANE)/abstract/lut_lane_ss.lib)
	cp $(TOP_SDC) $(TOP)/synth/udine_lut.sdc
	@grep -h 'FLOW-040' $(TOP)/synth/synth.log

top-place: $(TOP)/udine_lut_place.def

$(TOP)/place.sha: $(TOP)/synth/udine_lut.v lane-abstract FORCE
	$(call hash_inputs,$< $(TOP)/synth/udine_lut.sdc $(wildcard $(LANE)/abstract/*) \
	    $(wildcard flow/udine_lut/*) $(wildcard flow/scan/*.tcl) tools/flow.mk)

$(TOP)/udine_lut_place.def: $(TOP)/place.sha
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),do-yosys do-1_synth do-floorplan do-place)
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) \
	    RUN_LOG_NAME_STEM=3_def STAGE_DB=3_place.odb STAGE_DEF=$(abspath $@))

