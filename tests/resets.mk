# ============================================================================
# resets.mk : reset runs of the top at the fast grade
# ============================================================================

.PHONY: check-resets check-resets-negative

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Read before the Makefile sets BUILD, so the folders are spelled out
RESETS_DIR       ?= build/owncheck/resets
RESETS_SCRATCH   ?= build/resets_scratch
RESETS_SIMULATOR ?= verilate
RESETS_PERIOD    ?= 0.833333
RESETS_PATCH     ?= tests/faults/bridge_ignores_core_reset.patch

# Three reg_clk periods are 15 ns. The bench rounds its clk period to whole
# picoseconds (833 ps), so 18 cycles give 14.994 ns and the copy holds 19.
RESETS_LOCKED_CYCLES := 16
RESETS_CYCLES        ?= 19

RESETS_LOCKED_RUNS ?= reset_clk reset_reg reset_both
RESETS_OWN_RUNS    ?= release
RESETS_MONITOR     := tests/benches/reset_monitor.sv

# RESET_FAULT=1 runs on a copy of the RTL with the fault patch applied, in
# the scratch folder, and must fail
RESET_FAULT ?=
RESETS_OUT  := $(if $(RESET_FAULT),$(RESETS_SCRATCH)/fault,$(RESETS_DIR))
RESETS_RTL  := $(if $(RESET_FAULT),$(RESETS_OUT)/source)

# The simulator macros read designs/NAME.json, so the generated descriptions
# are named from that folder
resets_design = ../$(RESETS_OUT)/$(1)

# ----------------------------------------------------------------------------
# Generated bench and descriptions
# ----------------------------------------------------------------------------

$(RESETS_OUT)/udine_lut_tb.sv: tb/udine_lut_tb.sv tests/reset_bench.py
	@mkdir -p $(@D)
	python3 tests/reset_bench.py bench $< -o $@ --expect $(RESETS_LOCKED_CYCLES) --cycles $(RESETS_CYCLES)

$(RESETS_OUT)/source/patched: $(RESETS_PATCH) designs/udine_lut.json $(wildcard rtl/*/*.sv)
	rm -rf $(@D) && mkdir -p $(@D)
	cp --parents $(call design_files,designs/udine_lut.json) $(@D)
	patch -d $(@D) -p1 --forward --batch < $(RESETS_PATCH)
	touch $@

$(RESETS_OUT)/locked.json: designs/udine_lut.json $(RESETS_OUT)/udine_lut_tb.sv tests/reset_bench.py \
                           $(if $(RESET_FAULT),$(RESETS_OUT)/source/patched)
	python3 tests/reset_bench.py design $< -o $@ --top udine_lut_tb --files $(RESETS_OUT)/udine_lut_tb.sv \
	    $(if $(RESETS_RTL),--rtl-root $(RESETS_RTL))

$(RESETS_OUT)/own.json: designs/udine_lut.json tests/benches/reset_release_tb.sv tests/reset_bench.py \
                        $(if $(RESET_FAULT),$(RESETS_OUT)/source/patched)
	@mkdir -p $(@D)
	python3 tests/reset_bench.py design $< -o $@ --top reset_release_tb --files tests/benches/reset_release_tb.sv \
	    $(if $(RESETS_RTL),--rtl-root $(RESETS_RTL))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(call resets_verdict,DIR): the bench and the reset monitor both pass
define resets_verdict
	@grep -q '^BENCH PASS' $(1)/run.log && grep -q '^reset_monitor: PASS' $(1)/run.log \
	  || { grep -E '^(BENCH|reset_monitor|run )' $(1)/run.log | tail -20; echo "$(1): FAIL"; exit 1; }
	@echo "$(1): PASS"
endef

$(addprefix resets-,$(RESETS_LOCKED_RUNS)): resets-%: $(RESETS_OUT)/locked.json
	@rm -f $(RESETS_OUT)/$*/run.log
	$(call $(RESETS_SIMULATOR)_rtl,$(call resets_design,locked),$(RESETS_OUT)/$*, \
	    +test=$* +period_ns=$(RESETS_PERIOD),$(RESETS_MONITOR))
	$(call resets_verdict,$(RESETS_OUT)/$*)

$(addprefix resets-,$(RESETS_OWN_RUNS)): resets-%: $(RESETS_OUT)/own.json
	@rm -f $(RESETS_OUT)/$*/run.log
	$(call $(RESETS_SIMULATOR)_rtl,$(call resets_design,own),$(RESETS_OUT)/$*, \
	    +test=$* +period_ns=$(RESETS_PERIOD),$(RESETS_MONITOR))
	$(call resets_verdict,$(RESETS_OUT)/$*)

RESETS_RUNS := $(RESETS_LOCKED_RUNS) $(RESETS_OWN_RUNS)

.PHONY: $(addprefix resets-,$(RESETS_RUNS))

check-resets: $(addprefix resets-,$(RESETS_RUNS))
	@{ printf '%-12s %11s %7s %10s %9s %7s %13s  %s\n' Run 'clk cycles' rst_n reg_rst_n Together Apart \
	     'Shortest, ns' Verdict; \
	   for run in $(RESETS_RUNS); do \
	     awk -v run=$$run '/^BENCH PASS/ { bench = 1 } \
	       /^reset_monitor: [0-9]+ clk cycles/ { cycles = $$2; clk = $$5; reg = $$8; both = $$13; apart = $$15 } \
	       /^reset_monitor: shortest/ { shortest = ($$4 < $$8) ? $$4 : $$8 } \
	       /^reset_monitor: PASS/ { monitor = 1 } \
	       END { printf "%-12s %11s %7s %10s %9s %7s %13s  %s\n", run, cycles, clk, reg, both, apart, \
	             shortest, (bench && monitor && cycles != "") ? "PASS" : "FAIL" }' $(RESETS_OUT)/$$run/run.log; \
	   done; \
	 } | tee $(RESETS_OUT)/summary.txt
	@test $$(grep -c 'PASS$$' $(RESETS_OUT)/summary.txt) -eq $(words $(RESETS_RUNS)) \
	  || { echo "$@: $(words $(RESETS_RUNS)) runs, not all passed"; exit 1; }

# ----------------------------------------------------------------------------
# Negative case
# ----------------------------------------------------------------------------

# Passes only when the patched RTL fails both the copied bench's reset_clk
# run and the own bench, each with its own failure message rather than a
# build error. A copy held 18 cycles (14.994 ns) must fail the reset monitor.
check-resets-negative:
	@rm -rf $(RESETS_SCRATCH)/fault $(RESETS_SCRATCH)/short
	! $(MAKE) --no-print-directory -k check-resets RESET_FAULT=1 RESETS_LOCKED_RUNS=reset_clk
	grep -H -m 3 '^BENCH FAIL' $(RESETS_SCRATCH)/fault/reset_clk/run.log
	grep -H -m 3 '^BENCH FAIL' $(RESETS_SCRATCH)/fault/$(firstword $(RESETS_OWN_RUNS))/run.log
	! $(MAKE) --no-print-directory resets-reset_both RESETS_CYCLES=18 RESETS_DIR=$(RESETS_SCRATCH)/short
	grep -H -m 3 '^reset_monitor: .*below three reg_clk periods' $(RESETS_SCRATCH)/short/reset_both/run.log
	@echo "$@: PASS, the patched RTL fails both benches and a short reset fails the monitor"
