# ============================================================================
# channels.tcl : SRAM input and capture registers held beside their macro
# ============================================================================

# Every SRAM input is driven by a register through one BIST mux, and the read
# data goes straight into capture registers. These cells, the mux gates and
# the capture clock gates are found by their connections to the macros, and
# kept in the piece of the bank channel that faces their own macro.

set block [ord::get_db_block]

proc is_register {inst} {
  expr {[[$inst getMaster] isSequential]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Registers and gates in the fan-in of an SRAM input. The mux is mapped as
# an inverter and an AND-OR gate on the inverted flop outputs, so the walk
# passes up to three gates before it reaches the registers.
proc input_cells {net depth} {
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMaster] getType] eq "BLOCK"} {
    return {}
  }
  if {[is_register $driver]} {
    return [list $driver]
  }
  if {$depth == 0} {
    return {}
  }
  set cells [list $driver]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[input_cells [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $cells
}

# Capture registers, with the clock gate and the enable register behind its
# inverter
proc capture_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_register $load]} {
      continue
    }
    lappend cells $load
    foreach clock_pin [$load getITerms] {
      if {[[$clock_pin getMTerm] getSigType] ne "CLOCK" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set gate [driver_of [$clock_pin getNet]]
      if {$gate eq "" || ![[$gate getMaster] isSequential]} {
        continue
      }
      lappend cells $gate
      set enable [$gate findITerm ENA]
      if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
        lappend cells {*}[input_cells [$enable getNet] 1]
      }
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Cells of each macro
# ----------------------------------------------------------------------------

# A macro's pins face the channel on its pin side: east for MY, west for R0.
# Each piece of channel is as tall as the macro row beside it, and serves the
# two macros that face it across the channel.
set channel_width [ord::microns_to_dbu $::env(LANE_CHANNEL_WIDTH)]
set pieces [dict create]
set owners [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left [$box xMax]
  } else {
    set left [expr {[$box xMin] - $channel_width}]
  }
  set piece [list $left [$box yMin] [expr {$left + $channel_width}] [$box yMax]]
  dict set pieces $piece 1

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set cells [input_cells $net 3]
    } else {
      set cells [capture_cells $net]
    }
    foreach cell $cells {
      dict set owners [$cell getName] $piece [$inst getName] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Regions and groups
# ----------------------------------------------------------------------------

# A cell that serves the macros of one piece joins that piece's group. The
# BIST registers and the select inverters of a bank serve both of its halves,
# which stand in neighbouring rows, so they are left to the placer, which
# puts them between their loads.
set members [dict create]
set shared  0
dict for {name claims} $owners {
  if {[dict size $claims] == 1} {
    dict lappend members [lindex [dict keys $claims] 0] [$block findInst $name]
  } else {
    incr shared
  }
}

set number 0
foreach piece [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $pieces]]] {
  lassign $piece left low right high
  set name   "bank_channel_$number"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $low $right $high
  set group  [odb::dbGroup_create $region $name]
  set cells  {}
  if {[dict exists $members $piece]} {
    set cells [dict get $members $piece]
  }
  foreach cell $cells {
    $group addInst $cell
  }
  utl::info FLW 11 "$name holds [llength $cells] cells beside its macros."
  incr number
}
utl::info FLW 12 "$shared cells serve macros of two channel pieces and are placed freely."
