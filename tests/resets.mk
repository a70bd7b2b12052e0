# ============================================================================
# resets.mk : reset runs of the top at both grades
# ============================================================================

.PHONY: check-resets check-resets-ci check-resets-negative check-resets-eco2 check-resets-eco2-ci \
        check-resets-eco2-negative

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Read before the Makefile sets BUILD, so the folders are spelled out
RESETS_DIR       ?= build/owncheck/resets
RESETS_SCRATCH   ?= build/resets_scratch
RESETS_SIMULATOR ?= verilate
RESETS_PATCH     ?= tests/faults/bridge_ignores_core_reset.patch

# Release 2.1: RESETS_ECO=1 applies the ECO's patches to the copy, takes the
# own bench from it and adds the runs of the lost flag and of the bridge's
# acknowledge timing. The patched bench instantiates the timing monitor.
RESETS_ECO         ?=
RESETS_ECO_DIR     ?= build/owncheck_eco2/resets
RESETS_ECO_SCRATCH ?= build/owncheck_eco2/resets_scratch
RESETS_ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/resets.patch
RESETS_ECO_FAULT   ?= tests/faults/eco2_lost_no_core_reset.patch
RESETS_ECO_MONITOR := tests/benches/bridge_timing_monitor.sv

RESETS_SOURCES := $(wildcard rtl/*/*.sv) tb/udine_lut_tb.sv \
                  $(if $(RESETS_ECO),tests/benches/reset_release_tb.sv $(RESETS_ECO_PATCHES) $(RESETS_ECO_MONITOR))
RESETS_DESIGN  := designs/udine_lut.json

# Three reg_clk periods are 15 ns. The benches round the clk period to whole
# picoseconds, so at 833 ps 18 cycles give 14.994 ns and the runs hold 19.
RESETS_GRADES        ?= 1062 1200
RESETS_PERIOD_1062   := 0.941176
RESETS_PERIOD_1200   := 0.833333
RESETS_CYCLES_1062   ?= 16
RESETS_CYCLES_1200   ?= 19
RESETS_LOCKED_CYCLES := 16

RESETS_LOCKED_RUNS  ?= reset_clk reset_reg reset_both
RESETS_OWN_RUNS     ?= alone together apart
RESETS_CUT_RUNS     ?= mbist_clk mbist_reg mbist_both commit_clk_first commit_reg_first
RESETS_LOCKED_SEEDS ?= 1 2
RESETS_OWN_SEEDS    ?= 1 2 3
RESETS_CUT_SEEDS    ?= 1 2
RESETS_LOST_RUNS    ?= $(if $(RESETS_ECO),lost_drop lost_clear lost_cut)
RESETS_LOST_SEEDS   ?= 1 2
RESETS_BRIDGE_RUNS  ?= $(if $(RESETS_ECO),ack_timing)
RESETS_BRIDGE_SEEDS ?= $(RESETS_LOST_SEEDS)
RESETS_MONITOR      := tests/benches/reset_monitor.sv

# The runs read a copy of the sources, taken when they change, so that an
# edit cannot swap files under a build. RESET_FAULT=1
# applies the fault patch to that copy, in the scratch folder, and must fail.
RESET_FAULT ?=
RESETS_OUT  := $(if $(RESET_FAULT),$(RESETS_SCRATCH)/fault,$(RESETS_DIR))
RESETS_COPY := $(RESETS_OUT)/source

RESETS_OWN_BENCH := $(if $(RESETS_ECO),$(RESETS_COPY)/tests/benches/reset_release_tb.sv $(RESETS_ECO_MONITOR), \
                      tests/benches/reset_release_tb.sv)

resets_design = $(RESETS_OUT)/$(1).json

# Every flop and memory word starts at random, from the simulator's seed.
# Only the verilate macro's runs take a random start state.
resets_start = $(if $(filter verilate,$(RESETS_SIMULATOR)),+verilator+rand+reset+2 +verilator+seed+$(1), \
                 $(error RESETS_SIMULATOR=$(RESETS_SIMULATOR) gives no random start state))

# ----------------------------------------------------------------------------
# Generated benches and descriptions
# ----------------------------------------------------------------------------

# The ECO's patches are copied first, so that a fault may patch them too
$(RESETS_COPY)/copied: $(RESETS_SOURCES) $(if $(RESET_FAULT),$(RESETS_PATCH))
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)
	$(if $(RESETS_ECO),mkdir -p $(@D)/eco $(@D)/tests/benches && cp $(RESETS_ECO_PATCHES) $(@D)/eco \
	    && cp tests/benches/reset_release_tb.sv $(@D)/tests/benches)
	$(if $(RESET_FAULT),patch -d $(@D) -p1 --forward --batch < $(RESETS_PATCH))
	$(if $(RESETS_ECO),for patch in $(notdir $(RESETS_ECO_PATCHES)); do \
	    patch -d $(@D) -p1 --forward --batch --fuzz=0 < $(@D)/eco/$$patch || exit 1; done)
	touch $@

$(RESETS_OUT)/%/udine_lut_tb.sv: $(RESETS_COPY)/copied tests/reset_bench.py
	@mkdir -p $(@D)
	python3 tests/reset_bench.py bench $(RESETS_COPY)/tb/udine_lut_tb.sv -o $@ \
	    --expect $(RESETS_LOCKED_CYCLES) --cycles $(RESETS_CYCLES_$*)

.SECONDARY: $(foreach grade,$(RESETS_GRADES),$(RESETS_OUT)/$(grade)/udine_lut_tb.sv)

$(RESETS_OUT)/%/locked.json: $(RESETS_DESIGN) $(RESETS_OUT)/%/udine_lut_tb.sv tests/reset_bench.py
	python3 tests/reset_bench.py design $< -o $@ --top udine_lut_tb --files $(RESETS_OUT)/$*/udine_lut_tb.sv \
	    --move rtl $(RESETS_COPY)/rtl

$(RESETS_OUT)/own.json: $(RESETS_DESIGN) $(RESETS_COPY)/copied $(filter-out $(RESETS_COPY)/%,$(RESETS_OWN_BENCH)) \
                        tests/reset_bench.py
	python3 tests/reset_bench.py design $< -o $@ --top reset_release_tb --files $(RESETS_OWN_BENCH) \
	    --move rtl $(RESETS_COPY)/rtl

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(call resets_verdict,DIR): the bench and the reset monitor both pass
define resets_verdict
	@grep -q '^BENCH PASS' $(1)/run.log && grep -q '^reset_monitor: PASS' $(1)/run.log \
	  || { grep -E '^(BENCH|reset_monitor|run )' $(1)/run.log | tail -20; echo "$(1): FAIL"; exit 1; }
	@echo "$(1): PASS"
endef

# $(call resets_run,GRADE,RUN,SEED,DESCRIPTION): one run in GRADE/RUN_seedSEED
define resets_run
resets-$(1)-$(2)-$(3): $(RESETS_OUT)/$(4).json
	@rm -f $(RESETS_OUT)/$(1)/$(2)_seed$(3)/run.log
	$$(call $(RESETS_SIMULATOR)_rtl,$$(call resets_design,$(4)),$(RESETS_OUT)/$(1)/$(2)_seed$(3), \
	    +test=$(2) +seed=$(3) +period_ns=$(RESETS_PERIOD_$(1)) +reset_cycles=$(RESETS_CYCLES_$(1)) \
	    $$(call resets_start,$(3)),$(RESETS_MONITOR))
	$$(call resets_verdict,$(RESETS_OUT)/$(1)/$(2)_seed$(3))

RESETS_TARGETS += resets-$(1)-$(2)-$(3)
RESETS_FOLDERS += $(RESETS_OUT)/$(1)/$(2)_seed$(3)
endef

RESETS_TARGETS :=
RESETS_FOLDERS :=
$(foreach grade,$(RESETS_GRADES), \
  $(foreach run,$(RESETS_LOCKED_RUNS),$(foreach seed,$(RESETS_LOCKED_SEEDS), \
    $(eval $(call resets_run,$(grade),$(run),$(seed),$(grade)/locked)))) \
  $(foreach run,$(RESETS_OWN_RUNS),$(foreach seed,$(RESETS_OWN_SEEDS), \
    $(eval $(call resets_run,$(grade),$(run),$(seed),own)))) \
  $(foreach run,$(RESETS_CUT_RUNS),$(foreach seed,$(RESETS_CUT_SEEDS), \
    $(eval $(call resets_run,$(grade),$(run),$(seed),own)))) \
  $(foreach run,$(RESETS_LOST_RUNS),$(foreach seed,$(RESETS_LOST_SEEDS), \
    $(eval $(call resets_run,$(grade),$(run),$(seed),own)))) \
  $(foreach run,$(RESETS_BRIDGE_RUNS),$(foreach seed,$(RESETS_BRIDGE_SEEDS), \
    $(eval $(call resets_run,$(grade),$(run),$(seed),own)))))

.PHONY: $(RESETS_TARGETS)

# Every run is made, failing or not, before the table is written
check-resets:
	@status=0; \
	$(MAKE) --no-print-directory -k $(RESETS_TARGETS) || status=1; \
	mkdir -p $(RESETS_OUT); \
	python3 tests/reset_bench.py summary $(RESETS_FOLDERS) --expect $(words $(RESETS_TARGETS)) \
	  | tee $(RESETS_OUT)/summary.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Runs of CI
# ----------------------------------------------------------------------------

# One run of each kind at the tighter grade, from seed 1. Each run is a
# simulation on one thread, so the sub-make runs THREADS of them at once.
RESETS_ONE := RESETS_GRADES=1200 RESETS_LOCKED_SEEDS=1 RESETS_OWN_SEEDS=1 RESETS_CUT_SEEDS=1

check-resets-ci:
	$(MAKE) --no-print-directory -j$(THREADS) check-resets $(RESETS_ONE) THREADS=1

# ----------------------------------------------------------------------------
# Negative case
# ----------------------------------------------------------------------------

# Passes only when the patched RTL fails the copied bench's reset_clk run and
# the own bench's alone and commit_clk_first runs, each with its own failure
# message rather than a build error, and when resets held 18 cycles at 833 ps
# (14.994 ns) fail the reset monitor in both benches.
check-resets-negative:
	@rm -rf $(RESETS_SCRATCH)/fault $(RESETS_SCRATCH)/short
	! $(MAKE) --no-print-directory check-resets RESET_FAULT=1 $(RESETS_ONE) \
	    RESETS_LOCKED_RUNS=reset_clk RESETS_OWN_RUNS=alone RESETS_CUT_RUNS=commit_clk_first
	grep -H -m 3 '^BENCH FAIL' $(RESETS_SCRATCH)/fault/1200/reset_clk_seed1/run.log
	grep -H -m 3 '^BENCH FAIL' $(RESETS_SCRATCH)/fault/1200/alone_seed1/run.log
	grep -H -m 3 '^BENCH FAIL' $(RESETS_SCRATCH)/fault/1200/commit_clk_first_seed1/run.log
	! $(MAKE) --no-print-directory check-resets RESETS_DIR=$(RESETS_SCRATCH)/short $(RESETS_ONE) \
	    RESETS_CYCLES_1200=18 RESETS_LOCKED_RUNS=reset_both RESETS_OWN_RUNS=together RESETS_CUT_RUNS=
	grep -H -m 3 '^reset_monitor: .*below three reg_clk periods' $(RESETS_SCRATCH)/short/1200/reset_both_seed1/run.log
	grep -H -m 3 '^reset_monitor: .*below three reg_clk periods' $(RESETS_SCRATCH)/short/1200/together_seed1/run.log
	@echo "$@: PASS, the patched RTL fails both benches and resets of 18 cycles fail the monitor"

# ----------------------------------------------------------------------------
# Release 2.1 copy
# ----------------------------------------------------------------------------

RESETS_ECO2 := RESETS_ECO=1 RESETS_DIR=$(RESETS_ECO_DIR) RESETS_SCRATCH=$(RESETS_ECO_SCRATCH)

check-resets-eco2:
	$(MAKE) --no-print-directory check-resets $(RESETS_ECO2)

check-resets-eco2-ci:
	$(MAKE) --no-print-directory check-resets-ci $(RESETS_ECO2) RESETS_LOST_SEEDS=1

# $(call resets_eco_fault,FOLDER,PATCH,LOST_RUNS,BRIDGE_RUNS): the runs at
# 1.2 GHz from seed 1 on the patched copy with one more fault, which must fail
define resets_eco_fault
	! $(MAKE) --no-print-directory check-resets $(RESETS_ECO2) RESETS_SCRATCH=$(RESETS_ECO_SCRATCH)/$(1) \
	    RESET_FAULT=1 RESETS_PATCH=$(2) $(RESETS_ONE) RESETS_LOST_SEEDS=1 RESETS_BRIDGE_SEEDS=1 \
	    RESETS_LOCKED_RUNS= RESETS_OWN_RUNS= RESETS_CUT_RUNS= RESETS_LOST_RUNS='$(3)' RESETS_BRIDGE_RUNS='$(4)'
endef

# Release 2.0's negative case on the patched copy, then the flag left unset
# by rst_n, which both runs of the flag must fail with their own message. A
# served commit that reg_rst_n cuts, left unflagged or flagged from the
# acknowledge level alone, must fail lost_cut, and the clk domain's reset
# reaching issue and take at once must fail the timing check of ack_timing.
check-resets-eco2-negative:
	$(MAKE) --no-print-directory check-resets-negative $(RESETS_ECO2) RESETS_LOST_RUNS= RESETS_BRIDGE_RUNS=
	@rm -rf $(addprefix $(RESETS_ECO_SCRATCH)/,lost cut held ready)
	$(call resets_eco_fault,lost,$(RESETS_ECO_FAULT),lost_drop lost_clear,)
	grep -H -m 3 '^BENCH FAIL' $(RESETS_ECO_SCRATCH)/lost/fault/1200/lost_drop_seed1/run.log
	grep -H -m 3 '^BENCH FAIL' $(RESETS_ECO_SCRATCH)/lost/fault/1200/lost_clear_seed1/run.log
	$(call resets_eco_fault,cut,tests/faults/eco2_cut_not_flagged.patch,lost_cut,)
	grep -H -m 3 '^BENCH FAIL.*lost reads 0 after a load' $(RESETS_ECO_SCRATCH)/cut/fault/1200/lost_cut_seed1/run.log
	$(call resets_eco_fault,held,tests/faults/eco2_cut_not_held.patch,lost_cut,)
	grep -H -m 3 '^BENCH FAIL.*lost reads 0 after a load' $(RESETS_ECO_SCRATCH)/held/fault/1200/lost_cut_seed1/run.log
	$(call resets_eco_fault,ready,tests/faults/eco2_core_ready_async.patch,,ack_timing)
	grep -H -m 3 '^bridge_timing_monitor: .* changed .* the reg_clk edge' $(RESETS_ECO_SCRATCH)/ready/fault/1200/ack_timing_seed1/run.log
	grep -H -m 3 '^BENCH FAIL.*inside the setup and hold window' $(RESETS_ECO_SCRATCH)/ready/fault/1200/ack_timing_seed1/run.log
	@echo "$@: PASS, both benches fail on the patched copy with the bridge fault, resets of 18 cycles fail the monitor, the runs of the flag fail without its set by rst_n, lost_cut fails with a cut commit unflagged or flagged without its hold, and ack_timing fails with the clk reset reaching take at once"
