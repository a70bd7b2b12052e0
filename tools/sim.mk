# ============================================================================
# sim.mk : command lines of the netlist simulations and own checks
# ============================================================================

.PHONY: check-own check-scan check-mbist check-xprop check-sram-rule check-sram-gates check-sram-timing \
        check-clock check-flat check-ir check-slvt check-spares

check-own: check-scan check-mbist check-xprop check-sram-rule check-sram-gates check-sram-timing \
           check-clock check-flat check-ir check-slvt check-spares

# ----------------------------------------------------------------------------
# Tools and folders
# ----------------------------------------------------------------------------

SIM_EXE        := poppy
SIM_FLAGS      := -nospecify --threads $(THREADS)
CHECK_SIM_ARGS ?=

# The grade under test: the sign-off runs read, the clk period of the
# netlist simulations and the folder of the results. GRADE_SUFFIX is empty
# for the specification's grade and _1200 for the 1.2 GHz grade.
GRADE_SUFFIX    ?=
CHECK_PERIOD_NS ?= 0.941176

# The top under test, its sign-off run and its folders
TOP_RUN        ?= udine_lut
TOP_FOLDER     ?= build/udine_lut
OWN_TOP_RESULT ?= build/udine_lut/work/results/asap7/udine_lut/base

OWN             ?= build/owncheck$(patsubst udine_lut%,%,$(TOP_RUN))$(GRADE_SUFFIX)
OWN_LANE_RESULT := build/lut_lane/work/results/asap7/lut_lane/base

KIT_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_MODEL  := tb/models/fakeram_256x64.sv

# ----------------------------------------------------------------------------
# Inputs: the final views where they exist, else the latest stage
# ----------------------------------------------------------------------------

latest_stage = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

CHECK_LANE_DB      ?= $(call latest_stage,$(OWN_LANE_RESULT))
CHECK_TOP_DB       ?= $(call latest_stage,$(OWN_TOP_RESULT))
CHECK_LANE_NETLIST ?= $(firstword $(wildcard build/lut_lane/final/lut_lane.v $(OWN_LANE_RESULT)/6_final.v) $(OWN)/netlist/lut_lane.v)
CHECK_TOP_NETLIST  ?= $(firstword $(wildcard $(TOP_FOLDER)/final/udine_lut.v $(OWN_TOP_RESULT)/6_final.v) $(OWN)/netlist/udine_lut.v)
CHECK_LANE_SPEF    ?= $(firstword $(wildcard build/lut_lane/final/lut_lane.spef $(OWN_LANE_RESULT)/6_final.spef))
CHECK_TOP_SPEF     ?= $(firstword $(wildcard $(TOP_FOLDER)/final/udine_lut.spef $(OWN_TOP_RESULT)/6_final.spef))
CHECK_LANE_CHAINS  ?= $(firstword $(wildcard $(OWN_LANE_RESULT)/scan_chains.txt))
CHECK_TOP_CHAINS   ?= $(firstword $(wildcard $(TOP_FOLDER)/scan_chains.txt $(OWN_TOP_RESULT)/scan_chains.txt))

# $(call require,VARIABLE) stops unless the variable names a readable file
define require
	@test -n "$($(1))" -a -r "$($(1))" || { echo "$(1) names no readable file: '$($(1))'"; exit 1; }
endef

# Written on every run, so that a change of stage is never missed
$(OWN)/netlist/lut_lane.v: FORCE
	$(call require,CHECK_LANE_DB)
	@mkdir -p $(@D)
	$(call layout_script,checks/write_netlist.tcl,$@.log,NETLIST_DB=$(CHECK_LANE_DB) NETLIST_OUT=$@)

$(OWN)/netlist/udine_lut.v: FORCE
	$(call require,CHECK_TOP_DB)
	@mkdir -p $(@D)
	$(call layout_script,checks/write_netlist.tcl,$@.log,NETLIST_DB=$(CHECK_TOP_DB) NETLIST_OUT=$@)

# ============================================================================
# Netlist simulations
# ============================================================================

