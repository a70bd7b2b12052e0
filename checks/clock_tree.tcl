# ============================================================================
# clock_tree.tcl : clock insertion, skew, shares and clock-pin slew
# ============================================================================

foreach name {CLOCK_REPORT CLOCK_ROW CLOCK_LANE_SDC CLOCK_BUDGETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {CLOCK_LANE_SDC CLOCK_BUDGETS} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}

# ----------------------------------------------------------------------------
# Clock-path slew limits, recorded as each SDC is read
# ----------------------------------------------------------------------------

# A limit on a clock without -data_path also covers its clock path. Each
# entry is {clock limit}.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set flags {}
  set values {}
  foreach argument $args {
    if {$argument in {-clock_path -data_path -rise -fall}} {
      lappend flags $argument
    } else {
      lappend values $argument
    }
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    error "cannot read 'set_max_transition $args'"
  }
  lassign $values limit objects
  if {"-data_path" ni $flags || "-clock_path" in $flags} {
    set clocks [all_clocks]
    foreach object $objects {
      if {$object in $clocks} {
        lappend ::clock_path_limits [list [get_full_name $object] $limit]
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Least limit of the clocks given, or empty where one of them has none
proc clock_limit {limits clocks} {
  set least ""
  foreach clock $clocks {
    set found ""
    foreach entry $limits {
      lassign $entry name limit
      if {$name eq $clock && ($found eq "" || $limit < $found)} {
        set found $limit
      }
    }
    if {$found eq ""} {
      return ""
    }
    if {$least eq "" || $found < $least} {
      set least $found
    }
  }
  return $least
}

source [file join [file dirname [info script]] flat_design.tcl]
set top_limits $clock_path_limits

set report $::env(CLOCK_REPORT)
file mkdir [file dirname $report]
set out [open $report w]
set failures 0

proc result {item figure pass} {
  puts $::out [format "%-6s %-8s %-46s %-64s %s" $::corner $::mode $item $figure \
    [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    incr ::failures
  }
}

proc note {item figure} {
  puts $::out [format "%-6s %-8s %-46s %s" $::corner $::mode $item $figure]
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

proc level_of {name} {
  expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}
}

# ============================================================================
# Tree figures and shares, in func
# ============================================================================

if {$mode eq "func"} {

  # --------------------------------------------------------------------------
  # Sinks of clk: register and SRAM clock pins of both levels
  # --------------------------------------------------------------------------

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
    set macro [expr {[get_property [get_property $pin instance] ref_name] eq "fakeram_256x64"}]
    lappend sinks [list $arrival $name [level_of $name] $macro]
    dict set sink_arrival $name $arrival
  }
  if {[llength $sinks] == 0} {
    error "clk reaches no register"
  }
  set sinks [lsort -real -index 0 $sinks]
  lassign [lindex $sinks 0]   earliest earliest_pin
  lassign [lindex $sinks end] latest latest_pin

  set srams [llength [lsearch -all -index 3 $sinks 1]]
  set sram_count [llength [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]]
  note "sinks" [format "%d on clk (%d SRAM clock pins), %d registers on other clocks left out" \
    [llength $sinks] $srams $other_clock]
  result "clocked sinks" [format "%d of %d SRAMs on clk, %d clock pins reached by no clock%s" \
    $srams $sram_count [llength $unclocked] [expr {[llength $unclocked] ? " ([lindex $unclocked 0] ...)" : ""}]] \
    [expr {[llength $unclocked] == 0 && $srams == $sram_count}]
  note "latest" [format "%.1f ps at %s" $latest $latest_pin]
  note "earliest" [format "%.1f ps at %s" $earliest $earliest_pin]

  # --------------------------------------------------------------------------
  # Envelopes by level
  # --------------------------------------------------------------------------

  set levels {top}
  foreach lane $lanes {
    lappend levels [get_full_name $lane]
  }
  foreach level $levels {
    foreach kind {registers SRAMs} macro {0 1} {
      set arrivals {}
      foreach sink $sinks {
        if {[lindex $sink 2] eq $level && [lindex $sink 3] == $macro} {
          lappend arrivals [lindex $sink 0]
        }
      }
      dict set envelope $level $kind $arrivals
      if {[llength $arrivals]} {
        note "$level $kind" [format "%6d pins  %7.1f to %7.1f ps, mean %7.1f ps" [llength $arrivals] \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
          [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]]
      }
    }
  }

  # --------------------------------------------------------------------------
  # Lane clock pins
  # --------------------------------------------------------------------------

  set lane_pin_arrival {}
  foreach lane $lanes {
    set pin [get_pins [get_full_name $lane]/clk]
    set arrival [get_property $pin arrival_max_rise]
    dict set lane_pin_arrival [get_full_name $lane] $arrival
    note [get_full_name $pin] [format "%7.1f ps" $arrival]
  }

  # --------------------------------------------------------------------------
  # SRAM clock lead over the registers that feed each SRAM
  # --------------------------------------------------------------------------

  # The lead counts from the mean of the input registers, as the lane's tree
  # is built. The earliest input register is reported beside it, because
  # hold into the SRAM is set by that one.
  set leads {}
  set first_leads {}
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
    set name [get_full_name $sram]
    set inputs [lmap pin [get_pins $name/*] {
      expr {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk" ? $pin : [continue]}
    }]
    set starts {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      set start [get_full_name $pin]
      if {[dict exists $sink_arrival $start] && ![string match */u_macro/clk $start]} {
        lappend starts [list [dict get $sink_arrival $start] $start]
      }
    }
    if {[llength $starts] == 0} {
      error "no clk register feeds $name"
    }
    set at [dict get $sink_arrival $name/clk]
    set times [lmap start $starts {lindex $start 0}]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
    lappend leads [list [expr {$mean - $at}] $name [llength $starts]]
    lassign [lindex [lsort -real -index 0 $starts] 0] first first_pin
    lappend first_leads [list [expr {$first - $at}] $name $first_pin]
  }
  set leads [lsort -real -index 0 $leads]
  lassign [lindex $leads 0] least_lead least_sram least_count
  lassign [lindex $leads end] greatest_lead greatest_sram
  note "SRAM clock lead, least" [format "%.1f ps at %s (%d input registers)" $least_lead $least_sram $least_count]
  note "SRAM clock lead, greatest" [format "%.1f ps at %s" $greatest_lead $greatest_sram]
  lassign [lindex [lsort -real -index 0 $first_leads] 0] first_lead first_sram first_pin
  note "SRAM clock lead, earliest register" [format "%.1f ps at %s from %s" $first_lead $first_sram $first_pin]

  # --------------------------------------------------------------------------
  # Measured shares
  # --------------------------------------------------------------------------

  set lane_sinks_all {}
  set lane_ahead 0.0
  set lane_spread 0.0
  set lane_insertion 0.0
  set mean_offset 0.0
  set top_registers [dict get $envelope top registers]
  foreach lane [dict keys $lane_pin_arrival] {
    set registers [dict get $envelope $lane registers]
    set macros    [dict get $envelope $lane SRAMs]
    set first [tcl::mathfunc::min {*}$registers]
    set last  [tcl::mathfunc::max {*}$registers]
    set mean  [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$registers]] / [llength $registers]}]
    set lane_ahead     [expr {max($lane_ahead, $first - [tcl::mathfunc::min {*}$macros])}]
    set lane_spread    [expr {max($lane_spread, $last - $first)}]
    set lane_insertion [expr {max($lane_insertion, \
      max($last, [tcl::mathfunc::max {*}$macros]) - [dict get $lane_pin_arrival $lane])}]
    foreach arrival $top_registers {
      set mean_offset [expr {max($mean_offset, abs($arrival - $mean))}]
    }
    lappend lane_sinks_all {*}$registers {*}$macros
  }
  set lanes_first [tcl::mathfunc::min {*}$lane_sinks_all]
  set lanes_last  [tcl::mathfunc::max {*}$lane_sinks_all]
  set top_outside [expr {max(0.0, [tcl::mathfunc::max {*}$top_registers] - $lanes_last) \
                       + max(0.0, $lanes_first - [tcl::mathfunc::min {*}$top_registers])}]
  set pin_arrivals [dict values $lane_pin_arrival]
  note "top registers from a lane's mean" [format "%.1f ps at most" $mean_offset]

  set measured [dict create \
    "Insertion|Top trunk, corner pin to lane pin"            [tcl::mathfunc::max {*}$pin_arrivals] \
    "Insertion|Lane, clock pin to register or SRAM"          $lane_insertion \
    "Insertion|Total"                                        $latest \
    "Skew|SRAM clock pins ahead of the lane's registers"     $lane_ahead \
    "Skew|Register spread in a lane"                         $lane_spread \
    "Skew|Lane clock pins matched"                           [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}] \
    "Skew|Top registers outside the lanes' envelope"         $top_outside \
    "Skew|Total"                                             [expr {$latest - $earliest}] \
    "Lead|SRAM clock lead over its input registers"          $least_lead]

  # --------------------------------------------------------------------------
  # Shares of the budgets document, section 4
  # --------------------------------------------------------------------------

  # Every simple table of the section whose first heading is Share; its
  # second column names the quantity and holds the bound of each row
  set budgets $::env(CLOCK_BUDGETS)
  set stream [open $budgets]
  set lines [split [read $stream] \n]
  close $stream

  set first_line ""
  set last_line [llength $lines]
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^(\d+)\s+\S} $line -> number] && [regexp {^=+$} [lindex $lines $index+1]]} {
      if {$first_line ne ""} {
        set last_line $index
        break
      }
      if {$number == 4} {
        set first_line $index
      }
    }
  }
  if {$first_line eq ""} {
    error "$budgets has no section 4"
  }

  set shares {}
  set borders 0
  for {set index $first_line} {$index < $last_line} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^=+( +=+)+ *$} $line]} {
      if {$borders == 0} {
        set spans [lmap span [regexp -all -inline -indices {=+} $line] {lindex $span 0}]
        set header {}
      }
      set borders [expr {($borders + 1) % 3}]
      continue
    }
    if {$borders == 0 || [string trim $line] eq ""} {
      continue
    }
    set cells {}
    foreach start $spans next [lrange $spans 1 end] {
      lappend cells [string trim [string range $line $start [expr {$next eq "" ? "end" : $next - 1}]]]
    }
    if {$borders == 1} {
      set header $cells
      continue
    }
    if {[lindex $header 0] ne "Share"} {
      continue
    }
    lassign $cells label bound
    set quantity [lindex $header 1]
    if {$label eq ""} {
      error "$budgets, section 4: a row of the $quantity table continues on a second line: '$line'"
    }
    if {[regexp {^(at most|at least) ([0-9]+(\.[0-9]+)?) ps$} $bound -> sense value]} {
      lappend shares [list $quantity $label [lindex $sense 1] $value]
    } elseif {$label eq "Margin" && [regexp {^([0-9]+(\.[0-9]+)?) ps$} $bound -> value]} {
      lappend shares [list $quantity $label margin $value]
    } else {
      error "$budgets, section 4: cannot read the bound '$bound' of '$label' in the $quantity table"
    }
  }
  if {[llength $shares] == 0} {
    error "$budgets, section 4: no table headed Share"
  }

  # Each share against the routed figure
  set seen {}
  foreach share $shares {
    lassign $share quantity label sense value
    set key "$quantity|$label"
    if {$sense eq "margin"} {
      continue
    }
    lappend seen $key
    if {![dict exists $measured $key]} {
      result "share $quantity: $label" "no figure of the routed layout for this row" 0
      continue
    }
    set figure [dict get $measured $key]
    set pass [expr {$sense eq "most" ? $figure <= $value : $figure >= $value}]
    result "share $quantity: $label" [format "%.1f ps, at %s %g ps, margin %.1f ps" $figure $sense $value \
      [expr {$sense eq "most" ? $value - $figure : $figure - $value}]] $pass
  }
  foreach key [dict keys $measured] {
    if {$key ni $seen} {
      result "share [string map {| {: }} $key]" "missing from section 4 of $budgets" 0
    }
  }

  # Shares with their margin add up to each total
  foreach quantity [lsort -unique [lmap share $shares {lindex $share 0}]] {
    set total ""
    set sum 0.0
    foreach share $shares {
      lassign $share name label sense value
      if {$name ne $quantity || $sense eq "least"} {
        continue
      }
      if {$label eq "Total"} {
        set total $value
      } else {
        set sum [expr {$sum + $value}]
      }
    }
    if {$total ne ""} {
      result "shares $quantity add up" [format "%.1f ps against a total of %g ps" $sum $total] \
        [expr {abs($sum - $total) < 0.05}]
    }
  }
}

