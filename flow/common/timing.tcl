# ============================================================================
# timing.tcl : setup and hold of a stage in one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

# A routed stage is timed on its extracted parasitics, read ahead of the
# constraints because the port budgets are measured from the clock arrival
# as the constraints are read. Before routing the wires are estimated.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
  set ::clock_tree_built 1
}

set ::env(SDC_MODE) $::env(TIMING_MODE)
read_sdc $::env(TIMING_SDC)

if {[info exists ::env(TIMING_SPEF)]} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set corner [lindex $::env(CORNERS) 0]
set report $::env(TIMING_REPORT)
set wns    [sta::worst_slack -max]
set tns    [sta::total_negative_slack -max]
set hold   [sta::worst_slack -min]

set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  incr failing
}

set out [open $report w]
puts $out [format "%-6s %-5s  setup WNS %8.1f ps  TNS %10.1f ps  failing %6d  hold WNS %8.1f ps" \
  $::env(TIMING_MODE) $corner $wns $tns $failing $hold]
close $out

sta::redirect_file_begin [file rootname $report].paths
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 30 -format end
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
report_clock_latency
report_clock_skew
sta::redirect_file_end
