# ============================================================================
# grt_repair.tcl : design and timing repair on the global routes
# ============================================================================

# The stock repair of this stage would time the scan enable at the
# functional period, so it is skipped (SKIP_INCREMENTAL_REPAIR) and done
# here as after the clock tree: setup with the test inputs low, hold with
# them free.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Setup and hold at every corner
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source $::env(COMMON_FLOW)/test_inputs_low.tcl
repair_timing_helper -setup
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing_helper -hold

global_route -start_incremental
if {[info exists ::env(POST_REPAIR_TCL)]} {
  source $::env(POST_REPAIR_TCL)
}
detailed_placement
global_route -end_incremental

# The stock script wrote the guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source $::env(COMMON_FLOW)/test_inputs_low.tcl
report_worst_slack -max
report_tns
unset_case_analysis [get_ports {test_mode scan_en}]
report_worst_slack -min
