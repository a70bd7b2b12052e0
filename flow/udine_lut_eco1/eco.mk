# ============================================================================
# eco.mk : release 1.3, the functional ECO on the routed top of release 1.2
# ============================================================================

# The frozen design is release 1.2: its RTL, constraints and scripts stay as
# they are, and its databases are built by the stages of top.mk. The change
# is the patch eco/rtl.patch (and eco/bench.patch for the bench), applied to
# a copy of the release 1.2 files under $(ECO)/src and synthesized with the
# same script. The ECO stage starts from the routed top of release 1.2 and
# writes its own database, SPEF and GDS under the flow variant eco1, beside
# the untouched release 1.2 results.

ECO         := $(BUILD)/udine_lut_eco1
ECO_SRC     := $(ECO)/src
ECO_FLOW    := flow/udine_lut_eco1
ECO_VARIANT := eco1
ECO_RESULT  := $(TOP_WORK)/results/asap7/udine_lut/$(ECO_VARIANT)
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL      = $(call design_files,designs/udine_lut_eco1.json)

# New cells go into the spine below the register file, whose own rows are
# the top's most crowded (x0 y0 x1 y1 in um). The leaf buffers of the clk
# tree within ECO_LEAF_REACH um take the 74 new registers, up to
# ECO_LEAF_RATIO sinks per unit of drive. The nine leaves around the
# register file drive 227 sinks with a drive of 46 in all (4 to 6 each), so
# 6.6 gives room for 78, and the busiest, a BUFx4 with 30 sinks, gets none.
ECO_WINDOW     ?= 172 158 208 178
ECO_LEAF_RATIO ?= 6.6
ECO_LEAF_REACH ?= 40

# Weight of a new register's leaf buffer when the register is placed, in
# pins: about half of a counter register's own pins
ECO_LEAF_PULL ?= 4

.PHONY: eco-src eco-synth

# ----------------------------------------------------------------------------
# Patched copy of the RTL and the bench
# ----------------------------------------------------------------------------

eco-src: $(ECO_SRC)/patched

$(ECO)/src.sha: FORCE
	$(call hash_inputs,$(TOP_RTL) tb/udine_lut_tb.sv $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(TOP_RTL) tb/udine_lut_tb.sv $(ECO_SRC)
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --forward --batch < $(patch) &&) true
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched copy, with the top's script and constraints
# ----------------------------------------------------------------------------

eco-synth: $(ECO)/synth/udine_lut.v

$(ECO)/synth/inputs.sha: $(ECO_SRC)/patched $(GRADE_FILE) FORCE
	$(call hash_inputs,$(ECO_RTL) $(TOP_SDC) $(GRADE_FILE) $(LANE)/abstract/lut_lane_ss.lib tools/synth.tcl tools/flow.mk)

$(ECO)/synth/udine_lut.v: $(ECO)/synth/inputs.sha
	$(call synthesize,udine_lut,$(ECO_RTL),$(TOP_SDC),$(ECO)/synth,lut_lane,$(LANE)/abstract/lut_lane_ss.lib)
	cp $(TOP_SDC) $(ECO)/synth/udine_lut.sdc
	@grep -h 'FLOW-040' $(ECO)/synth/synth.log

# ----------------------------------------------------------------------------
# Cones of the new registers
# ----------------------------------------------------------------------------

ECO_START := $(TOP_RESULT)/6_final.odb
ECO_LEFS  := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef) $(LANE)/abstract/lut_lane.lef

$(ECO)/cones.txt: $(ECO)/synth/udine_lut.v $(TOP)/final/udine_lut.v $(ECO_FLOW)/eco_cones.py
	python3 $(ECO_FLOW)/eco_cones.py $(TOP)/final/udine_lut.v $< --lef $(ECO_LEFS) -o $@

# $(call eco_stage,STEPS): the layout flow on the top's work folder, in the
# ECO's own flow variant and build folder
eco_stage = $(call layout,$(TOP_CONFIG),$(TOP_WORK),TOP_BUILD=$(abspath $(ECO)) FLOW_VARIANT=$(ECO_VARIANT) $(1))

# ----------------------------------------------------------------------------
# Patch: cones, read terms, placement, clocks and scan
# ----------------------------------------------------------------------------

.PHONY: eco-patch

eco-patch: $(ECO_RESULT)/1_patch.odb

$(ECO)/patch.sha: $(ECO)/cones.txt FORCE
	$(call hash_inputs,$< $(TOP)/final/udine_lut.def $(TOP)/scan_chains.txt $(ECO_FLOW)/eco_patch.tcl $(ECO_FLOW)/eco.mk $(TOP_CONFIG))

