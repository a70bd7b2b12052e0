# ============================================================================
# resets.mk : reset runs of the top at both grades
# ============================================================================

.PHONY: check-resets check-resets-ci check-resets-negative

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Read before the Makefile sets BUILD, so the folders are spelled out
RESETS_DIR       ?= build/owncheck/resets
RESETS_SCRATCH   ?= build/resets_scratch
RESETS_SIMULATOR ?= verilate
RESETS_PATCH     ?= tests/faults/bridge_ignores_core_reset.patch

RESETS_SOURCES := $(wildcard rtl/*/*.sv) tb/udine_lut_tb.sv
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
RESETS_MONITOR      := tests/benches/reset_monitor.sv

# The runs read a copy of the sources, taken when they change, so that an
# edit cannot swap files under a build. RESET_FAULT=1
# applies the fault patch to that copy, in the scratch folder, and must fail.
RESET_FAULT ?=
RESETS_OUT  := $(if $(RESET_FAULT),$(RESETS_SCRATCH)/fault,$(RESETS_DIR))
RESETS_COPY := $(RESETS_OUT)/source

resets_design = $(RESETS_OUT)/$(1).json

# Every flop and memory word starts at random, from the simulator's seed.
# Only the verilate macro's runs take a random start state.
resets_start = $(if $(filter verilate,$(RESETS_SIMULATOR)),+verilator+rand+reset+2 +verilator+seed+$(1), \
                 $(error RESETS_SIMULATOR=$(RESETS_SIMULATOR) gives no random start state))

# ----------------------------------------------------------------------------
# Generated benches and descriptions
# ----------------------------------------------------------------------------

$(RESETS_COPY)/copied: $(RESETS_SOURCES) $(if $(RESET_FAULT),$(RESETS_PATCH))
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)
	$(if $(RESET_FAULT),patch -d $(@D) -p1 --forward --batch < $(RESETS_PATCH))
	touch $@

$(RESETS_OUT)/%/udine_lut_tb.sv: $(RESETS_COPY)/copied tests/reset_bench.py
	@mkdir -p $(@D)
	python3 tests/reset_bench.py bench $(RESETS_COPY)/tb/udine_lut_tb.sv -o $@ \
	    --expect $(RESETS_LOCKED_CYCLES) --cycles $(RESETS_CYCLES_$*)

.SECONDARY: $(foreach grade,$(RESETS_GRADES),$(RESETS_OUT)/$(grade)/udine_lut_tb.sv)

$(RESETS_OUT)/%/locked.json: $(RESETS_DESIGN) $(RESETS_OUT)/%/udine_lut_tb.sv tests/reset_bench.py
	python3 tests/reset_bench.py design $< -o $@ --top udine_lut_tb --files $(RESETS_OUT)/$*/udine_lut_tb.sv \
	    --move rtl $(RESETS_COPY)/rtl

$(RESETS_OUT)/own.json: $(RESETS_DESIGN) $(RESETS_COPY)/copied tests/benches/reset_release_tb.sv tests/reset_bench.py
	python3 tests/reset_bench.py design $< -o $@ --top reset_release_tb --files tests/benches/reset_release_tb.sv \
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
