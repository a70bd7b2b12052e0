# ============================================================================
# handoff.mk : hand-off views of the lane and the top
# ============================================================================

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_LEVELS  := lut_lane udine_lut
HANDOFF_MODES   := func mbist shift capture
HANDOFF_CORNERS := ss tt ff

# ----------------------------------------------------------------------------
# Top of the hand-off
# ----------------------------------------------------------------------------

# Release 2.1 hands off the ECO's top (eco2) with the lanes of release 2.0,
# and HANDOFF_TOP=base hands off release 2.0's top. The level is udine_lut
# either way, since the ECO changes no port.
HANDOFF_TOP ?= eco2

HANDOFF_TOP_RUN_base      := udine_lut
HANDOFF_TOP_FOLDER_base   := $(TOP)
HANDOFF_TOP_RESULT_base   := $(TOP_RESULT)
HANDOFF_TOP_ABSTRACT_base := $(TOP)/abstract

# The ECO's folders come from eco.mk, which is read ahead of this file
HANDOFF_ECO_ABSTRACT ?= $(ECO)/abstract

HANDOFF_TOP_RUN_eco2      := udine_lut_eco2
HANDOFF_TOP_FOLDER_eco2   := $(ECO)
HANDOFF_TOP_RESULT_eco2   := $(ECO_RESULT)
HANDOFF_TOP_ABSTRACT_eco2 := $(HANDOFF_ECO_ABSTRACT)
HANDOFF_TOP_NAME_eco2     := eco2, release 2.1 ECO (flow variant $(ECO_VARIANT)) on release 2.0's routed top

ifeq ($(HANDOFF_TOP_RUN_$(HANDOFF_TOP)),)
$(error HANDOFF_TOP is '$(HANDOFF_TOP)': use eco2 for release 2.1 or base for release 2.0)
endif
ifeq ($(and $(HANDOFF_TOP_FOLDER_$(HANDOFF_TOP)),$(HANDOFF_TOP_RESULT_$(HANDOFF_TOP))),)
$(error HANDOFF_TOP=$(HANDOFF_TOP) names no build folder: read flow/handoff.mk after the file that sets it)
endif

# Sign-off runs whose extraction the SPEF files copy, and the verdicts that
# a run may have given. A run limited with --only gives PARTIAL.
HANDOFF_SIGNOFF      ?= $(BUILD)/signoff/$(HANDOFF_TOP_RUN_$(HANDOFF_TOP))
HANDOFF_LANE_SIGNOFF ?= $(BUILD)/signoff/lut_lane
HANDOFF_VERDICTS     ?= PASS

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------

# Slow corner of the kit, as the layouts were timed
HANDOFF_KIT_LIBS := $(foreach vt,L R SL,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))

HANDOFF_LIBERTY_lut_lane  := $(HANDOFF_KIT_LIBS) $(SRAM_LIB)
HANDOFF_LIBERTY_udine_lut := $(HANDOFF_KIT_LIBS) $(HANDOFF)/lut_lane/lut_lane_ss.lib

HANDOFF_FINAL_lut_lane  := $(LANE_FINAL)
HANDOFF_FINAL_udine_lut := $(HANDOFF_TOP_FOLDER_$(HANDOFF_TOP))/final

HANDOFF_ABSTRACT_lut_lane  := $(LANE)/abstract
HANDOFF_ABSTRACT_udine_lut := $(HANDOFF_TOP_ABSTRACT_$(HANDOFF_TOP))

HANDOFF_RESULT_lut_lane  := $(LANE_RESULT)
HANDOFF_RESULT_udine_lut := $(HANDOFF_TOP_RESULT_$(HANDOFF_TOP))

HANDOFF_SIGNOFF_lut_lane  := $(HANDOFF_LANE_SIGNOFF)
HANDOFF_SIGNOFF_udine_lut := $(HANDOFF_SIGNOFF)

HANDOFF_SDC_lut_lane  := $(LANE_SDC)
HANDOFF_SDC_udine_lut := $(TOP_SDC)

# Lists that only an ECO's top hands off, and the check that they wait for
HANDOFF_LISTS_eco2 := _scan_chains.txt _masks.txt
HANDOFF_CHECK_eco2 := $(HANDOFF_LOGS)/udine_lut/eco.txt

# Constraints of each mode at each grade: LEVEL_MODE.sdc at 941.176 ps and
# LEVEL_1200_MODE.sdc at 833.333 ps
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _spares.txt \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc _1200_$(mode).sdc) \
                  $(if $(filter udine_lut,$(1)),$(HANDOFF_LISTS_$(HANDOFF_TOP))))