$(ECO_RESULT)/1_patch.odb: $(ECO)/patch.sha
	@mkdir -p $(ECO_RESULT)
	$(call eco_stage,run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_patch.tcl) RUN_LOG_NAME_STEM=1_patch \
	    ECO_START=$(abspath $(ECO_START)) ECO_CELLS=$(abspath $(ECO)/cones.txt) \
	    ECO_CHAINS_IN=$(abspath $(TOP)/scan_chains.txt) ECO_CHAINS_OUT=$(abspath $(ECO)/scan_chains.txt) \
	    ECO_CELL_LIST=$(abspath $(ECO)/cells_added.txt) ECO_WINDOW='$(ECO_WINDOW)' ECO_LEAF_RATIO=$(ECO_LEAF_RATIO) \
	    ECO_LEAF_REACH=$(ECO_LEAF_REACH) ECO_LEAF_PULL=$(ECO_LEAF_PULL))

# ----------------------------------------------------------------------------
# Repair rounds on the placed patch, and routing
# ----------------------------------------------------------------------------

# Setup is repaired at SS in func at the layout's grade, hold at FF in each
# mode that times the new paths: func for the counters, shift for the new
# links of the chains, capture for the test clock. The last routed round
# pads the pixel inputs' hold at FF back to the 11 ps that release 1.2's top
# had (10.9 ps at sign-off), since the new registers load leaves that also
# clock the pixel input registers, whose clock then comes a few ps later.
ECO_SETUP_MARGIN ?= 30
ECO_NEW_HOLD     ?= 20
ECO_PIXEL_HOLD   ?= 11
ECO_PAD_CELL     ?= BUFx2_ASAP7_75t_R

.PHONY: eco-repair eco-route

# $(call eco_repair,ROUND,INPUT,OUTPUT,MODE,CORNER,SETUP,HOLD,PARASITICS[,PORTS,MARGIN])
eco_repair = $(call eco_stage,run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_repair.tcl) RUN_LOG_NAME_STEM=$(1) \
                 ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_MODE=$(4) CORNERS=$(5) ECO_SETUP=$(6) \
                 ECO_HOLD=$(7) ECO_PARASITICS=$(8) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
                 ECO_HOLD_MARGIN_NEW=$(or $(10),$(ECO_NEW_HOLD)) ECO_PORTS='$(9)' ECO_PAD_CELL=$(ECO_PAD_CELL))

eco-repair: $(ECO_RESULT)/2_repair.odb

$(ECO)/repair.sha: $(ECO_RESULT)/1_patch.odb FORCE
	$(call hash_inputs,$< $(ECO_FLOW)/eco_repair.tcl $(TOP_SDC) $(GRADE_FILE))

$(ECO_RESULT)/2_repair.odb: $(ECO)/repair.sha
	$(call eco_repair,2_1_setup,1_patch.odb,2_1_setup.odb,func,slow,1,0,estimate)
	$(call eco_repair,2_2_hold,2_1_setup.odb,2_2_hold.odb,func,fast,0,1,estimate)
	$(call eco_repair,2_3_shift,2_2_hold.odb,2_3_shift.odb,shift,fast,0,1,estimate)
	$(call eco_repair,2_4_capture,2_3_shift.odb,2_repair.odb,capture,fast,0,1,estimate)

eco-route: $(ECO_RESULT)/3_route.odb

$(ECO)/route.sha: $(ECO_RESULT)/2_repair.odb FORCE
	$(call hash_inputs,$< $(ECO_FLOW)/eco_route.tcl)

$(ECO_RESULT)/3_route.odb: $(ECO)/route.sha
	$(call eco_stage,run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_route.tcl) RUN_LOG_NAME_STEM=3_route \
	    ECO_ROUND=3_route ECO_INPUT=2_repair.odb ECO_OUTPUT=3_route.odb ECO_CELL_LIST=$(abspath $(ECO)/cells_routed.txt))

# The same rounds again on the routed patch, timed extracted, and a second
# route of the nets they change
.PHONY: eco-reroute

eco-reroute: $(ECO_RESULT)/4_route.odb

$(ECO)/reroute.sha: $(ECO_RESULT)/3_route.odb FORCE
	$(call hash_inputs,$< $(ECO_FLOW)/eco_repair.tcl $(ECO_FLOW)/eco_route.tcl $(TOP_SDC) $(GRADE_FILE))

$(ECO_RESULT)/4_route.odb: $(ECO)/reroute.sha
	$(call eco_repair,4_1_setup,3_route.odb,4_1_setup.odb,func,slow,1,0,extraction)
	$(call eco_repair,4_2_hold,4_1_setup.odb,4_2_hold.odb,func,fast,0,1,extraction)
	$(call eco_repair,4_3_shift,4_2_hold.odb,4_3_shift.odb,shift,fast,0,1,extraction)
	$(call eco_repair,4_4_capture,4_3_shift.odb,4_4_capture.odb,capture,fast,0,1,extraction)
	$(call eco_repair,4_5_pixel,4_4_capture.odb,4_repair.odb,func,fast,0,1,extraction,^pix_in_,$(ECO_PIXEL_HOLD))
	$(call eco_stage,run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_route.tcl) RUN_LOG_NAME_STEM=4_route \
	    ECO_ROUND=4_route ECO_INPUT=4_repair.odb ECO_OUTPUT=4_route.odb ECO_CELL_LIST=$(abspath $(ECO)/cells_final.txt))

