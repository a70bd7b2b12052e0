# ============================================================================
# flow.mk : command lines of synthesis, layout and equivalence tools
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and machine
# ----------------------------------------------------------------------------

SYNTH_EXE   := gatesyn
LAYOUT_EXE  := /usr/local/bin/laypnr
PROVE_EXE   := eqcheck
FLOW_HOME   ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff

# Every run is held to THREADS threads on the cores of CPUS
THREADS ?= 4
CPUS    ?= 0-3
PIN     := taskset -c $(CPUS)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SRAM_LIB     := $(LIB_DIR)/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Slow corner, three threshold flavours, SRAM view last
SYNTH_VT   := L R SL
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT), \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) \
              $(SRAM_LIB)

# DFFHQx4 has no scan twin, and scan cells and clock gates come later or
# from the RTL
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*

# $(call synthesize,TOP,FILES,SDC,OUT_DIR,BLACK_BOXES,BOX_LIBS)
define synthesize
	@mkdir -p $(4)
	env TMPDIR=/tmp SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' \
	    SYNTH_SDC_DIR='$(SIGNOFF_DIR)' SYNTH_OUT='$(4)' SYNTH_BLACKBOX='$(5)' \
	    SYNTH_LIBS='$(strip $(SYNTH_LIBS) $(6))' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	    SYNTH_THREADS=$(THREADS) \
	    $(PIN) $(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -30 $(4)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The tree builder spends skew on data paths up to its own limit on skew,
# which this flag sets; the flow's settings give the value
export CTS_SKEW_LIMIT_FLAG := -max_skew

# $(call layout,CONFIG,WORK_HOME,STEPS)
define layout
	$(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) $(3)
endef

# $(call layout_script,SCRIPT,LOG,VARIABLES)
define layout_script
	@mkdir -p $(dir $(2))
	env $(3) $(PIN) $(LAYOUT_EXE) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call prove,TOP,FILES,NETLIST,STAGES,DIR)
#
# The checker refuses links and inputs in its working folder, so it runs in
# the real folder with its inputs one level below. Scan outputs are taken off
# both sides and the scan enable is held low.
define prove
	rm -rf $(5) && mkdir -p $(5)/in
	cp $(3) $(5)/in/netlist.v
	cp -r $(4) $(5)/in/stages
	$(PIN) $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(5)/in/findings.txt \
	    -o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1 \
	  || { tail -30 $(5)/reference.log; exit 1; }
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 900" \
	    "report_json: report.json" > $(5)/job.yaml
	cd "$$(realpath $(5))" && $(PIN) $(PROVE_EXE) --config job.yaml > proof.log 2>&1 \
	  || { tail -30 proof.log; exit 1; }
	@tail -3 $(5)/proof.log
endef

comma := ,
empty :=
space := $(empty) $(empty)