# ============================================================================
# Clock-pin slew of both trees
# ============================================================================

# Every pin of the clock network, split into clock pins (registers, SRAMs
# and clock gates, Liberty clock attribute) and the rest of the tree. A
# set_max_transition -clock_path limit binds both, as the timer applies it.
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {[llength $clocks] == 0} {
    continue
  }
  set name [get_full_name $pin]
  lappend slews [list [get_property $pin slew_max] $name [expr {[level_of $name] eq "top" ? "top" : "lane"}] \
    [expr {[get_property $pin is_clock] ? "clock pins" : "tree pins"}] $clocks]
}

# The lane's own constraints give its tree's limit, so they are read last,
# on the lane linked alone and with the ideal clock, since only the limit
# is wanted from them
link_design lut_lane
set clock_path_limits {}
unset -nocomplain ::clock_tree_built
read_sdc $::env(CLOCK_LANE_SDC)
set lane_limits $clock_path_limits

set row [list $corner $mode]
foreach tree {lane top} sdc [list $::env(CLOCK_LANE_SDC) $::env(FLAT_SDC)] limits [list $lane_limits $top_limits] {
  set count 0
  set over 0
  set over_pins {}
  set unlimited {}
  set tree_limit ""
  foreach kind {"clock pins" "tree pins"} {
    dict set worst $kind 0.0
    dict set worst_pin $kind ""
    dict set pins $kind 0
  }
  foreach entry $slews {
    lassign $entry slew name level kind clocks
    if {$level ne $tree} {
      continue
    }
    incr count
    dict incr pins $kind
    if {$slew > [dict get $worst $kind]} {
      dict set worst $kind $slew
      dict set worst_pin $kind $name
    }
    set limit [clock_limit $limits $clocks]
    if {$limit eq ""} {
      lappend unlimited {*}$clocks
    } elseif {$slew > $limit} {
      incr over
      lappend over_pins [list $slew $name $limit]
    }
    if {$limit ne "" && ($tree_limit eq "" || $limit < $tree_limit)} {
      set tree_limit $limit
    }
  }
  foreach kind {"clock pins" "tree pins"} {
    if {[dict get $pins $kind] == 0} {
      error "no $kind in the $tree clock tree"
    }
    note "slew, $tree tree, $kind" [format "%.1f ps worst of %d, at %s" [dict get $worst $kind] \
      [dict get $pins $kind] [dict get $worst_pin $kind]]
  }
  set unlimited [lsort -unique $unlimited]
  # Slew is judged only where the constraints limit it; an unlimited tree is
  # reported with its figures and named as not judged
  if {[llength $unlimited]} {
    note "clock-path slew limit, $tree tree" \
      "not judged for [join $unlimited {, }]: no set_max_transition -clock_path in $sdc"
  } else {
    result "clock-path slew limit, $tree tree" [format "%d of %d pins over %g ps" $over $count $tree_limit] \
      [expr {$over == 0}]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $over_pins] 0 9] {
    note "over the limit" [format "%.1f ps at %s (limit %g)" {*}$entry]
  }
  lappend row [format %.1f [dict get $worst "clock pins"]] [format %.1f [dict get $worst "tree pins"]] \
    [expr {$tree_limit eq "" ? "none" : $tree_limit}]
}

close $out

set stream [open $::env(CLOCK_ROW) w]
puts $stream [format "%-6s %-8s %11s %10s %7s %11s %10s %7s" {*}$row]
close $stream

if {$failures} {
  puts "clock_tree: $failures checks fail at the $corner corner in $mode"
}
