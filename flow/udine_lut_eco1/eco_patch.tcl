# ============================================================================
# eco_patch.tcl : new registers, read terms and scan on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Start cells by their name as the netlist writes it
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [plain_name [$inst getName]] $inst
}

# Registers of the start by register name, the part before '$'
proc start_register {pattern} {
  global start_insts
  set found {}
  dict for {name inst} $start_insts {
    if {[string match $pattern [lindex [split $name \$] 0]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 601 "[llength $found] start registers match $pattern."
  }
  return [lindex $found 0]
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 602 "[$inst getName]/$pin drives no net."
  }
  return $net
}

set new_cells {}
set new_nets  {}

proc new_net {name} {
  global block new_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend new_nets $net
  }
  return $net
}

# $(gate MASTER NAME {PIN NET ...}): a new cell, wired; returns it
proc gate {master_name name connections} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 603 "No master $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  odb::dbBoolProperty_create $inst eco1_new 1
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

set scan_en [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# New registers and their cones, from the patched synthesis
# ----------------------------------------------------------------------------

# Registers get their scan twin at once, with the scan enable wired and the
# scan input on their own output until the chains are stitched
set clocked {}
set registers {}
set cone_file [open $::env(ECO_CELLS)]
while {[gets $cone_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set words [lassign $line kind]
  switch $kind {
    lost {
      utl::error FLW 604 "The patched netlist lacks the start register [lindex $words 0]."
    }
    cell {
      lassign $words name master_name
      if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
        set master_name SDFHx${drive}_ASAP7_75t_$flavor
        set inst [gate $master_name [db_name $name] [list SE $scan_en]]
        lappend registers $inst
      } else {
        gate $master_name [db_name $name] {}
      }
    }
    pin {
      lassign $words name pin source where source_pin
      set inst [$block findInst [db_name $name]]
      switch $source {
        net  { set net [new_net [db_name $where]] }
        inst { set net [output_net [dict get $start_insts $where] $source_pin] }
        port { set net [[$block findBTerm $where] getNet] }
      }
      [$inst findITerm $pin] connect $net
    }
    clock {
      lappend clocked [$block findInst [db_name [lindex $words 0]]]
    }
  }
}
close $cone_file
set new_registers [dict create]
foreach inst $registers {
  [$inst findITerm SI] connect [output_net $inst QN]
  dict set new_registers [lindex [split [plain_name [$inst getName]] \$] 0] $inst
}
utl::info FLW 605 [format "Cones: %d registers, %d gates" [llength $registers] \
  [expr {[llength $new_cells] - [llength $registers]}]]

# ----------------------------------------------------------------------------
# Read terms at the held read word
# ----------------------------------------------------------------------------

# The release 1.2 read multiplexer stays as it is and gives zero at 0x0A and
# 0x0B. Each bit of the held read word takes the new registers' value where
# the address selects them, and the old value elsewhere; ID bits 8 and 9 are
# turned from version 1 to 2 at address 0x00. The address registers drive QN.
for {set bit 0} {$bit < 6} {incr bit} {
  set address_n($bit) [output_net [start_register "u_bridge_host.request_address\\\[$bit\\\]"] QN]
}

set address_1_3 [new_net eco1_net_read_a31]
gate NOR2x1_ASAP7_75t_R eco1_read_a31 [list A $address_n(3) B $address_n(1) Y $address_1_3]
set counts [new_net eco1_net_read_counts]
gate AND4x1_ASAP7_75t_R eco1_read_counts [list A $address_n(5) B $address_n(4) C $address_n(2) D $address_1_3 Y $counts]
set old_select [new_net eco1_net_read_old]
gate INVx1_ASAP7_75t_R eco1_read_old [list A $counts Y $old_select]
set address_0 [new_net eco1_net_read_a0]
gate INVx1_ASAP7_75t_R eco1_read_a0 [list A $address_n(0) Y $address_0]
set frame_select_n [new_net eco1_net_read_frame_n]
gate NAND2x1_ASAP7_75t_R eco1_read_frame_n [list A $counts B $address_n(0) Y $frame_select_n]
set line_select_n [new_net eco1_net_read_line_n]
gate NAND2x1_ASAP7_75t_R eco1_read_line_n [list A $counts B $address_0 Y $line_select_n]

set id_low [new_net eco1_net_read_id_low]
gate AND3x1_ASAP7_75t_R eco1_read_id_low [list A $address_n(0) B $address_n(1) C $address_n(2) Y $id_low]
set id_high [new_net eco1_net_read_id_high]
gate AND3x1_ASAP7_75t_R eco1_read_id_high [list A $address_n(3) B $address_n(4) C $address_n(5) Y $id_high]
set id_select [new_net eco1_net_read_id]
gate AND2x2_ASAP7_75t_R eco1_read_id [list A $id_low B $id_high Y $id_select]
set old_select_8 [new_net eco1_net_read_old8]
gate NOR2x1_ASAP7_75t_R eco1_read_old8 [list A $counts B $id_select Y $old_select_8]

# FRAME_COUNT is {lines, frames}, LINE_LENGTH is beats
for {set bit 0} {$bit < 32} {incr bit} {
  set response [start_register "u_bridge_core.response_data\\\[$bit\\\]"]
  set old [[$response findITerm D] getNet]

  if {$bit < 16} {
    set frame_n [output_net [dict get $new_registers "u_frame_stats.frames\[$bit\]"] QN]
  } else {
    set frame_n [output_net [dict get $new_registers "u_frame_stats.lines\[[expr {$bit - 16}]\]"] QN]
  }
  set frame_term [new_net eco1_net_read_frame_$bit]
  gate NOR2x1_ASAP7_75t_R eco1_read_frame_$bit [list A $frame_select_n B $frame_n Y $frame_term]

  set keep $old_select
  set old_term $old
  if {$bit == 8} {
    set keep $old_select_8
  } elseif {$bit == 9} {
    set old_term [new_net eco1_net_read_version_$bit]
    gate OR2x2_ASAP7_75t_R eco1_read_version_$bit [list A $old B $id_select Y $old_term]
  }

  set word [new_net eco1_net_read_word_$bit]
  if {$bit < 12} {
    set line_n [output_net [dict get $new_registers "u_frame_stats.beats\[$bit\]"] QN]
    set line_term [new_net eco1_net_read_line_$bit]
    gate NOR2x1_ASAP7_75t_R eco1_read_line_$bit [list A $line_select_n B $line_n Y $line_term]
    gate AO211x2_ASAP7_75t_R eco1_read_word_$bit \
      [list A1 $keep A2 $old_term B $frame_term C $line_term Y $word]
  } else {
    gate AO21x1_ASAP7_75t_R eco1_read_word_$bit [list A1 $keep A2 $old_term B $frame_term Y $word]
  }
  [$response findITerm D] disconnect
  [$response findITerm D] connect $word
}
utl::info FLW 606 [format "Read terms: %d cells in all" [llength $new_cells]]

# ----------------------------------------------------------------------------
# Placement beside the register file, start cells locked
# ----------------------------------------------------------------------------

# Fillers go, and are laid again after routing. Each new cell starts at the
# mean of the cells it shares a net with, inside the window, and the
# detailed placer then moves only new cells onto free sites.
remove_fillers

set window [lmap value $::env(ECO_WINDOW) {expr {round($value * $dbu)}}]
lassign $window window_x0 window_y0 window_x1 window_y1
utl::info FLW 607 "Window for new cells: $::env(ECO_WINDOW) um"

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set start_list {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    lappend start_list $inst
  }
}
foreach inst $start_list {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set count [llength $new_cells]
set index 0
foreach inst $new_cells {
  set x [expr {$window_x0 + ($window_x1 - $window_x0) * (($index * 37) % $count) / $count}]
  set y [expr {$window_y0 + ($window_y1 - $window_y0) * (($index * 61) % $count) / $count}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}

# Each round moves every cell to the mean of the cells it shares a net with,
# and of its anchor if it has one, inside the window
proc spread {cells rounds anchors} {
  global scan_en window_x0 window_y0 window_x1 window_y1
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set pins 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $scan_en || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > 24} {
          continue
        }
        foreach other $others {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          lassign [center $other_inst] x y
          incr sum_x $x
          incr sum_y $y
          incr pins
        }
      }
      if {[dict exists $anchors $inst]} {
        lassign [dict get $anchors $inst] x y weight
        incr sum_x [expr {$x * $weight}]
        incr sum_y [expr {$y * $weight}]
        incr pins $weight
      }
      if {$pins > 0} {
        set x [expr {min(max($sum_x / $pins, $window_x0), $window_x1)}]
        set y [expr {min(max($sum_y / $pins, $window_y0), $window_y1)}]
        $inst setLocation $x $y
      }
    }
  }
}

