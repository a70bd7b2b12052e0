# ============================================================================
# synth.tcl : gate netlist of one level for the layout flow
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the time unit (ps), so the macros come last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set box_args {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach box $::env(SYNTH_BLACKBOX) {
    lappend box_args -blackbox $box
  }
}
# SYNTHESIS leaves out the RTL's simulation-only checks, as other readers do
read_rtl -top $top -define SYNTHESIS=1 {*}$box_args $::env(SYNTH_FILES)

# ----------------------------------------------------------------------------
# Registers as written
# ----------------------------------------------------------------------------

# Equal and constant registers stay, so that the reset check and the
# equivalence proof can pair every register of the RTL with a flip-flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results               > $out_dir/results.rpt
report_cell_usage -flat      > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

write_netlist $out_dir/$top.v
