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

# Drivers whose nets the SPEF files miss are timed without wire. Only those
# with a load count: an unused full-adder carry has no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
        $annotation -> count names partial partial_names]} {
  error "cannot read the parasitic annotation: $annotation"
}
set names [regexp -all -inline {\S+} $names]
set partial_names [regexp -all -inline {\S+} $partial_names]
if {[llength $names] != $count || [llength $partial_names] != $partial} {
  error "cannot read the parasitic annotation: $annotation"
}
set unannotated 0
foreach name [concat $names $partial_names] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "cannot find the unannotated driver $name"
  }
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    incr unannotated
  }
}

# A register or SRAM that no clock reaches has no timed paths
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}

set verdict [expr {$setup >= 0 && $hold >= 0 && $unclocked == 0 && $unannotated == 0 ? "PASS" : "FAIL"}]
set out [open $report w]
puts $out [format "%-8s %-6s %9.1f %11.1f %7d %9.1f %9.1f %7d %9d %7d  %s" \
  $mode $corner $setup $tns $failing_setup $hold $hold_tns $failing_hold $unclocked $unannotated $verdict]
close $out

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

sta::redirect_file_begin [file rootname $report].paths
report_parasitic_annotation -report_unannotated
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
sta::redirect_file_end