spread $new_cells 40 {}

# ----------------------------------------------------------------------------
# Clocks from leaf buffers of the routed tree
# ----------------------------------------------------------------------------

# Each new register takes the nearest leaf net of the clk tree that has room
# and lies within ECO_LEAF_REACH, since a far leaf's added wire delays its
# own registers. A leaf has room while its sinks stay under ECO_LEAF_RATIO
# per unit of its buffer's drive, so the new sinks go to the lightly loaded
# leaves and the worst clock-pin slew stays that of the start. Only leaves
# that drive registers alone qualify, not those of clock gates or the lanes.
set room [dict create]
foreach inst $start_list {
  if {![string match "clkbuf_leaf_*_clk_root_net" [$inst getName]]} {
    continue
  }
  if {![regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set sinks 0
  set registers_only 1
  foreach iterm [[output_net $inst Y] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr sinks
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  set free [expr {int(floor($::env(ECO_LEAF_RATIO) * $drive)) - $sinks}]
  if {$registers_only && $sinks > 0 && $free > 0} {
    dict set room $inst $free
  }
}
set added [dict create]
set anchors [dict create]
foreach inst $clocked {
  lassign [center $inst] x y
  set best ""
  set best_distance 1e18
  dict for {leaf free} $room {
    if {$free <= 0} {
      continue
    }
    lassign [center $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $::env(ECO_LEAF_REACH) * $dbu} {
    utl::error FLW 609 "No leaf buffer within $::env(ECO_LEAF_REACH) um has room for [$inst getName]."
  }
  [$inst findITerm CLK] connect [output_net $best Y]
  dict incr added $best
  dict incr room $best -1
  dict set anchors $inst [concat [center $best] $::env(ECO_LEAF_PULL)]
}
dict for {leaf loads} $added {
  utl::info FLW 610 [format "Leaf %-30s %2d new registers" [$leaf getName] $loads]
}

# Each register is drawn toward its leaf buffer as if by ECO_LEAF_PULL more
# pins, which keeps the added clock wire short, and the cells settle again
spread $new_cells 20 $anchors

# ----------------------------------------------------------------------------
# Legal places for the new cells
# ----------------------------------------------------------------------------

detailed_placement -max_displacement {60 30}
check_placement -verbose
global_connect

set moved 0
foreach inst $start_list {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set x_min 1e12
set y_min 1e12
set x_max 0
set y_max 0
foreach inst $new_cells {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
utl::info FLW 608 [format "New cells lie in (%.1f, %.1f) (%.1f, %.1f) um" \
  [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] \
  [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The new registers, ordered along the window in a serpentine, are split
# into as many runs as there are top chains. Each run goes into its chain
# between the two chain flops where the detour is least.
set chains {}
set chain_file [open $::env(ECO_CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    lassign $line - index scan_in scan_out
    dict set chains $index [dict create scan_in $scan_in scan_out $scan_out flops {}]
  } else {
    set flops [dict get $chains $index flops]
    lappend flops [lindex $line 2]
    dict set chains $index flops $flops
  }
}
close $chain_file

set row_height [expr {round(0.270 * $dbu)}]
set ordered [lsort -command {apply {{a b} {
  global row_height
  lassign [center $a] ax ay
  lassign [center $b] bx by
  set ar [expr {$ay / (4 * $row_height)}]
  set br [expr {$by / (4 * $row_height)}]
  if {$ar != $br} { return [expr {$ar - $br}] }
  if {$ar % 2} { return [expr {$bx - $ax}] }
  return [expr {$ax - $bx}]
}}} $registers]

set chain_count [dict size $chains]
set per_chain [expr {int(ceil(double([llength $ordered]) / $chain_count))}]
set run 0
dict for {index chain} $chains {
  set group [lrange $ordered [expr {$run * $per_chain}] [expr {($run + 1) * $per_chain - 1}]]
  incr run
  if {[llength $group] == 0} {
    continue
  }
  set flops [dict get $chain flops]
  lassign [center [lindex $group 0]] first_x first_y
  lassign [center [lindex $group end]] last_x last_y
  set best -1
  set best_cost 1e18
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    lassign [center [dict get $start_insts [lindex $flops $position]]] ax ay
    lassign [center [dict get $start_insts [lindex $flops [expr {$position + 1}]]]] bx by
    set cost [expr {abs($ax - $first_x) + abs($ay - $first_y) + abs($bx - $last_x) + abs($by - $last_y) \
                    - abs($ax - $bx) - abs($ay - $by)}]
    if {$cost < $best_cost} {
      set best $position
      set best_cost $cost
    }
  }
  set next [dict get $start_insts [lindex $flops [expr {$best + 1}]]]
  set link [[$next findITerm SI] getNet]
  set previous_net $link
  foreach inst $group {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $previous_net
  set names [lmap inst $group {plain_name [$inst getName]}]
  dict set chains $index flops [concat [lrange $flops 0 $best] $names [lrange $flops [expr {$best + 1}] end]]
  utl::info FLW 611 [format "Chain %s: %d new registers after position %d (%s)" $index [llength $group] $best \
    [lindex $flops $best]]
}

# Chain file in the stitcher's form
set lengths {}
set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file "# Scan chains of udine_lut after the release 1.3 ECO, written by eco_patch.tcl"
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT LENGTH OUTPUT_PARITY"
puts $chain_file "# POSITION PARITY INSTANCE"
puts $chain_file "# Position 0 takes scan_in. Every scan flop drives the chain from QN, so"
puts $chain_file "# the value that the flop at position k holds is scan_in inverted k times"
puts $chain_file "# (PARITY = k mod 2), and scan_out is inverted LENGTH times."
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set length [llength $flops]
  lappend lengths $length
  puts $chain_file "chain $index [dict get $chain scan_in] [dict get $chain scan_out] $length [expr {$length % 2}]"
  set position 0
  foreach name $flops {
    puts $chain_file "$position [expr {$position % 2}] $name"
    incr position
  }
}
close $chain_file
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set spread [expr {max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
utl::info FLW 612 [format "Chain lengths %s, within %.1f%% of the mean" [join $lengths /] [expr {100 * $spread}]]
if {$spread > 0.10} {
  utl::error FLW 613 "Chains differ from their mean by more than 10%."
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set cell_list [open $::env(ECO_CELL_LIST) w]
foreach inst $new_cells {
  puts $cell_list "[plain_name [$inst getName]] [[$inst getMaster] getName]"
}
close $cell_list
utl::info FLW 614 [format "%d cells and %d nets added" [llength $new_cells] [llength $new_nets]]

write_db $::env(RESULTS_DIR)/1_patch.odb
