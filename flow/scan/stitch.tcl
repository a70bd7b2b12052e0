# ============================================================================
# stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

set chain_count $::env(SCAN_CHAIN_COUNT)
set first_bit   0
if {[info exists ::env(SCAN_CHAIN_FIRST_BIT)]} {
  set first_bit $::env(SCAN_CHAIN_FIRST_BIT)
}
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}

# First stages of the two-flop synchronizers, which must not drive scan_out
set sync_pattern {*sync.meta*}
if {[info exists ::env(SCAN_SYNC_FIRST_STAGE)]} {
  set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
}

# Clock port of the flops that may drive scan_out, where a level has more
# than one clock domain
set end_clock ""
if {[info exists ::env(SCAN_END_CLOCK)]} {
  set end_clock $::env(SCAN_END_CLOCK)
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc scan_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV|TIE)} [[$inst getMaster] getName]]
}

# Instance name as the netlist writes it, without the database's escapes
proc scan_plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The net behind any buffers and inverters
proc scan_source_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![scan_is_repeater $inst] || [llength [scan_input_nets $inst]] != 1} {
      return $net
    }
    set net [lindex [scan_input_nets $inst] 0]
  }
  return $net
}

# Clock port behind a flop's clock pin, through buffers, inverters and clock
# gates. A mux or any other cell on the way gives an empty name.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[scan_is_repeater $cell] && [llength [scan_input_nets $cell]] == 1} {
      set net [lindex [scan_input_nets $cell] 0]
    } else {
      return ""
    }
  }
  return ""
}

# A net that nothing reads any more loses its buffers, inverters and ties
proc scan_remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [scan_driver $net]
  set inputs {}
  if {$driver ne "NULL" && [scan_is_repeater [$driver getInst]]} {
    set inputs [scan_input_nets [$driver getInst]]
    odb::dbInst_destroy [$driver getInst]
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    scan_remove_dead $input
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm SI] eq "NULL"} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 311 "Scan flop [$inst getName] is not placed; stitch after global placement."
  }
  lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  utl::error FLW 312 "Only $flop_count scan flops for $chain_count chains."
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array unset ::scan_position
set flop_x 0.0
foreach inst $flops {
  lassign [scan_center $inst] x y
  set ::scan_position($inst) [list $x $y]
  set flop_x [expr {$flop_x + $x}]
}
set flop_x [expr {$flop_x / $flop_count}]

# ----------------------------------------------------------------------------
# Reset nets
# ----------------------------------------------------------------------------

# Seeds are the reset ports and the outputs of the reset synchronizers. The
# set grows through buffers, inverters and flops that only copy a reset.
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match -nocase *rst_n* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend pending [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}
array unset ::scan_reset_net
array set ::scan_reset_net {}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [info exists ::scan_reset_net($net)]} {
    continue
  }
  set ::scan_reset_net($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[scan_is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {$pin eq "D" && [[$inst getMaster] findMTerm QN] ne "NULL"} {
      lappend pending [[$inst findITerm QN] getNet]
    }
  }
}

