# ============================================================================
# sram_clock_attach.tcl : SRAM clock gates hung on the register tree
# ============================================================================

# Each SRAM's clock gate stands beside the macro's clock pin. Its clock input
# is hung on the tree net, and the gate sized from SRAM_CLOCK_GATES, so that
# the macro pin arrives SRAM_CLOCK_LEAD before the mean of the SRAM's input
# registers at the slow corner, the gate's own delay included. The lead
# covers most of the SRAM's hold time, so its 74 inputs need few hold
# buffers. No choice may put a pin between the tree net and the macro over
# CLOCK_PATH_SLEW at the slow corner, less SRAM_CLOCK_SLEW_MARGIN for the
# change from estimated to extracted wires.

set block  [ord::get_db_block]
set lead   $::env(SRAM_CLOCK_LEAD)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising clock arrival at a pin at the slow corner, midway between early and
# late. The flow sources this file inside a procedure, so the procedures
# below share their data through global names.
set ::arrival_scene [lindex $::env(CORNERS) 0]

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::arrival_scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    utl::error FLW 61 "No clock arrives at [get_full_name $pin]."
  }
  expr {($early + $late) / 2.0}
}

proc liberty_cell {inst} {
  lindex [get_lib_cells */[[$inst getMaster] getName]] 0
}

# ----------------------------------------------------------------------------
# Inner nets of the tree
# ----------------------------------------------------------------------------

# Nets from the clock port down through buffers, with the arrival and place
# of their driver. Inner nets drive buffers and clock gates alone, so no
# register's clock moves much when an SRAM gate is hung on them.
set tree_nets  {}
set pending    [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set inner   1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [liberty_cell $inst]
    if {$cell ne "" && [get_property $cell is_clock_gate]} {
      continue
    }
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      set inner 0
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend pending [$pin getNet]
      }
    }
  }
  set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  if {$driver ne ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
      }
    }
    lappend tree_nets [list $net [clock_arrival $driver] $x $y $inner]
  }
}
set inner_count [llength [lsearch -all -index 4 $tree_nets 1]]
utl::info FLW 62 "The clock tree has [llength $tree_nets] nets, $inner_count of them inner."

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set ::input_registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
    dict set ::input_registers [get_full_name $pin] 1
  }
}

# Mean clock arrival of the registers that feed an SRAM
proc input_arrival {name} {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set times  {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[dict exists $::input_registers [get_full_name $pin]]} {
      lappend times [clock_arrival $pin]
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 63 "SRAM $name has no input register."
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Targets are taken afresh in each round below
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}

# ----------------------------------------------------------------------------
# The gate of each SRAM, moved beside its clock pin
# ----------------------------------------------------------------------------

# The gate drives the macro's clock net alone; anything else there is an
# error, since a macro clocked past its gate would not be gated at all
proc sram_gate {inst} {
  set net  [[$inst findITerm clk] getNet]
  set gate ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]
      || [llength [$net getITerms]] != 2} {
    utl::error FLW 67 "SRAM [$inst getName] is not clocked through a clock gate of its own."
  }
  return $gate
}

# The gate stands 1 um from the clock pin, in the bank channel
set sizes  $::env(SRAM_CLOCK_GATES)
set offset [ord::microns_to_dbu 1.0]
set gates  {}
foreach inst $srams {
  set gate [sram_gate $inst]
  if {[[$gate findITerm CLK] getNet] ne "NULL"} {
    utl::error FLW 68 "The clock gate of SRAM [$inst getName] is still on a clock net."
  }
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set width [[$gate getMaster] getWidth]
  set x     [expr {[$inst getOrient] eq "MY" ? $pin_x + $offset : $pin_x - $offset - $width}]
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  lappend gates $gate
}

# Worst slew at the slow corner on the way from the tree net to the macro
set ::slew_limit [expr {$::env(CLOCK_PATH_SLEW) - $::env(SRAM_CLOCK_SLEW_MARGIN)}]
proc path_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
  }
  return $worst
}

