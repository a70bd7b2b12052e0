# ============================================================================
# eco_repair.tcl : timing repair of the ECO's new logic
# ============================================================================

# One round repairs in one mode at the corners that CORNERS loads. Start
# cells keep their size and place, and nets that no new cell touches keep
# their pins, so the round can only size new cells and add buffers on the
# nets of the change. ECO_PARASITICS tells whether the input is timed
# extracted (routed) or by estimate (placed).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

set block [ord::get_db_block]
set ::env(SDC_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# What the round may change
# ----------------------------------------------------------------------------

remove_fillers

proc is_new {inst} {
  return [expr {[odb::dbBoolProperty_find $inst eco1_new] ne "NULL"}]
}

set start_cells {}
set new_count 0
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    incr new_count
  } else {
    lappend start_cells $inst
  }
}

set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_new [$iterm getInst]]} {
      dict set changed_nets [$net getName] 1
      break
    }
  }
}

set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets [$net getName]]} {
    lappend held_nets [get_nets -quiet [$net getName]]
  }
}
set_dont_touch [get_cells [lmap inst $start_cells {$inst getName}]]
set_dont_touch [concat {*}$held_nets]
utl::info FLW 621 [format "Round %s in %s: %d new cells, %d nets of the change, %d start cells held" \
  $::env(ECO_ROUND) $::env(ECO_MODE) $new_count [dict size $changed_nets] [llength $start_cells]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$::env(ECO_PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
set_dont_use $::env(DONT_USE_CELLS)

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

if {$::env(ECO_SETUP)} {
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
if {$::env(ECO_HOLD)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NEW) -verbose
}

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    odb::dbBoolProperty_create $inst eco1_new 1
    incr added
  }
}

# New cells are legalized around the start cells, which stay where they are
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

utl::info FLW 622 [format "Round %s: %d cells added" $::env(ECO_ROUND) $added]
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