# A flop has a synchronous reset when a reset net, behind any buffers, is
# its D input or an input of the gate that drives D. Enables and other
# deeper logic do not count, because they leave the flop unknown.
proc scan_has_reset {inst} {
  set net [scan_source_net [[$inst findITerm D] getNet]]
  if {[info exists ::scan_reset_net($net)]} {
    return 1
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[$driver getInst] getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  foreach input [scan_input_nets [$driver getInst]] {
    if {[info exists ::scan_reset_net([scan_source_net $input])]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [expr {$first_bit + $chain}]
  set in_port  [$block findBTerm "scan_in\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 313 "Port scan_in\[$bit\] or scan_out\[$bit\] is missing."
  }
  set port_y 0
  set port_x $flop_x
  if {[$in_port getFirstPinPlacementStatus] ne "NONE"} {
    set box    [$in_port getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend chains [list $chain $port_y $port_x $in_port $out_port]
}

# The lowest pair of bands goes to the chain whose ports lie lowest
set chains [lsort -real -index 1 $chains]

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Flops are cut into two horizontal bands a chain, of equal count. A chain
# runs away from its ports through the lower band and back through the upper
# one, each band in columns that alternate up and down, so both chain ends
# lie on the side of the ports.
proc scan_band_order {band away_right} {
    set xs {}
  set ys {}
  foreach inst $band {
    lassign $::scan_position($inst) x y
    lappend xs $x
    lappend ys $y
  }
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area   [expr {max(1.0, double($x_high - $x_low) * max(1.0, $y_high - $y_low))}]

  # A column width of sqrt(3 / density) gives the shortest path
  set column_width [expr {max([ord::microns_to_dbu 1.0], sqrt(3.0 * $area / [llength $band]))}]
  set keyed {}
  foreach inst $band {
    lassign $::scan_position($inst) x y
    if {$away_right} {
      set column [expr {int(($x - $x_low) / $column_width)}]
    } else {
      set column [expr {int(($x_high - $x) / $column_width)}]
    }
    if {$column % 2 == 0} {
      set key [expr {$y - $y_low}]
    } else {
      set key [expr {$y_high - $y}]
    }
    lappend keyed [list $column $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set by_height {}
foreach inst $flops {
  lappend by_height [list [lindex $::scan_position($inst) 1] $inst]
}
set by_height [lsort -real -index 0 $by_height]

set order  [dict create]
set offset 0
set rank   0
foreach chain_item $chains {
  lassign $chain_item chain port_y port_x
  set length [expr {$flop_count / $chain_count + ($rank < $flop_count % $chain_count ? 1 : 0)}]
  set away   [expr {($length + 1) / 2}]
  set lower  {}
  set upper  {}
  foreach item [lrange $by_height $offset [expr {$offset + $away - 1}]] {
    lappend lower [lindex $item 1]
  }
  foreach item [lrange $by_height [expr {$offset + $away}] [expr {$offset + $length - 1}]] {
    lappend upper [lindex $item 1]
  }
  set away_right [expr {$port_x <= $flop_x}]
  set members [scan_band_order $lower $away_right]
  if {[llength $upper] > 0} {
    set back [lreverse [scan_band_order $upper $away_right]]
    set members [concat $members $back]
  }
  dict set order $chain $members
  incr offset $length
  incr rank
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# The last flop drives scan_out. It must not be a synchronizer's first stage
# and must be clocked by the end clock where one is given, and the flop with
# a reset that lies nearest the end of the chain is moved there, so that
# scan_out is known after reset.
set end_reset [dict create]
dict for {chain members} $order {
  set chosen -1
  set usable -1
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    if {[string match $sync_pattern [scan_plain_name $inst]]} {
      continue
    }
    if {$end_clock ne "" && [scan_clock_port $inst] ne $end_clock} {
      continue
    }
    if {$usable < 0} {
      set usable $index
    }
    if {[scan_has_reset $inst]} {
      set chosen $index
      break
    }
  }
  if {$chosen < 0} {
    set chosen $usable
  }
  if {$chosen < 0} {
    utl::error FLW 314 "Chain $chain has no flop that may drive scan_out."
  }
  set inst [lindex $members $chosen]
  set members [concat [lreplace $members $chosen $chosen] [list $inst]]
  dict set order $chain $members
  dict set end_reset $chain [scan_has_reset $inst]
}

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

foreach chain_item $chains {
  lassign $chain_item chain port_y port_x in_port out_port
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $net
  }
  set position_index 0
  foreach inst [dict get $order $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position_index"]
      $output connect $net
    }
    incr position_index
  }
  set old_net [$out_port getNet]
  if {$old_net ne $net} {
    $out_port disconnect
    $out_port connect $net
    if {$old_net ne "NULL"} {
      scan_remove_dead $old_net
    }
  }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "# Scan chains of [$block getName], stitched by placement"
puts $stream "# chain INDEX SCAN_IN SCAN_OUT LENGTH OUTPUT_PARITY"
puts $stream "# POSITION PARITY INSTANCE"
puts $stream "# Position 0 takes scan_in. Every scan flop drives the chain from QN, so"
puts $stream "# the value that the flop at position k holds is scan_in inverted k times"
puts $stream "# (PARITY = k mod 2), and scan_out is inverted LENGTH times."
set lengths {}
foreach chain_item [lsort -integer -index 0 $chains] {
  lassign $chain_item chain port_y port_x in_port out_port
  set members [dict get $order $chain]
  set length  [llength $members]
  lappend lengths $length
  puts $stream "chain $chain [$in_port getName] [$out_port getName] $length [expr {$length % 2}]"
  set index 0
  foreach inst $members {
    puts $stream "$index [expr {$index % 2}] [scan_plain_name $inst]"
    incr index
  }
}
close $stream

# ----------------------------------------------------------------------------
# Check and report
# ----------------------------------------------------------------------------

foreach chain_item [lsort -integer -index 0 $chains] {
  lassign $chain_item chain port_y port_x in_port out_port
  set net [$in_port getNet]
  foreach inst [dict get $order $chain] {
    if {[[$inst findITerm SI] getNet] ne $net} {
      utl::error FLW 315 "Chain $chain is broken at [$inst getName]."
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[$out_port getNet] ne $net} {
    utl::error FLW 316 "Chain $chain does not reach [$out_port getName]."
  }
  set last [lindex [dict get $order $chain] end]
  set clock [scan_clock_port $last]
  if {$end_clock ne "" && $clock ne $end_clock} {
    utl::error FLW 320 "Chain $chain ends on [scan_plain_name $last], which is not clocked by $end_clock."
  }
  utl::info FLW 317 [format "Chain %d  %-12s %-13s %5d flops, ends on %s (clock %s, reset %s)" \
    $chain [$in_port getName] [$out_port getName] [llength [dict get $order $chain]] \
    [scan_plain_name $last] [expr {$clock eq "" ? "behind a mux" : $clock}] \
    [expr {[dict get $end_reset $chain] ? "yes" : "no"}]]
}

set mean [expr {double($flop_count) / $chain_count}]
set spread [expr {max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
if {$spread > 0.10} {
  utl::error FLW 318 [format "Chains differ from their mean of %.1f by %.1f%%." $mean [expr {100 * $spread}]]
}
utl::info FLW 319 [format "%d scan flops in %d chains, within %.1f%% of the mean; order in %s" \
  $flop_count $chain_count [expr {100 * $spread}] $chain_file]
