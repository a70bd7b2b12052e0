# ============================================================================
# eco.mk : release 2.1, metal-only ECO on release 2.0's top
# ============================================================================

# Release 2.0 is the frozen design: make rebuilds its databases from rtl/,
# tb/ and its scripts, and they stay untouched. The change is the patches in
# eco/, applied to copies under $(ECO)/src, and the stage below joins spare
# cells of release 2.0's routed top in the metal layers alone.

ECO         := $(BUILD)/udine_lut_eco2
ECO_SRC     := $(ECO)/src
ECO_FLOW    := flow/udine_lut_eco2
ECO_VARIANT := eco2
ECO_RESULT  := $(TOP_WORK)/results/asap7/udine_lut/$(ECO_VARIANT)
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch eco/resets.patch)
ECO_RTL      = $(call design_files,designs/udine_lut_eco2.json)

.PHONY: eco-src eco-synth eco-start eco-patch eco-timing eco-route eco-final eco-masks eco-picture

# ----------------------------------------------------------------------------
# Patched copy of the RTL and the benches
# ----------------------------------------------------------------------------

eco-src: $(ECO_SRC)/patched

$(ECO)/src.sha: FORCE
	$(call hash_inputs,$(wildcard rtl/*/*.sv) $(wildcard tb/*.sv tb/*/*.sv) tests/benches/reset_release_tb.sv $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests/benches
	cp -r rtl tb $(ECO_SRC)
	cp tests/benches/reset_release_tb.sv $(ECO_SRC)/tests/benches
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 < $(patch) &&) true
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched copy, for equivalence only
# ----------------------------------------------------------------------------

eco-synth: $(ECO)/synth/udine_lut.v

$(ECO)/synth/inputs.sha: $(ECO_SRC)/patched $(GRADE_FILE) FORCE
	$(call hash_inputs,$(ECO_RTL) $(TOP_SDC) $(GRADE_FILE) $(LANE)/abstract/lut_lane_ss.lib tools/synth.tcl tools/flow.mk)

$(ECO)/synth/udine_lut.v: $(ECO)/synth/inputs.sha
	$(call synthesize,udine_lut,$(ECO_RTL),$(TOP_SDC),$(ECO)/synth,lut_lane,$(LANE)/abstract/lut_lane_ss.lib)
	cp $(TOP_SDC) $(ECO)/synth/udine_lut.sdc

# ----------------------------------------------------------------------------
# Start: release 2.0's routed top, as taped out
# ----------------------------------------------------------------------------

# The new metal must fit the base masks already made, so the stage stops
# unless the rebuilt top equals release 2.0's final DEF byte for byte
ECO_START_DEF ?= $(TOP)/final/udine_lut.def
ECO_START     := $(TOP_RESULT)/6_final.odb

eco-start: $(ECO)/start.txt

$(ECO)/start.txt: $(ECO_START_DEF) eco/release_2_0.sha256 FORCE
	@mkdir -p $(@D)
	@expected=$$(awk '$$2 == "udine_lut.def" {print $$1}' eco/release_2_0.sha256); \
	 actual=$$(sha256sum < $(ECO_START_DEF) | cut -d' ' -f1); \
	 if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
	   echo "eco-start: $(ECO_START_DEF) has sha256 $$actual, release 2.0's top has '$$expected'"; exit 1; \
	 fi; \
	 echo "$$actual  $(ECO_START_DEF)" > $@.new; \
	 cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
	@echo "eco-start: $(ECO_START_DEF) equals release 2.0's top"

# $(call eco_stage,STEPS): the layout flow on the top's work folder, in the
# ECO's own flow variant and build folder
eco_stage = $(call layout,$(TOP_CONFIG),$(TOP_WORK),TOP_BUILD=$(abspath $(ECO)) FLOW_VARIANT=$(ECO_VARIANT) $(1))

# ----------------------------------------------------------------------------
# Spare pins joined to the new nets, and trims of nets that keep their M5
# ----------------------------------------------------------------------------

