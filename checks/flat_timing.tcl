# ============================================================================
# flat_timing.tcl : setup and hold of both levels, flat, one mode
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set tns   [sta::total_negative_slack -max]
set hold  [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

set failing_setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
set failing_hold  [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]

# Drivers whose nets the SPEF files miss are timed without wire
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation: $annotation"
}

# A register or SRAM that no clock reaches has no timed paths
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}

set verdict [expr {$setup >= 0 && $hold >= 0 && $unclocked == 0 ? "PASS" : "FAIL"}]
set out [open $report w]
puts $out [format "%-8s %-5s setup %9.1f ps  TNS %11.1f ps  failing %6d  hold %8.1f ps  TNS %9.1f ps  failing %6d  unclocked %3d  no wire %4d  %s" \
  $mode $corner $setup $tns $failing_setup $hold $hold_tns $failing_hold $unclocked $unannotated $verdict]
close $out

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

sta::redirect_file_begin [file rootname $report].paths
report_parasitic_annotation
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
sta::redirect_file_end
