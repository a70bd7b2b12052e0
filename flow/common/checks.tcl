# ============================================================================
# checks.tcl : constraints, macro placement and supply of a stage
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

set block    [ord::get_db_block]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "CHECK FAIL: $text"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each object query of the SDC is counted while the file is read. One that
# finds nothing, and was not asked to be quiet, fails the check.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set ::empty_queries {}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {$found eq {} && [lsearch -exact $args -quiet] < 0} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

set ::env(SDC_MODE) $::env(CHECK_MODE)
read_sdc $::env(CHECK_SDC)

foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $::empty_queries {
  fail "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

with_output_to_variable text {check_setup -verbose}
if {[string trim $text] ne ""} {
  fail "check_setup:\n$text"
}

with_output_to_variable text \
  {report_checks -unconstrained -path_delay max -format end -group_path_count 100000}
set unconstrained [regexp -all -line {\s\(unconstrained\)|unconstrained$} $text]
if {$unconstrained > 0} {
  fail "$unconstrained endpoints without a constraint"
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Before legalisation the cells sit off the rails, so the grid and the
# macros are checked as at the floorplan, and the cells by their supply pins
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "supply net [$net getName]: $message"
  }
}

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins of cells are on no net"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $::failures] > 0} {
  puts "CHECKS FAILED: [llength $::failures] in mode $::env(CHECK_MODE)"
  exit 1
}
puts "CHECKS PASSED in mode $::env(CHECK_MODE)"
