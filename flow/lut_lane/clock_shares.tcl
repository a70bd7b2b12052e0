# ============================================================================
# clock_shares.tcl : lane clock shares of a built tree, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SHARES_SPEF)]} {
  read_spef $::env(SHARES_SPEF)
}
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(SHARES_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(SHARES_SPEF)]} {
  estimate_parasitics -placement
}

# Arrivals without the on-chip variation derates, as the budgets document
# measures its shares (section 4)
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 1.0 $sram_cells
  set_timing_derate -late  -cell_delay 1.0 $sram_cells
}

set corner [lindex $::env(CORNERS) 0]
set source [expr {[info exists ::env(SHARES_SPEF)] ? "extracted" : "estimated"}]

# ----------------------------------------------------------------------------
# Sinks of clk
# ----------------------------------------------------------------------------

set registers {}
set macros    {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {"clk" ni $clocks} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e20} {
    utl::error FLW 91 "No clk arrival at [get_full_name $pin]."
  }
  set name [get_full_name $pin]
  dict set arrivals $name $arrival
  if {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x64"} {
    lappend macros [list $arrival $name]
  } else {
    lappend registers [list $arrival $name]
  }
}
if {[llength $registers] == 0 || [llength $macros] == 0} {
  utl::error FLW 92 "clk reaches [llength $registers] registers and [llength $macros] SRAMs."
}
set registers [lsort -real -index 0 $registers]
set macros    [lsort -real -index 0 $macros]
set times     [lmap register $registers {lindex $register 0}]
set first     [lindex $times 0]
set last      [lindex $times end]
set mean      [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]

# ----------------------------------------------------------------------------
# Registers behind a clock gate
# ----------------------------------------------------------------------------

# Each gate's registers, through any buffers below it, form a group; the rest
# hang on the tree alone
set block  [ord::get_db_block]
set gated  [dict create]
set groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set members {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set name "[string map {\\ ""} [$sink getName]]/[[$iterm getMTerm] getName]"
      if {[[$sink getMaster] getType] eq "BLOCK"} {
        set members {}
        break
      }
      if {[dict exists $arrivals $name]} {
        lappend members [dict get $arrivals $name]
        dict set gated $name 1
      } else {
        foreach pin [$sink getITerms] {
          if {[$pin isOutputSignal]} {
            lappend pending [$pin getNet]
          }
        }
      }
    }
  }
  if {[llength $members]} {
    lappend groups [list [string map {\\ ""} [$inst getName]] $members]
  }
}

# ----------------------------------------------------------------------------
# SRAM leads over their input registers
# ----------------------------------------------------------------------------

set leads {}
foreach macro $macros {
  lassign $macro at pin
  set cell   [file dirname $pin]
  set inputs [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
  set starts {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set name [get_full_name $start]
    if {$name ne $pin && [dict exists $arrivals $name]} {
      lappend starts [dict get $arrivals $name]
    }
  }
  if {[llength $starts] == 0} {
    utl::error FLW 93 "No clk register feeds $cell."
  }
  set input_mean [expr {[tcl::mathop::+ {*}$starts] / double([llength $starts])}]
  lappend leads [list [expr {$input_mean - $at}] $cell $at $input_mean [llength $starts]]
}
set leads [lsort -real -index 0 $leads]

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------

set spread_bound [expr {$::env(CLOCK_SPREAD_SHARE) - $::env(CLOCK_SPREAD_MARGIN)}]
set lead_bound   [expr {$::env(CLOCK_LEAD_SHARE) + $::env(CLOCK_LEAD_MARGIN_[string toupper $corner])}]

file mkdir [file dirname $::env(SHARES_REPORT)]
set out [open $::env(SHARES_REPORT) w]
set failures 0
proc share {out label figure bound sense} {
  set pass [expr {$sense eq "most" ? $figure <= $bound : $figure >= $bound}]
  puts $out [format "%-34s %7.1f ps  at %s %5.1f ps  %s" $label $figure $sense $bound \
    [expr {$pass ? "PASS" : "FAIL"}]]
  return [expr {!$pass}]
}

puts $out [format "Lane clock shares at %s on %s wires, %d registers, %d SRAMs" \
  $corner $source [llength $registers] [llength $macros]]
puts $out [format "Registers %.1f to %.1f ps, mean %.1f ps; SRAM pins %.1f to %.1f ps" \
  $first $last $mean [lindex $macros 0 0] [lindex $macros end 0]]
puts $out ""
incr failures [share $out "Register spread" [expr {$last - $first}] $spread_bound most]
incr failures [share $out "SRAM pins ahead of the registers" \
  [expr {$first - [lindex $macros 0 0]}] $::env(CLOCK_AHEAD_SHARE) most]
foreach lead $leads {
  lassign $lead value cell
  incr failures [share $out "SRAM lead [regsub {^g_bank\[(\d+)\]\.u_bank\.g_half\[(\d+)\].*} $cell {bank \1 half \2}]" \
    $value $lead_bound least]
}

set free {}
foreach register $registers {
  if {![dict exists $gated [lindex $register 1]]} {
    lappend free [lindex $register 0]
  }
}
puts $out ""
if {[llength $free]} {
  puts $out [format "Registers on the tree alone: %d, %.1f to %.1f ps, mean %.1f ps" [llength $free] \
    [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] \
    [expr {[tcl::mathop::+ {*}$free] / double([llength $free])}]]
}
puts $out "Registers behind clock gates (gate, count, earliest, mean, latest)"
foreach group [lsort -index 0 $groups] {
  lassign $group gate members
  puts $out [format "  %-58s %4d %7.1f %7.1f %7.1f ps" $gate [llength $members] \
    [tcl::mathfunc::min {*}$members] [expr {[tcl::mathop::+ {*}$members] / double([llength $members])}] \
    [tcl::mathfunc::max {*}$members]]
}

puts $out ""
puts $out "Latest registers"
foreach register [lrange [lreverse $registers] 0 9] {
  puts $out [format "  %7.1f ps  %s" {*}$register]
}
puts $out "Earliest registers"
foreach register [lrange $registers 0 4] {
  puts $out [format "  %7.1f ps  %s" {*}$register]
}
close $out

set text [exec cat $::env(SHARES_REPORT)]
puts $text
if {$failures > 0} {
  utl::error FLW 94 "$failures lane clock shares missed at $corner ($::env(SHARES_REPORT))."
}