# The kit models are RVT only, so LVT and SLVT cells are wrappers of them
CELL_MODELS := $(addprefix $(KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

$(OWN)/cells/cells.f: checks/cell_flavours.py
	@mkdir -p $(@D)
	python3 checks/cell_flavours.py $(CELL_MODELS) -o $(OWN)/cells/flavours.v
	printf -- '-v %s\n' $(CELL_MODELS) $(OWN)/cells/flavours.v > $@

NETLIST_INPUTS = $(OWN)/cells/cells.f $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)

# $(call simulate,TESTBENCH,LOG,PLUSARGS)
define simulate
	@mkdir -p $(dir $(2))
	$(PIN) $(SIM_EXE) sim -f $(OWN)/cells/cells.f $(SRAM_MODEL) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) \
	    tb/netlist/$(1).sv --top $(1) $(SIM_FLAGS) $(3) $(CHECK_SIM_ARGS) > $(2) 2>&1 \
	  || { grep -v '^\s*$$' $(2) | tail -40; exit 1; }
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

check-scan: $(NETLIST_INPUTS)
	$(call require,CHECK_LANE_CHAINS)
	$(call require,CHECK_TOP_CHAINS)
	@mkdir -p $(OWN)/scan
	python3 checks/scan_chain_map.py --lane $(CHECK_LANE_CHAINS) --top $(CHECK_TOP_CHAINS) -o $(OWN)/scan/chain_map.svh
	$(call simulate,scan_shift_tb,$(OWN)/scan/scan.log,+incdir+$(OWN)/scan)
	@grep '^scan:' $(OWN)/scan/scan.log
	@grep -q '^scan: PASS' $(OWN)/scan/scan.log

# ----------------------------------------------------------------------------
# March C- on all macros, then with one stuck cell
# ----------------------------------------------------------------------------

MBIST_FAULT_LANE ?= 2
MBIST_FAULT_BANK ?= 5
MBIST_FAULT_HALF ?= 1
MBIST_FAULT_CELL ?= +sram_stuck_word=77 +sram_stuck_bit=55 +sram_stuck_value=1

mbist_fault_flag = $(shell echo $$((16 * $(MBIST_FAULT_LANE) + 2 * $(MBIST_FAULT_BANK) + $(MBIST_FAULT_HALF))))
mbist_fault_args = '+sram_stuck=u_lane$(MBIST_FAULT_LANE).g_bank[$(MBIST_FAULT_BANK)].u_bank.g_half[$(MBIST_FAULT_HALF)].u_sram.u_macro' \
                   $(MBIST_FAULT_CELL) +expect_flag=$(mbist_fault_flag)

check-mbist: $(NETLIST_INPUTS)
	$(call simulate,mbist_tb,$(OWN)/mbist/pass.log,+period_ns=$(CHECK_PERIOD_NS))
	@grep '^mbist:' $(OWN)/mbist/pass.log
	@grep -q '^mbist: PASS' $(OWN)/mbist/pass.log
	$(call simulate,mbist_tb,$(OWN)/mbist/fault.log,+period_ns=$(CHECK_PERIOD_NS) $(mbist_fault_args))
	@grep -E '^mbist:|stuck at' $(OWN)/mbist/fault.log
	@grep -q '^mbist: PASS' $(OWN)/mbist/fault.log

# ----------------------------------------------------------------------------
# Control outputs from an unknown start
# ----------------------------------------------------------------------------

check-xprop: $(NETLIST_INPUTS)
	$(call simulate,xcheck_tb,$(OWN)/xprop/xprop.log,+period_ns=$(CHECK_PERIOD_NS))
	@grep '^xcheck:' $(OWN)/xprop/xprop.log
	@grep -q '^xcheck: PASS' $(OWN)/xprop/xprop.log

# ============================================================================
# SRAM input rule of the lane netlist
# ============================================================================

RULE_LIBERTY := $(addprefix $(KIT_LIBERTY)/,asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
                  asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz \
                  asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz)

check-sram-rule: $(CHECK_LANE_NETLIST)
	@mkdir -p $(OWN)/sram_rule
	python3 checks/sram_rule.py $(CHECK_LANE_NETLIST) --liberty $(RULE_LIBERTY) | tee $(OWN)/sram_rule/sram_rule.log

