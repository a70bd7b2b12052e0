# ============================================================================
# clock_arrival.tcl : clock arrivals at the top and inside the lanes
# ============================================================================

# Arrival of the rising clock edge at a pin in one corner, midway between
# early and late, as the port budgets take it; empty if the clock misses it
proc clock_pin_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2.0}
}

# Insertion inside the lane from its clock pin, {earliest latest} for a
# rising edge at the given slew, from the clock tree arcs of its Liberty
# view. A view from before the lane's tree has none, and gives {0 0}.
proc lane_clock_insertion {library slew} {
  set stream [open $library]
  set text [read $stream]
  close $stream

  set templates [dict create]
  foreach {-> name index} [regexp -all -inline \
      {lu_table_template\((\w+)\)\s*\{\s*variable_1[^;]*;\s*index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }

  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "No clk pin in $library."
  }
  set end [string first {pin(} $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]

  set result {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $group]
    if {$at < 0} {
      lappend result 0.0
      continue
    }
    if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)} \
          $group -> template index values]} {
      error "No rise table for the ${kind}_clock_tree_path of clk in $library."
    }
    set values [split $values ,]
    if {[llength $values] == 1} {
      lappend result [lindex $values 0]
      continue
    }
    if {$index eq ""} {
      set index [join [dict get $templates $template] ,]
    }
    lappend result [lane_table_value [split $index ,] $values $slew]
  }
  return $result
}

# Linear interpolation in a one-dimensional table, held at its ends
proc lane_table_value {index values slew} {
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  foreach low [lrange $index 0 end-1] high [lrange $index 1 end] \
          low_value [lrange $values 0 end-1] high_value [lrange $values 1 end] {
    if {$slew <= $high} {
      return [expr {$low_value + ($slew - $low) / ($high - $low) * ($high_value - $low_value)}]
    }
  }
  return [lindex $values end]
}

# Arrivals at the clock pins of the top's own rising-edge registers in one
# corner, by pin name; lanes and clock gates are left out, as the port
# budgets' mean leaves them out
proc top_register_arrivals {corner {clock clk}} {
  set found [dict create]
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set time [clock_pin_arrival $pin $corner $clock]
    if {$time ne ""} {
      dict set found [get_full_name $pin] $time
    }
  }
  return $found
}

proc clock_mean {arrivals} {
  expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}
}

# Lane pins, the top's registers, its port registers and the insertion over
# both levels, in each corner; the lanes' own registers are taken from the
# clock tree arcs of their views
proc report_clock_arrivals {corners label} {
  set block [ord::get_db_block]
  set lane_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend lane_pins [get_pins [$inst getName]/clk]
    }
  }
  set port_cells {}
  foreach cell [concat \
      [get_fanout -from [get_ports pix_in*] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports pix_out*] -startpoints_only -only_cells]] {
    lappend port_cells [get_full_name $cell]
  }

  foreach corner $corners {
    set library [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *lut_lane*]
    set lane_times {}
    foreach pin $lane_pins {
      set time [clock_pin_arrival $pin $corner]
      lappend lane_times $time
      utl::info FLW 451 [format "%-10s %-5s %-12s clock pin at %7.1f ps" $label $corner [get_full_name $pin] $time]
    }
    set slew [tcl::mathfunc::max {*}[lmap pin $lane_pins {get_property $pin slew_max}]]
    lassign [lane_clock_insertion $library $slew] earliest latest

    set top [top_register_arrivals $corner]
    set mean [clock_mean $top]
    set port_offset 0.0
    dict for {pin time} $top {
      if {[file dirname $pin] in $port_cells} {
        set port_offset [expr {max($port_offset, abs($time - $mean))}]
      }
    }
    set top_low  [tcl::mathfunc::min {*}[dict values $top]]
    set top_high [tcl::mathfunc::max {*}[dict values $top]]
    set low  [expr {min($top_low,  [tcl::mathfunc::min {*}$lane_times] + $earliest)}]
    set high [expr {max($top_high, [tcl::mathfunc::max {*}$lane_times] + $latest)}]

    utl::info FLW 452 [format "%-10s %-5s lane pins %.1f to %.1f ps, matched within %.1f ps; lane insertion %.1f to %.1f ps" \
      $label $corner [tcl::mathfunc::min {*}$lane_times] [tcl::mathfunc::max {*}$lane_times] \
      [expr {[tcl::mathfunc::max {*}$lane_times] - [tcl::mathfunc::min {*}$lane_times]}] $earliest $latest]
    utl::info FLW 453 [format "%-10s %-5s top registers %d at %.1f to %.1f ps, mean %.1f ps; port registers within %.1f ps of it" \
      $label $corner [dict size $top] $top_low $top_high $mean $port_offset]
    utl::info FLW 454 [format "%-10s %-5s insertion over both levels %.1f to %.1f ps, skew %.1f ps" \
      $label $corner $low $high [expr {$high - $low}]]
  }
}