eco-patch: $(ECO_RESULT)/1_patch.odb

$(ECO)/patch.sha: $(ECO)/start.txt FORCE
	$(call hash_inputs,$< $(ECO_FLOW)/connections.txt $(ECO_FLOW)/trims.txt $(ECO_FLOW)/eco_patch.tcl $(ECO_FLOW)/trim_def.py)

$(ECO_RESULT)/1_patch.odb: $(ECO)/patch.sha
	@mkdir -p $(ECO_RESULT)
	$(call eco_stage,run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_patch.tcl) RUN_LOG_NAME_STEM=1_patch \
	    ECO_START=$(abspath $(ECO_START)) ECO_CONNECTIONS=$(abspath $(ECO_FLOW)/connections.txt) \
	    ECO_TRIMS=$(abspath $(ECO_FLOW)/trims.txt) ECO_NETS=$(abspath $(ECO)/nets_rerouted.txt))
	python3 $(ECO_FLOW)/trim_def.py $(ECO_RESULT)/1_patch.def $(ECO_FLOW)/trims.txt -o $(ECO_RESULT)/1_trim.def
	python3 $(ECO_FLOW)/scan_chains.py $(TOP)/scan_chains.txt $(ECO_FLOW)/connections.txt -o $(ECO)/scan_chains.txt

# ----------------------------------------------------------------------------
# New paths by mode and corner, before and after wiring
# ----------------------------------------------------------------------------

# make eco-timing ECO_TIMING_STAGE=1_patch.odb ECO_TIMING_PARASITICS=placement
# at the grade of CLK_PERIOD_PS; 6_final.odb of the base variant gives the
# same paths on release 2.0
ECO_TIMING_STAGE      ?= 1_patch.odb
ECO_TIMING_VARIANT    ?= $(ECO_VARIANT)
ECO_TIMING_PARASITICS ?= placement
ECO_TIMING            := $(ECO)/timing/$(ECO_TIMING_VARIANT)_$(basename $(ECO_TIMING_STAGE))_$(ECO_TIMING_PARASITICS)_$(CLK_PERIOD_PS)

eco-timing: $(foreach run,func_slow func_fast shift_fast capture_fast,$(ECO_TIMING)/$(run).txt)
	cat $^ > $(ECO_TIMING)/summary.txt
	@cat $(ECO_TIMING)/summary.txt

$(ECO_TIMING)/%.txt: FORCE
	@mkdir -p $(@D)
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),TOP_BUILD=$(abspath $(ECO)) FLOW_VARIANT=$(ECO_TIMING_VARIANT) \
	    run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_timing.tcl) \
	    RUN_LOG_NAME_STEM=timing_$(basename $(ECO_TIMING_STAGE))_$* STAGE_DB=$(ECO_TIMING_STAGE) \
	    CORNERS=$(word 2,$(subst _, ,$*)) REPORT_MODE=$(word 1,$(subst _, ,$*)) \
	    REPORT_PARASITICS=$(ECO_TIMING_PARASITICS) REPORT_SPEF=$(abspath $(ECO_TIMING_SPEF)) \
	    ECO_CONNECTIONS=$(abspath $(ECO_FLOW)/connections.txt) REPORT_FILE=$(abspath $@)) > /dev/null

# ----------------------------------------------------------------------------
# Routing of the touched nets, every other wire held
# ----------------------------------------------------------------------------

eco-route: $(ECO_RESULT)/2_route.odb

$(ECO)/route.sha: $(ECO_RESULT)/1_patch.odb FORCE
	$(call hash_inputs,$< $(ECO)/nets_rerouted.txt $(ECO_FLOW)/eco_route.tcl $(ECO_FLOW)/splice_def.py $(ECO_FLOW)/eco_load.tcl)