# ----------------------------------------------------------------------------
# Timing of an ECO stage by mode and corner
# ----------------------------------------------------------------------------

# make eco-timing ECO_TIMING_STAGE=2_repair.odb ECO_TIMING_PARASITICS=placement
ECO_TIMING_STAGE      ?= 6_final.odb
ECO_TIMING_PARASITICS ?= extraction
ECO_TIMING            := $(ECO)/timing/$(basename $(ECO_TIMING_STAGE))

.PHONY: eco-timing

eco-timing: $(foreach mode,$(TOP_MODES),$(foreach corner,slow fast,$(ECO_TIMING)/$(mode)_$(corner).txt))
	cat $^ > $(ECO_TIMING)/summary.txt
	@cat $(ECO_TIMING)/summary.txt

$(ECO_TIMING)/%.txt: FORCE
	@mkdir -p $(@D)
	$(call eco_stage,run RUN_SCRIPT=$(abspath $(TOP_FLOW)/timing_report.tcl) \
	    RUN_LOG_NAME_STEM=timing_$(basename $(ECO_TIMING_STAGE))_$* STAGE_DB=$(ECO_TIMING_STAGE) \
	    CORNERS=$(word 2,$(subst _, ,$*)) REPORT_MODE=$(word 1,$(subst _, ,$*)) \
	    REPORT_PARASITICS=$(ECO_TIMING_PARASITICS) REPORT_FILE=$(abspath $@)) > /dev/null

# ----------------------------------------------------------------------------
# Final database, netlist and GDS merged with the lanes
# ----------------------------------------------------------------------------

ECO_FINAL      := $(addprefix $(ECO)/final/udine_lut,.def .v .gds .spef)
ECO_LANE_SHELL := $(ECO)/lane_shell/lut_lane.gds

.PHONY: eco-final

eco-final: $(ECO_FINAL)

$(ECO)/final.sha: $(ECO_RESULT)/4_route.odb FORCE
	$(call hash_inputs,$< $(LANE_GDS) $(LANE)/abstract/lut_lane.lef $(TOP_FLOW)/layer_rc.tcl \
	    $(TOP_FLOW)/lane_gds_shell.py $(TOP_CONFIG))

$(ECO_FINAL) &: $(ECO)/final.sha
	rm -f $(ECO_RESULT)/6_final.* $(ECO_RESULT)/6_1_merged.gds $(ECO_LANE_SHELL)
	cp $(ECO_RESULT)/4_route.odb $(ECO_RESULT)/6_1_fill.odb
	cp $(TOP_RESULT)/6_1_fill.sdc $(ECO_RESULT)/6_1_fill.sdc
	cp $(TOP_RESULT)/5_route.sdc $(ECO_RESULT)/5_route.sdc
	$(call eco_stage,do-6_final.sdc do-6_report)
	@mkdir -p $(dir $(ECO_LANE_SHELL))
	klayout -zz -r $(TOP_FLOW)/lane_gds_shell.py -rd in=$(LANE_GDS) -rd out=$(ECO_LANE_SHELL) \
	    -rd def=$(ECO_RESULT)/6_final.def -rd tech_lef=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	$(call eco_stage,do-gds)
	@mkdir -p $(ECO)/final
	cp $(ECO_RESULT)/6_final.def $(ECO)/final/udine_lut.def
	cp $(ECO_RESULT)/6_final.v $(ECO)/final/udine_lut.v
	cp $(ECO_RESULT)/6_final.gds $(ECO)/final/udine_lut.gds
	cp $(ECO_RESULT)/6_final.spef $(ECO)/final/udine_lut.spef

# ----------------------------------------------------------------------------
# Picture of the spine with the ECO's cells marked
# ----------------------------------------------------------------------------

.PHONY: eco-picture

eco-picture: doc/images/udine_lut_eco1.png

doc/images/udine_lut_eco1.png: $(ECO)/final/udine_lut.def $(ECO_FLOW)/picture.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_CELLS=$(ECO)/cells_final.txt \
	    PICTURE_LEFS='$(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE)/abstract/lut_lane.lef' \
	    PICTURE_AREA='$(ECO_PICTURE_AREA)' PICTURE_IMAGE=$(abspath $(ECO)/picture.png) \
	    $(PIN) openroad -gui -no_splash $(ECO_FLOW)/picture.tcl > $(ECO)/picture.log 2>&1 \
	  || { tail -20 $(ECO)/picture.log; exit 1; }
	magick $(ECO)/picture.png -colors 64 PNG8:$@

# The spine from the register file down to below the window
ECO_PICTURE_AREA ?= 160 140 220 205
