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
# Port paths beside the register-to-register paths
# ----------------------------------------------------------------------------

# Clock ports start no data path of their own
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
set path_classes [list registers [list -from [all_registers] -to [all_registers]] \
                       inputs    [list -from $inputs] \
                       outputs   [list -to [all_outputs]]]

set out [open [file rootname $report].ports w]
foreach {paths filter} $path_classes {
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths {*}$filter -path_delay $side -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      error "no $check path among the $paths"
    }
    set slack [get_property $worst slack]
    puts $out [format "%-8s %-6s %-9s %-5s %9.1f  %-7s %s -> %s" $mode $corner $paths $check $slack \
      [expr {$slack >= 0 ? "PASS" : "FAIL"}] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
close $out

# Constraints as timed, for comparison with sign-off's
write_sdc -no_timestamp -digits 6 [file rootname $report].sdc

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set out [open [file rootname $report].paths w]
dict for {clock reference} $references {
  lassign $reference pin name arrival mean count
  puts $out [format "Port delays on %s count from %s at %.1f ps (mean of %d top registers %.1f ps)" \
    $clock $name $arrival $count $mean]
}
puts $out ""
close $out

sta::redirect_file_append_begin [file rootname $report].paths
report_parasitic_annotation -report_unannotated
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
foreach {paths filter} [lrange $path_classes 2 end] {
  report_checks {*}$filter -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks {*}$filter -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end