# ----------------------------------------------------------------------------
# SLVT share of the routed lane and of the whole block
# ----------------------------------------------------------------------------

check-slvt: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(OWN)/slvt
	python3 checks/slvt_share.py $(CHECK_LANE_NETLIST) | tee $(OWN)/slvt/lane.log
	python3 checks/slvt_share.py $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) --top udine_lut | tee $(OWN)/slvt/block.log
	@grep -q '^slvt_share: PASS' $(OWN)/slvt/lane.log
	@grep -q '^slvt_share: PASS' $(OWN)/slvt/block.log

# ----------------------------------------------------------------------------
# Clock gate of every SRAM in the routed lane
# ----------------------------------------------------------------------------

# The check runs on the layout, then again with one macro's clock pin moved
# past its gate in memory, where it must fail. GATES_LAYOUT may name the
# sign-off run's layout/final.def instead; the sign-off's ODB is written by
# another tool and cannot be read here.
GATES_LAYOUT ?= build/lut_lane/final/lut_lane.def

check-sram-gates:
	$(call require,GATES_LAYOUT)
	@mkdir -p $(OWN)/sram_gates
	$(call layout_script,checks/sram_gates.tcl,$(OWN)/sram_gates/gates.log, \
	    FLOW_HOME=$(FLOW_HOME) CHECK_CONFIG=flow/lut_lane/config.mk CHECK_LAYOUT=$(GATES_LAYOUT))
	@sed -n '/^SRAM clock gate check/,$$p' $(OWN)/sram_gates/gates.log
	$(call layout_script,checks/sram_gates.tcl,$(OWN)/sram_gates/bypass.log, \
	    FLOW_HOME=$(FLOW_HOME) CHECK_CONFIG=flow/lut_lane/config.mk CHECK_LAYOUT=$(GATES_LAYOUT) CHECK_BYPASS=1)
	@grep -E '^(Bypassed|sram_gates)' $(OWN)/sram_gates/bypass.log

# ============================================================================
# Timing of both levels, flat, with the extracted parasitics
# ============================================================================

CLOCK_CORNERS ?= slow fast typ
FLAT_CORNERS  ?= slow fast
FLAT_MODES    ?= func mbist shift capture
FLAT_SDC      ?= constraints/udine_lut.sdc

FLAT_INPUTS = FLOW_HOME=$(FLOW_HOME) FLAT_LANE_NETLIST=$(CHECK_LANE_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
              FLAT_LANE_SPEF=$(CHECK_LANE_SPEF) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SDC=$(FLAT_SDC)

# $(call timing_session,SCRIPT,LOG,VARIABLES), in the shell loops below
timing_session = env $(FLAT_INPUTS) $(3) $(PIN) $(LAYOUT_EXE) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
                 || { grep -v 'STA-1212' $(2) | tail -20; exit 1; }

# ----------------------------------------------------------------------------
# Views of the sign-off runs
# ----------------------------------------------------------------------------

# Both checks below read the netlists and the extracted parasitics of the
# last sign-off run of each level, one extraction a corner, in place of the
# flow's views that FLAT_INPUTS names. A missing file stops the check.
FLAT_LANE_RUN ?= build/signoff/lut_lane$(GRADE_SUFFIX)
FLAT_TOP_RUN  ?= build/signoff/$(TOP_RUN)$(GRADE_SUFFIX)

# Shell lines for the corner in $$corner: set the extraction, test the files
signoff_views = case $$corner in \
                  slow) extraction=SS ;; \
                  typ)  extraction=TT ;; \
                  fast) extraction=FF ;; \
                  *) echo "$@: no sign-off parasitics for the $$corner corner"; exit 1 ;; \
                esac; \
                for file in $(FLAT_LANE_RUN)/layout/final.v $(FLAT_TOP_RUN)/layout/final.v \
                            $(FLAT_LANE_RUN)/parasitics/$$extraction.spef $(FLAT_TOP_RUN)/parasitics/$$extraction.spef; do \
                  test -r $$file || { echo "$@: cannot read $$file"; exit 1; }; \
                done

