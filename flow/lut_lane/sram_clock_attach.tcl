# ============================================================================
# sram_clock_attach.tcl : SRAM clock pins hung on the register tree
# ============================================================================

# Each SRAM gets a clock buffer beside its clock pin, fed from the tree net
# and sized so that the pin arrives SRAM_CLOCK_LEAD before the mean of the
# SRAM's input registers at the slow corner. The lead covers most of the
# SRAM's hold time, so its 1,200 inputs need few hold buffers.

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
# register's clock moves much when an SRAM buffer is hung on them.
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
# One buffer for each SRAM
# ----------------------------------------------------------------------------

# The buffer stands 1 um from the clock pin, in the bank channel
set sizes  $::env(SRAM_CLOCK_BUFFERS)
set offset [ord::microns_to_dbu 1.0]
set index  0
foreach inst $srams {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set master [[ord::get_db] findMaster [lindex $sizes 0]]
  set x      [expr {[$inst getOrient] eq "MY" ? $pin_x + $offset : $pin_x - $offset - [$master getWidth]}]
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  incr index
}

# Each buffer tries the nearest inner nets that arrive early enough, at each
# size, and keeps the pair closest to its target. Nets that clock registers
# are tried only when no inner net comes within SRAM_CLOCK_TOLERANCE. The
# later rounds see the loads that the other buffers added.
for {set round 1} {$round <= 3} {incr round} {
  set index 0
  foreach inst $srams {
    set name   [$inst getName]
    set target [expr {[input_arrival $name] - $lead}]
    set buffer [$block findInst "clkbuf_sram_$index"]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y

    set best {}
    set best_error inf
    foreach pool {1 0} {
      set candidates {}
      foreach tree_net $tree_nets {
        lassign $tree_net net time x y inner
        if {$inner == $pool && $time < $target - 10.0 && $time > $target - 90.0} {
          lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
        }
      }
      foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
        set net [lindex $candidate 1]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        foreach size $sizes {
          $buffer swapMaster [[ord::get_db] findMaster $size]
          set error [expr {abs([clock_arrival [get_pins $name/clk]] - $target)}]
          if {$error < $best_error} {
            set best_error $error
            set best [list $net $size]
          }
        }
      }
      if {$best_error < $::env(SRAM_CLOCK_TOLERANCE)} {
        break
      }
    }
    if {$best eq {}} {
      utl::error FLW 64 "No tree net arrives in time for SRAM $name."
    }
    lassign $best net size
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer swapMaster [[ord::get_db] findMaster $size]
    utl::info FLW 65 [format "Round %d: SRAM %s on %s through %s, %.1f ps from its target." \
      $round $name [$net getName] $size $best_error]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Lead reached
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach inst $srams {
  set name [$inst getName]
  set at   [clock_arrival [get_pins $name/clk]]
  utl::info FLW 66 [format "SRAM %s clocked at %.1f ps, %.1f ps before its input registers." \
    $name $at [expr {[input_arrival $name] - $at}]]
}