# A gate far from its tree net sees the slew of a long wire. Such a gate may
# take its clock through a repeater that stands at the net's driver, so the
# repeater's input sees the driver's own slew and its output drives the wire.
set repeaters $::env(SRAM_CLOCK_REPEATERS)
set index     0
foreach inst $srams {
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $repeaters 0]] "clkbuf_sram_$index"]
  set net      [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$repeater findITerm Y] connect $net
  incr index
}

proc hang_gate {gate repeater net x y} {
  [$gate findITerm CLK] disconnect
  [$repeater findITerm A] disconnect
  if {$x eq ""} {
    [$gate findITerm CLK] connect $net
  } else {
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    [$gate findITerm CLK] connect [[$repeater findITerm Y] getNet]
  }
  estimate_parasitics -placement
}

# Each gate tries the four nearest inner nets that arrive early enough, at
# each gate size, and keeps the choice closest to its target within the slew
# limit. Only when none comes within SRAM_CLOCK_TOLERANCE is the repeater
# tried on the eight nearest, and then nets that clock registers. The second round sees the
# loads that the other gates added.
set window_late  [expr {$::env(SRAM_CLOCK_GATE_DELAY_MIN)}]
set window_early [expr {$::env(SRAM_CLOCK_GATE_DELAY_MAX)}]
for {set round 1} {$round <= 2} {incr round} {
  set index 0
  foreach inst $srams {
    set name     [$inst getName]
    set target   [expr {[input_arrival $name] - $lead}]
    set gate     [lindex $gates $index]
    set repeater [$block findInst "clkbuf_sram_$index"]
    set gate_pin    "[$gate getName]/CLK"
    set gate_output "[$gate getName]/GCLK"
    set sram_pin "$name/clk"
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y

    set best {}
    set best_error inf
    foreach pool {1 0} {
      set candidates {}
      foreach tree_net $tree_nets {
        lassign $tree_net net time x y inner
        if {$inner == $pool && $time < $target - $window_late && $time > $target - $window_early} {
          lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $x $y]
        }
      }
      set nearest [lsort -real -index 0 $candidates]
      foreach way {direct repeated} reach {3 7} {
        if {$way eq "repeated" && $best_error < $::env(SRAM_CLOCK_TOLERANCE)} {
          break
        }
        foreach candidate [lrange $nearest 0 $reach] {
          lassign $candidate distance net x y
          if {$way eq "direct"} {
            hang_gate $gate $repeater $net "" ""
            set options [lmap size $sizes {list $size ""}]
            set pins    [list $gate_pin $gate_output $sram_pin]
          } else {
            hang_gate $gate $repeater $net $x $y
            set options {}
            foreach size $sizes {
              foreach buffer $repeaters {
                lappend options [list $size $buffer]
              }
            }
            set pins [list "[$repeater getName]/A" "[$repeater getName]/Y" $gate_pin $gate_output $sram_pin]
          }
          foreach option $options {
            lassign $option size buffer
            $gate swapMaster [[ord::get_db] findMaster $size]
            if {$buffer ne ""} {
              $repeater swapMaster [[ord::get_db] findMaster $buffer]
            }
            set error [expr {abs([clock_arrival [get_pins $sram_pin]] - $target)}]
            if {$error < $best_error && [path_slew $pins] <= $::slew_limit} {
              set best_error $error
              set best [list $net $size $buffer $x $y]
            }
          }
        }
      }
      if {$best_error < $::env(SRAM_CLOCK_TOLERANCE)} {
        break
      }
    }
    if {$best eq {}} {
      utl::error FLW 64 "No tree net arrives in time for SRAM $name within the slew limit."
    }
    lassign $best net size buffer x y
    $gate swapMaster [[ord::get_db] findMaster $size]
    if {$buffer eq ""} {
      hang_gate $gate $repeater $net "" ""
      set through $size
    } else {
      $repeater swapMaster [[ord::get_db] findMaster $buffer]
      hang_gate $gate $repeater $net $x $y
      set through "$buffer and $size"
    }
    utl::info FLW 65 [format "Round %d: SRAM %s on %s through %s, %.1f ps from its target." \
      $round $name [$net getName] $through $best_error]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Chains for SRAMs beyond the reach of the tree
# ----------------------------------------------------------------------------

# Lists of numbers, compared element by element
proc compare_scores {first second} {
  foreach a $first b $second {
    if {$a eq "" || $b eq ""} {
      return 0
    }
    if {$a < $b} {
      return -1
    }
    if {$a > $b} {
      return 1
    }
  }
  return 0
}

# An SRAM in a far corner of the lane sees no tree net early enough within a
# repeater's reach. Its gate then takes its clock from the clock port or an
# early tree net through a chain of repeaters, all of one size, spread evenly
# along the way to the gate with half a step at each end, so that none
# stands on the driver.
proc place_chain {names driver_x driver_y gate_x gate_y} {
  set count [llength $names]
  set span  [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]
  set index 0
  foreach name $names {
    set step [expr {$span * ($index + 0.5) / double($count)}]
    set along_x [expr {min($step, abs($gate_x - $driver_x))}]
    set along_y [expr {$step - $along_x}]
    set x [expr {round($driver_x + ($gate_x >= $driver_x ? 1 : -1) * $along_x)}]
    set y [expr {round($driver_y + ($gate_y >= $driver_y ? 1 : -1) * $along_y)}]
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
}

# The clock port's own net is a candidate too, ahead of the root buffer
set port       [$block findBTerm clk]
set chain_nets [linsert $tree_nets 0 [list [$port getNet] 0.0 [[$port getBBox] xCenter] [[$port getBBox] yCenter] 1]]

set index 0
foreach inst $srams {
  set name   [$inst getName]
  set target [expr {[input_arrival $name] - $lead}]
  set gate   [lindex $gates $index]
  set at     [clock_arrival [get_pins $name/clk]]
  if {$at - $target < $::env(SRAM_CLOCK_TOLERANCE)} {
    incr index
    continue
  }
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  set old_net  [[$gate findITerm CLK] getNet]
  set old_size [[$gate getMaster] getName]
  set repeater [$block findInst "clkbuf_sram_$index"]

  # Nets whose chain could come near the target, nearest estimate first
  set candidates {}
  foreach tree_net $chain_nets {
    lassign $tree_net net time x y inner
    if {$time < $target - $::env(SRAM_CLOCK_GATE_DELAY_MIN)} {
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      set estimate [expr {$time + [ord::dbu_to_microns $distance] * 0.45 + 45.0}]
      lappend candidates [list [expr {abs($estimate - $target)}] $net $x $y $distance]
    }
  }
  # A chain within SRAM_CLOCK_CHAIN_TOLERANCE of the target stands with the
  # fewest and weakest repeaters, since every repeater toggles each cycle and
  # adds to the drop of the channel it stands in. A gate may also hang
  # directly on the net of an earlier chain.
  set best_error [expr {$at - $target}]
  set best_score [list 1 $best_error]
  set best {}
  set trials {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    lappend trials [list {*}$candidate 0]
    foreach step $::env(SRAM_CLOCK_CHAIN_STEPS) {
      lappend trials [list {*}$candidate [ord::microns_to_dbu $step]]
    }
  }
  foreach trial $trials {
    lassign $trial rank net x y distance chain_step
    set count [expr {$chain_step == 0 ? 0 : max(1, int(ceil($distance / double($chain_step))))}]
    set names [lmap k [lsearch -all [lrepeat $count 0] 0] {format "clkbuf_sram_%d_chain_%d" $index $k}]
    set driver_net $net
    set pins {}
    foreach chain_name $names {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $repeaters end]] $chain_name]
      set output [odb::dbNet_create $block "clknet_[string range $chain_name 7 end]"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $output
      lappend pins "$chain_name/A" "$chain_name/Y"
      set driver_net $output
    }
    place_chain $names $x $y $gate_x $gate_y
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $driver_net
    estimate_parasitics -placement
    lappend pins "[$gate getName]/CLK" "[$gate getName]/GCLK" "$name/clk"
    foreach size $sizes {
      $gate swapMaster [[ord::get_db] findMaster $size]
      foreach buffer [expr {$count == 0 ? [lrange $repeaters 0 0] : $repeaters}] {
        foreach chain_name $names {
          [$block findInst $chain_name] swapMaster [[ord::get_db] findMaster $buffer]
        }
        set error [expr {abs([clock_arrival [get_pins $name/clk]] - $target)}]
        if {$error <= $::env(SRAM_CLOCK_CHAIN_TOLERANCE)} {
          set score [list 0 $count [lsearch $repeaters $buffer] $error]
        } else {
          set score [list 1 $error]
        }
        if {[compare_scores $score $best_score] < 0 && [path_slew $pins] <= $::slew_limit} {
          set best_error $error
          set best_score $score
          set best [list $net $x $y $count $size $buffer]
        }
      }
    }
    [$gate findITerm CLK] disconnect
    foreach chain_name $names {
      set buffer [$block findInst $chain_name]
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    [$gate findITerm CLK] connect $old_net
    estimate_parasitics -placement
  }

  if {$best ne {}} {
    lassign $best net x y count size buffer
    set names [lmap k [lsearch -all [lrepeat $count 0] 0] {format "clkbuf_sram_%d_chain_%d" $index $k}]
    set driver_net $net
    foreach chain_name $names {
      set chain_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $chain_name]
      set output [odb::dbNet_create $block "clknet_[string range $chain_name 7 end]"]
      $output setSigType CLOCK
      [$chain_buffer findITerm A] connect $driver_net
      [$chain_buffer findITerm Y] connect $output
      set driver_net $output
    }
    place_chain $names $x $y $gate_x $gate_y
    $gate swapMaster [[ord::get_db] findMaster $size]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $driver_net
    [$repeater findITerm A] disconnect
    estimate_parasitics -placement
    utl::info FLW 69 [format "SRAM %s on %s through %s and %s, %.1f ps from its target." \
      $name [$net getName] [expr {$count ? "$count x $buffer" : "no repeater"}] $size $best_error]

    # Later chains may branch from this one, so that few repeaters gather at
    # the clock port, where their current would add to the root buffer's
    foreach chain_name $names {
      set chain_buffer [$block findInst $chain_name]
      lassign [[$chain_buffer findITerm Y] getAvgXY] found chain_x chain_y
      lappend chain_nets [list [[$chain_buffer findITerm Y] getNet] \
        [clock_arrival [get_pins $chain_name/Y]] $chain_x $chain_y 1]
    }
  } else {
    $gate swapMaster [[ord::get_db] findMaster $old_size]
    estimate_parasitics -placement
    utl::info FLW 70 [format "SRAM %s: no chain comes closer than %.1f ps to its target." $name $best_error]
  }
  incr index
}

# Repeaters left unused
set index 0
foreach inst $srams {
  set repeater [$block findInst "clkbuf_sram_$index"]
  if {[[$repeater findITerm A] getNet] eq "NULL"} {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  incr index
}

# ----------------------------------------------------------------------------
# Lead reached
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach inst $srams {
  set name [$inst getName]
  set at   [clock_arrival [get_pins $name/clk]]
  set gate [sram_gate $inst]
  utl::info FLW 66 [format "SRAM %s clocked at %.1f ps, %.1f ps before its input registers, through %s (slew %.1f ps at the gate)." \
    $name $at [expr {[input_arrival $name] - $at}] [[$gate getMaster] getName] [path_slew [list "[$gate getName]/CLK" "[$gate getName]/GCLK" "$name/clk"]]]
}