.PHONY: handoff handoff-check-sdc eco-abstract

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST.txt)

# ----------------------------------------------------------------------------
# Abstract of the ECO's top: LEF, and Liberty from one session a corner
# ----------------------------------------------------------------------------

# The views are written from the ECO's final database in its own flow
# variant, as top-abstract writes those of release 2.0. HANDOFF_ECO_LOGS
# moves the sessions' logs and reports out of the top's work folder.
HANDOFF_ECO_FILES := $(addprefix $(HANDOFF_ECO_ABSTRACT)/,udine_lut.lef udine_lut_ss.lib udine_lut_ff.lib udine_lut_tt.lib)
HANDOFF_ECO_LOGS  ?=

handoff_eco_stage = $(call layout,$(TOP_CONFIG),$(TOP_WORK), \
                        TOP_BUILD=$(abspath $(ECO)) FLOW_VARIANT=$(ECO_VARIANT) \
                        $(if $(HANDOFF_ECO_LOGS),LOG_DIR=$(abspath $(HANDOFF_ECO_LOGS))/logs \
                          REPORTS_DIR=$(abspath $(HANDOFF_ECO_LOGS))/reports \
                          OBJECTS_DIR=$(abspath $(HANDOFF_ECO_LOGS))/objects) $(1))

eco-abstract: $(HANDOFF_ECO_FILES)

$(HANDOFF_ECO_ABSTRACT)/udine_lut_%.lib: $(ECO)/final/udine_lut.def flow/common/abstract.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	$(call handoff_eco_stage,run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$* CORNERS=$(call view_corner,$*) STAGE_DB=6_final.odb \
	    VIEW_SPEF=$(abspath $(ECO)/final/udine_lut.spef) VIEW_SDC=$(abspath $(TOP_SDC)) \
	    VIEW_LIB=$(abspath $@))

$(HANDOFF_ECO_ABSTRACT)/udine_lut.lef: $(ECO)/final/udine_lut.def flow/common/abstract.tcl
	@mkdir -p $(@D)
	$(call handoff_eco_stage,run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_lef CORNERS=slow STAGE_DB=6_final.odb VIEW_LEF=$(abspath $@))

# ----------------------------------------------------------------------------
# Sign-off run of each level
# ----------------------------------------------------------------------------

# A missing report stops the hand-off, which never starts a sign-off run.
$(HANDOFF_SIGNOFF_lut_lane)/report.json $(HANDOFF_SIGNOFF_udine_lut)/report.json:
	@echo "$@ is missing. Run make signoff first: the hand-off SPEFs are the extraction of the sign-off run."
	@exit 1

# The top, the run and the verdicts that a level was handed off with. The
# file changes only when one of them does, and the level is then checked
# and copied again even where the files named are older than its copies.
handoff_selection_lut_lane  = run $(HANDOFF_SIGNOFF_lut_lane), verdicts $(HANDOFF_VERDICTS)
handoff_selection_udine_lut = top $(HANDOFF_TOP), run $(HANDOFF_SIGNOFF_udine_lut), verdicts $(HANDOFF_VERDICTS)

$(HANDOFF_LOGS)/%/selection.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(handoff_selection_$*)' > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

# Each sign-off run extracts every corner itself and judges timing on that
# extraction. Its files belong to the layout only while the run's list of
# inputs holds the hash of the level's final DEF. Every hand-off file of a
# level waits for this check, so that a failed check leaves the level's
# folder as it was. A passed check empties the folder, whose files are all
# copied again, so that no file of another top stays behind.
# $(call handoff_signoff,LEVEL,RUN)
define handoff_signoff
	@mkdir -p $(@D)
	python3 flow/handoff/check_signoff.py --report $(HANDOFF_SIGNOFF_$(1))/report.json \
	    --run $(2) $(foreach verdict,$(HANDOFF_VERDICTS),--verdict $(verdict)) --layout $(HANDOFF_FINAL_$(1))/$(1).def --design $(1) \
	    $(foreach corner,SS TT FF,--spef $(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner).spef) > $@.new \
	  || { rm -f $@.new; exit 1; }
	rm -rf $(HANDOFF)/$(1)
	mv $@.new $@
endef

$(HANDOFF_LOGS)/lut_lane/signoff.txt: $(HANDOFF_SIGNOFF_lut_lane)/report.json $(LANE_FINAL)/lut_lane.gds \
                                      $(HANDOFF_LOGS)/lut_lane/selection.txt flow/handoff/check_signoff.py
	$(call handoff_signoff,lut_lane,lut_lane)

