# ============================================================================
# clock_tree.tcl : clk insertion, skew and slew across both levels
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# The specification's limits, in ps
set insertion_limit 595.0
set skew_limit      100.0
set lane_pin_limit  10.0

set report $::env(CLOCK_REPORT)
file mkdir [file dirname $report]
set out [open $report w]
set ::failures 0

proc result {out item figure pass} {
  puts $out [format "%-8s %-26s %-52s %s" $::corner $item $figure [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    incr ::failures
  }
}

# Arrivals are taken without the on-chip variation derates, so that skew
# compares the tree's own delays. The SRAMs' extra derate is on their
# library cells and is cleared there too.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 1.0 $sram_cells
  set_timing_derate -late  -cell_delay 1.0 $sram_cells
}

# ============================================================================
# Sinks of clk: register and SRAM clock pins of both levels
# ============================================================================

set sinks {}
set other_clock 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {"clk" ni $clocks} {
    incr other_clock
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e20} {
    error "no clk arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set level [expr {[string match u_lane*/* $name] ? [lindex [split $name /] 0] : "top"}]
  set macro [expr {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x64"}]
  lappend sinks [list $arrival $name $level $macro]
}
if {[llength $sinks] == 0} {
  error "clk reaches no register"
}
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0]   earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin

# ============================================================================
# Insertion and skew
# ============================================================================

set srams [llength [lsearch -all -index 3 $sinks 1]]
set sram_count [llength [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]]
puts $out [format "%-8s %d clk sinks (%d SRAM clock pins), %d registers on other clocks left out" \
  $corner [llength $sinks] $srams $other_clock]
result $out "clocked sinks" [format "%d of %d SRAMs on clk, %d clock pins reached by no clock%s" \
  $srams $sram_count [llength $unclocked] [expr {[llength $unclocked] ? " ([lindex $unclocked 0] ...)" : ""}]] \
  [expr {[llength $unclocked] == 0 && $srams == $sram_count}]

result $out "insertion" [format "%.1f ps at %s (limit %.0f)" $latest $latest_pin $insertion_limit] \
  [expr {$latest <= $insertion_limit}]
result $out "skew" [format "%.1f ps, %.1f to %.1f ps (limit %.0f)" [expr {$latest - $earliest}] \
  $earliest $latest $skew_limit] [expr {$latest - $earliest <= $skew_limit}]
puts $out [format "%-8s %-26s %s" $corner "earliest" $earliest_pin]

# Spread by level, and of the SRAMs against the registers
foreach level {top u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach macro {0 1} {
    set arrivals {}
    foreach sink $sinks {
      if {[lindex $sink 2] eq $level && [lindex $sink 3] == $macro} {
        lappend arrivals [lindex $sink 0]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    puts $out [format "%-8s %-26s %6d pins  %7.1f to %7.1f ps" $corner \
      "$level [expr {$macro ? {SRAMs} : {registers}}]" [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# ============================================================================
# Lane clock pins
# ============================================================================

set pin_arrivals {}
foreach lane $lanes {
  set pin [get_pins [get_full_name $lane]/clk]
  set arrival [get_property $pin arrival_max_rise]
  lappend pin_arrivals $arrival
  puts $out [format "%-8s %-26s %7.1f ps" $corner "[get_full_name $pin]" $arrival]
}
set pin_spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
result $out "lane clock pins" [format "matched within %.1f ps (limit %.0f)" $pin_spread $lane_pin_limit] \
  [expr {$pin_spread <= $lane_pin_limit}]

# ============================================================================
# Slew on the clock paths, where the constraints limit it
# ============================================================================

# set_max_transition -clock_path LIMIT in any SDC file of CLOCK_SDC_FILES
set slew_limit ""
foreach file $::env(CLOCK_SDC_FILES) {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      if {![regexp {\s(\d+(\.\d+)?)\s} "$line " -> value]} {
        error "cannot read the limit of '$line' in $file"
      }
      set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    }
  }
  close $stream
}

if {$slew_limit eq ""} {
  puts $out [format "%-8s %-26s %s" $corner "clock slew" \
    "not checked: no set_max_transition -clock_path in [join $::env(CLOCK_SDC_FILES) {, }]"]
} else {
  set worst 0.0
  set worst_pin ""
  set over 0
  # Pins of the clock network: buffers, gates, the test clock mux and the
  # clock pins of registers and SRAMs
  set clock_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] > 0 && ![get_property $pin is_hierarchical]} {
      lappend clock_pins $pin
    }
  }
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over
    }
  }
  result $out "clock slew" [format "%d of %d pins over, worst %.1f ps at %s (limit %g)" \
    $over [llength $clock_pins] $worst $worst_pin $slew_limit] [expr {$over == 0}]
}

close $out
if {$::failures} {
  puts "clock_tree: $::failures checks fail at the $corner corner"
}