# The router works in a scratch session read from the DEF, in which every
# held net is a special net. Only the touched nets' wiring is then taken
# into the patched DEF, from which the ECO's database is read.
$(ECO_RESULT)/2_route.odb: $(ECO)/route.sha
	rm -f $(ECO_RESULT)/2_*
	$(call eco_stage,run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_route.tcl) RUN_LOG_NAME_STEM=2_1_route \
	    ECO_INPUT_DEF=$(abspath $(ECO_RESULT)/1_trim.def) ECO_NETS=$(abspath $(ECO)/nets_rerouted.txt) \
	    ECO_OUTPUT_DEF=$(abspath $(ECO_RESULT)/2_1_route.def))
	python3 $(ECO_FLOW)/splice_def.py $(ECO_RESULT)/1_trim.def $(ECO_RESULT)/2_1_route.def \
	    --nets $(ECO)/nets_rerouted.txt -o $(ECO_RESULT)/2_route.def
	$(call eco_stage,run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco_load.tcl) RUN_LOG_NAME_STEM=2_2_load \
	    ECO_INPUT_DEF=$(abspath $(ECO_RESULT)/2_route.def) ECO_OUTPUT=$(abspath $@))

# ----------------------------------------------------------------------------
# Final database, netlist and GDS merged with the lanes
# ----------------------------------------------------------------------------

ECO_FINAL      := $(addprefix $(ECO)/final/udine_lut,.def .v .gds .spef _spares.txt)
ECO_LANE_SHELL := $(ECO)/lane_shell/lut_lane.gds

eco-final: $(ECO_FINAL)

$(ECO)/final.sha: $(ECO_RESULT)/2_route.odb FORCE
	$(call hash_inputs,$< $(LANE_GDS) $(LANE)/abstract/lut_lane.lef $(TOP_FLOW)/layer_rc.tcl \
	    $(TOP_FLOW)/lane_gds_shell.py $(TOP_CONFIG) $(ECO_FLOW)/spare_list.py $(TOP)/final/udine_lut_spares.txt)

$(ECO_FINAL) &: $(ECO)/final.sha
	rm -f $(ECO_RESULT)/6_final.* $(ECO_RESULT)/6_1_merged.gds $(ECO_LANE_SHELL)
	cp $(ECO_RESULT)/2_route.odb $(ECO_RESULT)/6_1_fill.odb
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
	python3 $(ECO_FLOW)/spare_list.py $(TOP)/final/udine_lut_spares.txt $(ECO)/final/udine_lut.def \
	    $(ECO_FLOW)/connections.txt -o $(ECO)/final/udine_lut_spares.txt

# ----------------------------------------------------------------------------
# Masks that change from release 2.0
# ----------------------------------------------------------------------------

eco-masks: $(ECO)/masks.txt

$(ECO)/masks.txt: $(TOP)/final/udine_lut.gds $(ECO)/final/udine_lut.gds $(ECO_FLOW)/mask_diff.py
	klayout -zz -r $(ECO_FLOW)/mask_diff.py -rd old=$(TOP)/final/udine_lut.gds -rd new=$(ECO)/final/udine_lut.gds \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@
	@cat $@

# ----------------------------------------------------------------------------
# Picture of the used spares and rerouted nets
# ----------------------------------------------------------------------------

# From the register file group to the download group (x0 y0 x1 y1 in um)
ECO_PICTURE_AREA ?= 150 170 205 200

doc/images/udine_lut_eco2.png: $(ECO)/final/udine_lut.def $(ECO_FLOW)/picture.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_CELLS=$(ECO)/final/udine_lut_spares.txt \
	    PICTURE_NETS=$(ECO)/nets_rerouted.txt PICTURE_AREA='$(ECO_PICTURE_AREA)' \
	    PICTURE_LEFS='$(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE)/abstract/lut_lane.lef' \
	    PICTURE_IMAGE=$(abspath $(ECO)/picture.png) \
	    $(PIN) openroad -gui -no_splash $(ECO_FLOW)/picture.tcl > $(ECO)/picture.log 2>&1 \
	  || { tail -20 $(ECO)/picture.log; exit 1; }
	magick $(ECO)/picture.png -colors 64 PNG8:$@

eco-picture: doc/images/udine_lut_eco2.png