$(HANDOFF_LOGS)/udine_lut/signoff.txt: $(HANDOFF_SIGNOFF_udine_lut)/report.json $(HANDOFF_FINAL_udine_lut)/udine_lut.def \
                                       $(HANDOFF_LOGS)/udine_lut/selection.txt flow/handoff/check_signoff.py
	$(call handoff_signoff,udine_lut,$(HANDOFF_TOP_RUN_$(HANDOFF_TOP)))

# ----------------------------------------------------------------------------
# Layout, abstract and parasitics
# ----------------------------------------------------------------------------

define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@
	@test -s $@ || { echo "$@: copy of $(1) is empty"; exit 1; }
endef

handoff_spef_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# The lane's netlist and DEF are written by the rule of its GDS.
$(HANDOFF)/lut_lane/lut_lane.gds: $(HANDOFF_LOGS)/lut_lane/signoff.txt $(LANE_FINAL)/lut_lane.gds
	$(call handoff_copy,$(LANE_FINAL)/lut_lane.gds)

$(HANDOFF)/lut_lane/lut_lane.v: $(HANDOFF_LOGS)/lut_lane/signoff.txt $(LANE_FINAL)/lut_lane.gds
	$(call handoff_copy,$(LANE_FINAL)/lut_lane.v)

# Spare list of each level (specification, section 8.3)
$(HANDOFF)/lut_lane/lut_lane_spares.txt: $(HANDOFF_LOGS)/lut_lane/signoff.txt $(LANE_FINAL)/lut_lane.gds
	$(call handoff_copy,$(LANE_FINAL)/lut_lane_spares.txt)

$(HANDOFF)/udine_lut/udine_lut_spares.txt: $(HANDOFF_LOGS)/udine_lut/signoff.txt $(HANDOFF_FINAL_udine_lut)/udine_lut.def \
                                          $(HANDOFF_CHECK_$(HANDOFF_TOP))
	$(call handoff_copy,$(HANDOFF_FINAL_udine_lut)/udine_lut_spares.txt)

$(HANDOFF)/lut_lane/lut_lane.lef: $(HANDOFF_LOGS)/lut_lane/signoff.txt $(HANDOFF_ABSTRACT_lut_lane)/lut_lane.lef
	$(call handoff_copy,$(HANDOFF_ABSTRACT_lut_lane)/lut_lane.lef)

$(HANDOFF)/lut_lane/lut_lane_%.lib: $(HANDOFF_LOGS)/lut_lane/signoff.txt $(HANDOFF_ABSTRACT_lut_lane)/lut_lane_%.lib
	$(call handoff_copy,$(HANDOFF_ABSTRACT_lut_lane)/lut_lane_$*.lib)

$(HANDOFF)/lut_lane/lut_lane_%.spef: $(HANDOFF_LOGS)/lut_lane/signoff.txt
	$(call handoff_copy,$(HANDOFF_SIGNOFF_lut_lane)/parasitics/$(call handoff_spef_corner,$*).spef)

# Top GDS, merged with the lanes
$(HANDOFF)/udine_lut/udine_lut.gds: $(HANDOFF_LOGS)/udine_lut/signoff.txt $(HANDOFF_FINAL_udine_lut)/udine_lut.gds
	$(call handoff_copy,$(HANDOFF_FINAL_udine_lut)/udine_lut.gds)

$(HANDOFF)/udine_lut/udine_lut.v: $(HANDOFF_LOGS)/udine_lut/signoff.txt $(HANDOFF_FINAL_udine_lut)/udine_lut.v
	$(call handoff_copy,$(HANDOFF_FINAL_udine_lut)/udine_lut.v)

$(HANDOFF)/udine_lut/udine_lut.lef: $(HANDOFF_LOGS)/udine_lut/signoff.txt $(HANDOFF_ABSTRACT_udine_lut)/udine_lut.lef
	$(call handoff_copy,$(HANDOFF_ABSTRACT_udine_lut)/udine_lut.lef)

$(HANDOFF)/udine_lut/udine_lut_%.lib: $(HANDOFF_LOGS)/udine_lut/signoff.txt $(HANDOFF_ABSTRACT_udine_lut)/udine_lut_%.lib
	$(call handoff_copy,$(HANDOFF_ABSTRACT_udine_lut)/udine_lut_$*.lib)

$(HANDOFF)/udine_lut/udine_lut_%.spef: $(HANDOFF_LOGS)/udine_lut/signoff.txt
	$(call handoff_copy,$(HANDOFF_SIGNOFF_udine_lut)/parasitics/$(call handoff_spef_corner,$*).spef)

# ----------------------------------------------------------------------------
# Masks, scan chains and spares of the ECO
# ----------------------------------------------------------------------------

