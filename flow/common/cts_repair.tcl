# ============================================================================
# cts_repair.tcl : constraints read again on the tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, so the constraints are read again before the repair. The
# flow has dropped SDC_FILE by now, so the path comes as CLOCK_TREE_SDC.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Setup and hold at every corner
# ----------------------------------------------------------------------------

# Setup is repaired with the test inputs low, as in the functional modes,
# since the scan enable has ten times the period in shift. Hold is repaired
# with them free again, so the shift paths get their hold buffers too.
estimate_parasitics -placement
source $::env(COMMON_FLOW)/test_inputs_low.tcl
repair_timing_helper -setup
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing_helper -hold
if {[info exists ::env(POST_REPAIR_TCL)]} {
  source $::env(POST_REPAIR_TCL)
}

detailed_placement
optimize_mirroring
utl::info FLW 71 "Placement violations after repair: [check_placement -verbose]."

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source $::env(COMMON_FLOW)/test_inputs_low.tcl
report_worst_slack -max
report_tns
unset_case_analysis [get_ports {test_mode scan_en}]
report_worst_slack -min
report_clock_latency