signoff_inputs = FLAT_LANE_NETLIST=$(FLAT_LANE_RUN)/layout/final.v FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
                 FLAT_LANE_SPEF=$(FLAT_LANE_RUN)/parasitics/$$extraction.spef \
                 FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$extraction.spef

# ----------------------------------------------------------------------------
# Clock insertion, skew and shares at every corner, clock-pin slew in every mode
# ----------------------------------------------------------------------------

CLOCK_MODES    ?= func mbist shift capture
CLOCK_LANE_SDC ?= constraints/lut_lane.sdc
CLOCK_BUDGETS  ?= doc/budgets.rst

check-clock:
	@mkdir -p $(OWN)/clock
	@rm -f $(OWN)/clock/*.txt $(OWN)/clock/*.row
	for corner in $(CLOCK_CORNERS); do \
	  $(signoff_views); \
	  for mode in $(CLOCK_MODES); do \
	    $(call timing_session,checks/clock_tree.tcl,$(OWN)/clock/$${mode}_$$corner.log,$(signoff_inputs) \
	      FLAT_CORNER=$$corner FLAT_MODE=$$mode CLOCK_REPORT=$(OWN)/clock/$${mode}_$$corner.txt \
	      CLOCK_ROW=$(OWN)/clock/$${mode}_$$corner.row CLOCK_LANE_SDC=$(CLOCK_LANE_SDC) CLOCK_BUDGETS=$(CLOCK_BUDGETS)); \
	  done; \
	done
	@{ cat $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(OWN)/clock/$(mode)_$(corner).txt)); \
	   echo; \
	   printf '%-6s %-8s %11s %10s %7s %11s %10s %7s\n' '' '' 'Lane clock' 'Lane tree' '' 'Top clock' 'Top tree' ''; \
	   printf '%-6s %-8s %11s %10s %7s %11s %10s %7s\n' Corner Mode 'pins, ps' 'pins, ps' Limit 'pins, ps' 'pins, ps' Limit; \
	   cat $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(OWN)/clock/$(mode)_$(corner).row)); \
	 } | tee $(OWN)/clock/summary.txt
	@! grep -q 'FAIL$$' $(OWN)/clock/summary.txt

# ----------------------------------------------------------------------------
# Setup and hold in every mode at the slow and fast corners
# ----------------------------------------------------------------------------

check-flat:
	@mkdir -p $(OWN)/flat
	@rm -f $(OWN)/flat/*.txt $(OWN)/flat/*.ports
	for corner in $(FLAT_CORNERS); do \
	  $(signoff_views); \
	  for mode in $(FLAT_MODES); do \
	    $(call timing_session,checks/flat_timing.tcl,$(OWN)/flat/$${mode}_$$corner.log,$(signoff_inputs) \
	      FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORT=$(OWN)/flat/$${mode}_$$corner.txt); \
	  done; \
	done
	@{ printf '%-8s %-6s %9s %11s %7s %9s %9s %7s %9s %7s  %s\n' Mode Corner 'WNS ps' 'TNS ps' Failing \
	     'Hold ps' 'TNS ps' Failing Unclocked 'No wire' Verdict; \
	   cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(OWN)/flat/$(mode)_$(corner).txt)); \
	 } | tee $(OWN)/flat/summary.txt
	@echo
	@{ printf '%-8s %-6s %-9s %-5s %9s  %-7s %s\n' Mode Corner Paths Check 'Slack ps' Verdict 'Startpoint -> endpoint'; \
	   cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(OWN)/flat/$(mode)_$(corner).ports)); \
	 } | tee $(OWN)/flat/ports.txt
	@! grep -q 'FAIL$$' $(OWN)/flat/summary.txt

# ----------------------------------------------------------------------------
# SRAM inputs and SRAM clock gates of the lane in every mode
# ----------------------------------------------------------------------------

# Read from the lane's sign-off run alone, with the lane's own constraints
SRAM_TIMING_RUN ?= $(FLAT_LANE_RUN)
SRAM_TIMING_SDC ?= constraints/lut_lane.sdc

# Shell lines for the corner in $$corner: set the extraction, test the files
sram_views = case $$corner in \
               slow) extraction=SS ;; \
               fast) extraction=FF ;; \
               *) echo "$@: no sign-off parasitics for the $$corner corner"; exit 1 ;; \
             esac; \
             for file in $(SRAM_TIMING_RUN)/layout/final.v $(SRAM_TIMING_RUN)/parasitics/$$extraction.spef; do \
               test -r $$file || { echo "$@: cannot read $$file"; exit 1; }; \
             done

check-sram-timing:
	@mkdir -p $(OWN)/sram_timing
	@rm -f $(OWN)/sram_timing/*.txt
	for corner in $(FLAT_CORNERS); do \
	  $(sram_views); \
	  for mode in $(FLAT_MODES); do \
	    $(call timing_session,checks/sram_timing.tcl,$(OWN)/sram_timing/$${mode}_$$corner.log, \
	      FLAT_LANE_NETLIST=$(SRAM_TIMING_RUN)/layout/final.v \
	      FLAT_LANE_SPEF=$(SRAM_TIMING_RUN)/parasitics/$$extraction.spef \
	      FLAT_CORNER=$$corner FLAT_MODE=$$mode SRAM_SDC=$(SRAM_TIMING_SDC) \
	      SRAM_REPORT=$(OWN)/sram_timing/$${mode}_$$corner.txt); \
	  done; \
	done
	@{ printf '%-8s %-6s %-12s %9s %9s  %-58s %9s  %-58s %s\n' Mode Corner Pins Timed 'Setup ps' \
	     'Worst setup pin' 'Hold ps' 'Worst hold pin' Verdict; \
	   cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(OWN)/sram_timing/$(mode)_$(corner).txt)); \
	 } | tee $(OWN)/sram_timing/summary.txt
	@test $$(grep -cE '(PASS|FAIL)$$' $(OWN)/sram_timing/summary.txt) -eq $$((2 * $(words $(FLAT_MODES)) * $(words $(FLAT_CORNERS)))) \
	  || { echo "$@: a mode or corner gave no result"; exit 1; }
	@! grep -q 'FAIL$$' $(OWN)/sram_timing/summary.txt

# ----------------------------------------------------------------------------
# RTL under its own bench
# ----------------------------------------------------------------------------

# A design is named by its file under designs/, or by the path of a
# generated description
design_json = $(if $(filter %.json,$(1)),$(1),designs/$(1).json)
bench_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; \
                print(" ".join(value) if isinstance(value, list) else value)' $(call design_json,$(1)) $(2))
rtl_inputs  = $(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODEL) $(call design_files,$(call design_json,$(1))) \
              $(call bench_field,$(1),files)

# $(call simulate_rtl,DESIGN,DIR,PLUSARGS,MORE_FILES): standard scheduling
define simulate_rtl
	@mkdir -p $(2)
	$(PIN) $(SIM_EXE) sim $(call rtl_inputs,$(1)) $(4) --top $(call bench_field,$(1),top) \
	    $(SIM_FLAGS) $(3) > $(2)/run.log 2>&1 \
	  || { grep -v '^\s*$$' $(2)/run.log | tail -40; exit 1; }
endef

# $(call verilate_rtl,DESIGN,DIR,PLUSARGS,MORE_FILES): the scheduling of the
# sign-off simulator, which starts the bench's clock without a falling edge
define verilate_rtl
	@mkdir -p $(2)
	$(PIN) $(SIM_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -j $(THREADS) --Mdir $(2)/obj -o bench \
	    --top-module $(call bench_field,$(1),top) $(call rtl_inputs,$(1)) $(4) > $(2)/build.log 2>&1 \
	  || { tail -30 $(2)/build.log; exit 1; }
	$(PIN) $(2)/obj/bench +verilator+seed+1 $(3) > $(2)/run.log 2>&1 \
	  || { grep -v '^\s*$$' $(2)/run.log | tail -40; exit 1; }
endef