# A metal-only ECO may change the top's metal-only layers alone
# (specification, section 8.3). The chain list and the spare list must
# account for every scan flop of the hand-off netlist, since the ECO links
# its used spare flop into a chain.
HANDOFF_ECO_LAYERS := M1-M7,V1-V6

$(HANDOFF_CHECK_eco2): $(HANDOFF_LOGS)/udine_lut/signoff.txt $(ECO)/masks.txt $(ECO)/scan_chains.txt \
                       $(ECO)/final/udine_lut_spares.txt $(ECO)/final/udine_lut.v flow/handoff/check_eco.py
	python3 flow/handoff/check_eco.py --masks $(ECO)/masks.txt --gds $(ECO)/final/udine_lut.gds \
	    --layers $(HANDOFF_ECO_LAYERS) --chains $(ECO)/scan_chains.txt \
	    --spares $(ECO)/final/udine_lut_spares.txt --netlist $(ECO)/final/udine_lut.v > $@.new \
	  || { rm -f $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF)/udine_lut/udine_lut_masks.txt: $(HANDOFF_CHECK_eco2)
	$(call handoff_copy,$(ECO)/masks.txt)

$(HANDOFF)/udine_lut/udine_lut_scan_chains.txt: $(HANDOFF_CHECK_eco2)
	$(call handoff_copy,$(ECO)/scan_chains.txt)

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# The project's SDC sources a helper of the sign-off installation and reads
# SDC_MODE. Each mode is read on the final database with the slow corner's
# sign-off SPEF and the built tree, and written back with every port delay
# resolved against its reference pin. A warning from the SPEF on would mean
# parasitics of another layout or a constraint lost on the way, so it stops
# the rule.
# $(call handoff_write_sdc,LEVEL,MODE,OUT,PERIOD_PS)
define handoff_write_sdc
	$(call layout_script,flow/handoff/write_sdc.tcl,$(basename $(3)).log, \
	    HANDOFF_LIBERTY='$(HANDOFF_LIBERTY_$(1))' HANDOFF_DB=$(HANDOFF_RESULT_$(1))/6_final.odb \
	    HANDOFF_RC=$(PLATFORM_DIR)/setRC.tcl HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_ss.spef \
	    HANDOFF_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_MODE=$(2) HANDOFF_OUT=$(3) CLK_PERIOD_PS=$(4))
	@grep -q '^handoff: wrote $(2) ' $(basename $(3)).log \
	  || { echo "$(basename $(3)).log: no SDC written"; exit 1; }
	@if sed -n '/^handoff: reading /,$$p' $(basename $(3)).log | grep -E 'WARNING|ERROR|Error'; then \
	    echo "$(HANDOFF_SDC_$(1)): not clean in the $(2) mode (log $(basename $(3)).log)"; exit 1; fi
endef

# A hand-off SDC must name no file or variable of this machine, and must be
# read without a warning or error by a fresh session that holds only the
# level's hand-off netlist and the Liberty it is timed with.
# $(call handoff_check_sdc,LEVEL,SDC,LOG)
define handoff_check_sdc
	@test -s $(2) || { echo "$(2): missing or empty"; exit 1; }
	@if grep -nE '/opt|/work|/var|(^|[;[:space:][])source[[:space:]]|env\(|getenv' $(2); then \
	    echo "$(2): names a path or the environment of this machine"; exit 1; fi
	$(call layout_script,flow/handoff/check_sdc.tcl,$(3), \
	    HANDOFF_LIBERTY='$(HANDOFF_LIBERTY_$(1))' HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	    HANDOFF_DESIGN=$(1) HANDOFF_CHECK_SDC=$(2))
	@grep -q '^handoff: read [1-9][0-9]* clocks' $(3) || { echo "$(3): the SDC was not read to its end"; exit 1; }
	@if sed -n '/^handoff: reading /,$$p' $(3) | grep -E 'WARNING|ERROR|Error'; then \
	    echo "$(2): not clean when read alone (log $(3))"; exit 1; fi
endef

HANDOFF_SDC_SCRIPTS := flow/handoff/write_sdc.tcl flow/handoff/check_sdc.tcl

HANDOFF_LANE_SDC_INPUTS := $(HANDOFF_LOGS)/lut_lane/signoff.txt $(LANE_SDC) $(HANDOFF_SDC_SCRIPTS) \
                           $(HANDOFF)/lut_lane/lut_lane_ss.spef $(HANDOFF)/lut_lane/lut_lane.v
