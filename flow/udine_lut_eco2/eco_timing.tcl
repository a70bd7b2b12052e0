# ============================================================================
# eco_timing.tcl : slack of the paths that the ECO touches
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

set mode   $::env(REPORT_MODE)
set corner [lindex $::env(CORNERS) 0]

set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(REPORT_PARASITICS) {
  extraction { extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing }
  placement  { estimate_parasitics -placement }
  default    { utl::error FLW 711 "Unknown parasitics $::env(REPORT_PARASITICS)." }
}

# ----------------------------------------------------------------------------
# Nets and pins of the change
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set nets {}
set endpoints {}
set stream [open $::env(ECO_CONNECTIONS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line inst_name pin_name net_name
  if {[$block findNet $net_name] ne "NULL" && $net_name ni $nets} {
    lappend nets $net_name
  }
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] isSequential] && $pin_name in {D SI}} {
    lappend endpoints "$inst_name/$pin_name"
  }
}
close $stream

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc path_slack {check args} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list "-" "unconstrained"]
  }
  # One path comes from each path group, so a net that feeds two clocks
  # gives two: keep the worst
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  return [list [format %.1f [get_property $path slack]] "$start -> $end"]
}

set check [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $::env(REPORT_FILE) w]
puts $out [format "%-8s %-5s %-5s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $check \
  $::env(CLK_PERIOD_PS) [sta::worst_slack -max] [sta::worst_slack -min]]

foreach pin $endpoints {
  set pin_object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {$pin_object eq ""} {
    utl::error FLW 712 "No pin $pin."
  }
  lassign [path_slack $check -to $pin_object] slack path
  puts $out [format "  %-6s %-44s %8s  %s" to $pin $slack $path]
}
foreach net $nets {
  lassign [path_slack $check -through [get_nets [string map {[ \\[ ] \\]} $net]]] slack path
  puts $out [format "  %-6s %-44s %8s  %s" through $net $slack $path]
}
close $out
