# ============================================================================
# eco_hold.tcl : hold padding of port paths on a routed level
# ============================================================================

# One round pads the hold of the paths from one group of input ports, in one
# mode at one corner, and routes the changed nets again. The pixel round runs
# in func at SS: timed flat with the lanes, the pixel budgets count from the
# mean clock arrival over both levels, which lies before the top's own mean,
# so the pixel input registers meet hold by less than the top alone shows.
# The test round runs in capture at FF on the register port and the scan
# inputs, whose registers are clocked through the test clock mux and which
# the repair after the tree saw only with estimated wires. The lane's round
# runs in func at FF on all its inputs.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

set block  [ord::get_db_block]
set margin $::env($::env(ECO_MARGIN_VARIABLE))

set ::env(SDC_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Paths that this round repairs
# ----------------------------------------------------------------------------

set other_inputs {}
set repaired 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[regexp $::env(ECO_PORTS) $name]} {
    incr repaired
  } elseif {$name ni {clk reg_clk}} {
    lappend other_inputs $port
  }
}
if {$repaired == 0} {
  utl::error FLW 501 "No input port matches $::env(ECO_PORTS)."
}
set_false_path -hold -from $other_inputs
set_false_path -hold -to [all_outputs]
set_false_path -hold -from [all_registers -clock_pins] -to [all_registers -data_pins]

# Endpoints of the repaired ports with their hold slack, extracted
proc port_hold {title} {
  global margin
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 1000]
  set below 0
  set worst 1e9
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $margin} { incr below }
    if {$slack < $worst} { set worst $slack }
  }
  puts [format "ECO %s %s: %d port paths in %s, worst hold %.1f ps, %d below %s ps" \
    $::env(ECO_ROUND) $title [llength $paths] $::env(ECO_MODE) $worst $below $margin]
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
port_hold "before"

# ----------------------------------------------------------------------------
# Repair on the placed cells, with the fill taken out
# ----------------------------------------------------------------------------

# Each net's pins before the repair, to find the nets it changes
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set before [net_pins]
set old_names [dict create]
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_names [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_insts $inst
  }
}

estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $margin -verbose

# New cells are legalized around the others, which stay where they are
foreach inst $old_insts { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $old_insts { $inst setPlacementStatus PLACED }
check_placement -verbose

set after [net_pins]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched $name
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]]} { incr added }
}
puts "ECO $::env(ECO_ROUND): $added cells added, [llength $touched] nets changed"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUND)_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
port_hold "after"
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