HANDOFF_TOP_SDC_INPUTS  := $(HANDOFF_LOGS)/udine_lut/signoff.txt $(TOP_SDC) $(HANDOFF_SDC_SCRIPTS) \
                           $(HANDOFF)/udine_lut/udine_lut_ss.spef $(HANDOFF)/udine_lut/udine_lut.v \
                           $(HANDOFF)/lut_lane/lut_lane_ss.lib

# $(call handoff_sdc,LEVEL,MODE,NAME,PERIOD_PS)
define handoff_sdc
	$(call handoff_write_sdc,$(1),$(2),$(HANDOFF_LOGS)/$(1)/$(3).sdc,$(4))
	$(call handoff_check_sdc,$(1),$(HANDOFF_LOGS)/$(1)/$(3).sdc,$(HANDOFF_LOGS)/$(1)/check_$(3).log)
	cp $(HANDOFF_LOGS)/$(1)/$(3).sdc $@
endef

$(HANDOFF)/lut_lane/lut_lane_1200_%.sdc: $(HANDOFF_LANE_SDC_INPUTS)
	$(call handoff_sdc,lut_lane,$*,lut_lane_1200_$*,833.333)

$(HANDOFF)/lut_lane/lut_lane_%.sdc: $(HANDOFF_LANE_SDC_INPUTS)
	$(call handoff_sdc,lut_lane,$*,lut_lane_$*,941.176)

$(HANDOFF)/udine_lut/udine_lut_1200_%.sdc: $(HANDOFF_TOP_SDC_INPUTS)
	$(call handoff_sdc,udine_lut,$*,udine_lut_1200_$*,833.333)

$(HANDOFF)/udine_lut/udine_lut_%.sdc: $(HANDOFF_TOP_SDC_INPUTS)
	$(call handoff_sdc,udine_lut,$*,udine_lut_$*,941.176)

# The same check on any SDC, for example
# make handoff-check-sdc HANDOFF_CHECK_LEVEL=lut_lane HANDOFF_CHECK_SDC=chip/lut_lane.sdc
handoff-check-sdc:
	@test -n "$(filter $(HANDOFF_CHECK_LEVEL),$(HANDOFF_LEVELS))" \
	  || { echo "HANDOFF_CHECK_LEVEL must be one of $(HANDOFF_LEVELS)"; exit 1; }
	$(call handoff_check_sdc,$(HANDOFF_CHECK_LEVEL),$(HANDOFF_CHECK_SDC),$(HANDOFF_LOGS)/$(HANDOFF_CHECK_LEVEL)/check_$(notdir $(basename $(HANDOFF_CHECK_SDC))).log)

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# $(call handoff_manifest,LEVEL)
define handoff_manifest
	{ echo "# MANIFEST.txt : hand-off files of $(1)"; \
	  echo "# Generated by make handoff, rule $@ of flow/handoff.mk. Do not edit."; \
	  $(if $(filter udine_lut,$(1)),$(if $(HANDOFF_TOP_NAME_$(HANDOFF_TOP)),echo "# Top: $(HANDOFF_TOP_NAME_$(HANDOFF_TOP))";)) \
	  sed -n 's/^layout: /# Layout: /p; s/^run: /# Sign-off run: /p' $(HANDOFF_LOGS)/$(1)/signoff.txt; \
	  echo "# SPEF files: extraction of that run, whose report.json has sha256 $$(sha256sum < $(HANDOFF_SIGNOFF_$(1))/report.json | cut -d' ' -f1)"; \
	  $(if $(filter udine_lut,$(1)),$(if $(HANDOFF_CHECK_$(HANDOFF_TOP)),sed 's/^/# /' $(HANDOFF_CHECK_$(HANDOFF_TOP));)) \
	  echo "# file bytes sha256"; \
	  for file in $(notdir $(call handoff_files,$(1))); do \
	    printf '%-28s %10d  %s\n' $$file $$(stat -c %s $(@D)/$$file) $$(sha256sum < $(@D)/$$file | cut -d' ' -f1); \
	  done; } > $@
	@test $$(grep -c '^# \(Layout\|Sign-off run\):' $@) -eq 2 || { echo "$@: no layout or run named"; rm -f $@; exit 1; }
	@cat $@
endef

$(HANDOFF)/lut_lane/MANIFEST.txt: $(call handoff_files,lut_lane) $(HANDOFF_LOGS)/lut_lane/signoff.txt
	$(call handoff_manifest,lut_lane)

$(HANDOFF)/udine_lut/MANIFEST.txt: $(call handoff_files,udine_lut) $(HANDOFF_LOGS)/udine_lut/signoff.txt \
                                   $(HANDOFF_CHECK_$(HANDOFF_TOP))
	$(call handoff_manifest,udine_lut)
