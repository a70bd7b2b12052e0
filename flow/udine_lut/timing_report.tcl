# ============================================================================
# timing_report.tcl : slack and clock arrivals of a top stage in one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

set mode   $::env(REPORT_MODE)
set corner [lindex $::env(CORNERS) 0]

set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total  [sta::total_negative_slack -min]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]

set stream [open $::env(REPORT_FILE) w]
puts $stream [format "%-8s %-5s setup WNS %8.1f TNS %9.1f ps failing %5d   hold WNS %7.1f TNS %8.1f ps" \
  $mode $corner $setup $setup_total $failing $hold $hold_total]
close $stream

sta::redirect_file_begin [file rootname $::env(REPORT_FILE)].paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_clock_arrivals [list $corner] $mode
sta::redirect_file_end
