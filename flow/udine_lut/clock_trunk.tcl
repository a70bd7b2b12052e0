# ============================================================================
# clock_trunk.tcl : clk trunk from the corner pin to the lane clocks
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

# The flow sources this file inside a procedure
global block dbu
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The trunk and its taps are built here and kept from later repairs; the
# tree builder only makes the leaf trees below the top's root net
set trunk_cell    BUFx12f_ASAP7_75t_L
set root_cell     BUFx12f_ASAP7_75t_L
set trunk_step    95.0
set trunk_layers  M6-M7
set trunk_rule    clock_trunk
set leaf_max_skew 20.0

# The builder's skew limit goes by the flag of the tool in use, if it has one
set leaf_skew_args {}
if {[info exists ::env(CTS_SKEW_LIMIT_FLAG)] && $::env(CTS_SKEW_LIMIT_FLAG) ne ""} {
  set leaf_skew_args [list $::env(CTS_SKEW_LIMIT_FLAG) $leaf_max_skew]
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc trunk_point {x y} {
  list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

proc trunk_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A buffer at (x, y) from the input net, driving a new net. The net's name
# differs from the buffer's, which the extraction of some readers confuses.
proc trunk_buffer {name cell x y input} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 431 "No cell $cell."
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient R0
  $inst setLocation {*}[trunk_point $x $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers along the polyline of points, one at its start and one at least
# every step; returns the net of the last one
proc trunk_leg {prefix cell points input step} {
  set lengths {}
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set segments [expr {max(1, int(ceil($total / $step - 1e-6)))}]
  set net $input
  for {set index 0} {$index <= $segments} {incr index} {
    set along [expr {$total * $index / $segments}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] length $lengths {
      if {$along <= $length + 1e-6} {
        break
      }
      set along [expr {$along - $length}]
    }
    set share [expr {$length > 0 ? $along / $length : 0.0}]
    set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
    set net [trunk_buffer ${prefix}_$index $cell $x $y $net]
  }
  return $net
}

# Nets behind clock gates and the test clock mux below a net, each as
# {net depth}: outputs of its loads that reach clock pins in turn
proc trunk_gated_nets {net {depth 1}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      set load_net [$output getNet]
      if {![$output isOutputSignal] || $load_net eq "NULL"} {
        continue
      }
      foreach load [$load_net getITerms] {
        if {[[$load getMTerm] getSigType] eq "CLOCK"} {
          lappend found [list $load_net $depth] {*}[trunk_gated_nets $load_net [expr {$depth + 1}]]
          break
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clock sources and sinks
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set lane_pins  {}
set top_sinks  {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend lane_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $lane_pins] != 4} {
  utl::error FLW 432 "Expected four lane clock pins on clk, found [llength $lane_pins]."
}

# The reg_clk port drives only the test clock mux
set register_port [$block findBTerm reg_clk]
set register_net  [$register_port getNet]
set mux_iterms    [$register_net getITerms]
if {[llength $mux_iterms] != 1} {
  utl::error FLW 433 "reg_clk drives [llength $mux_iterms] pins, not the test clock mux alone."
}
set mux [[lindex $mux_iterms 0] getInst]

# ----------------------------------------------------------------------------
# Floorplan geometry
# ----------------------------------------------------------------------------

set lane_master [[[lindex $lane_pins 0] getInst] getMaster]
set outline [top_outline \
  [expr {[$lane_master getWidth] / double($dbu)}] \
  [expr {[$lane_master getHeight] / double($dbu)}]]
lassign [dict get $outline spine]   spine_left spine_right
lassign [dict get $outline channel] channel_low channel_high
set strip_high [lindex [dict get $outline strip] 1]

# The trunk runs along the middle of the rows under the lower lanes
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_high * $dbu + 1} {
    lappend strip_rows [$box yMin] [$box yMax]
  }
}
if {$strip_rows eq {}} {
  utl::error FLW 437 "No rows under the lower lanes."
}
set strip_rows [lsort -integer $strip_rows]
set strip_y [expr {([lindex $strip_rows 0] + [lindex $strip_rows end]) / 2.0 / $dbu}]
set spine_x [expr {($spine_left + $spine_right) / 2.0}]
set hub_y   [expr {($channel_low + $channel_high) / 2.0}]
lassign [trunk_center [$clock_port getBBox]] port_x port_y

# Lane pins in pairs of equal height, the lower pair first
set pairs [dict create]
foreach iterm $lane_pins {
  lassign [trunk_center [$iterm getBBox]] x y
  dict lappend pairs [format %.3f $y] $iterm
}
set pair_heights [lsort -real [dict keys $pairs]]
if {[llength $pair_heights] != 2} {
  utl::error FLW 434 "Lane clock pins stand at [llength $pair_heights] heights, not two."
}
set tap_offset [expr {[lindex $pair_heights 1] - $hub_y}]
if {abs($hub_y - [lindex $pair_heights 0] - $tap_offset) > 0.5} {
  utl::error FLW 435 [format "The hub at %.2f um is not midway between the lane clock pins at %s um." \
    $hub_y $pair_heights]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# From the corner pin along the clock strip to the foot of the spine, then up
# the spine to the hub in the lane channel, midway between the two pairs of
# lane clock pins
set points [list \
  [list [expr {$port_x + 1.0}] $strip_y] \
  [list $spine_x $strip_y] \
  [list $spine_x $hub_y]]
set hub_net [trunk_leg clk_trunk $trunk_cell $points $clock_net $trunk_step]

# Matched taps: one buffer a pair of lanes, equally far from the hub, each
# driving its two lane pins, which lie equally far on either side
set index 0
foreach height $pair_heights {
  set tap_net [trunk_buffer clk_tap_$index $trunk_cell $spine_x $height $hub_net]
  foreach iterm [dict get $pairs $height] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  incr index
}

# Root of the top's own registers, delayed later to the lanes' registers
set root_net [trunk_buffer clk_root $root_cell [expr {$spine_x + 4.0}] $hub_y $hub_net]
foreach iterm $top_sinks {
  $iterm disconnect
  $iterm connect $root_net
}

# ----------------------------------------------------------------------------
# Register port clock
# ----------------------------------------------------------------------------

# The test clock mux goes to the middle of the register port's flops in the
# spine, so that clk reaches it from the root in test mode, and reg_clk gets
# a buffered leg of its own from the west edge
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_output [$iterm getNet]
  }
}
set xs {}
set ys {}
foreach iterm [$mux_output getITerms] {
  if {[$iterm getInst] ne $mux} {
    lassign [trunk_center [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
}
set mux_x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
set mux_y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
$mux setLocation {*}[trunk_point $mux_x $mux_y]

lassign [trunk_center [$register_port getBBox]] register_x register_y
set points [list \
  [list [expr {$register_x + 1.0}] $hub_y] \
  [list $mux_x $hub_y] \
  [list $mux_x $mux_y]]
set register_leg [trunk_leg reg_clk_trunk $trunk_cell $points $register_net $trunk_step]
[lindex $mux_iterms 0] disconnect
[lindex $mux_iterms 0] connect $register_leg

global_connect

# ----------------------------------------------------------------------------
# Routing rule and protection
# ----------------------------------------------------------------------------

# Double spacing on M6 and M7 for the trunk's long wires; their tables of
# widths have no width at twice the least
create_ndr -name $trunk_rule -spacing *2
set_dont_touch [get_nets [list [$clock_net getName] [$register_net getName]]]
set trunk_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(clk_trunk|clk_tap|reg_clk_trunk)_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  assign_ndr -ndr $trunk_rule -net [$net getName]
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_cells [$inst getName]]
  incr trunk_count
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The tree builder balances a tree against the delay behind the gates that
# it drives only if their own trees already stand, and does not balance the
# trees of one call against each other. The gated trees are therefore built
# first, the deepest level first, and the root's tree last.
set levels [dict create]
foreach entry [trunk_gated_nets $root_net] {
  lassign $entry net depth
  dict lappend levels $depth [$net getName]
}
set leaf_count 1
foreach depth [lsort -integer -decreasing [dict keys $levels]] {
  set names [lsort -unique [dict get $levels $depth]]
  clock_tree_synthesis -clk_nets $names {*}$leaf_skew_args
  incr leaf_count [llength $names]
}
utl::info FLW 436 [format "Trunk of %d buffers, hub at (%.2f, %.2f), taps at %s um; leaf trees on %d nets." \
  $trunk_count $spine_x $hub_y $pair_heights $leaf_count]

set ::env(CTS_ARGS) [list -clk_nets [list [$root_net getName]] {*}$leaf_skew_args]
