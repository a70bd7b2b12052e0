# ============================================================================
# channels.tcl : SRAM input and capture registers held in bank channels
# ============================================================================

# Every SRAM input is driven by a register through one BIST mux, and the read
# data goes straight into capture registers. These cells, the BIST registers
# on the muxes and the capture clock gates are found by their connections to
# the macros, and kept in the channel that the macro pins face.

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

# Input register, or the mux and the registers behind it
proc input_cells {net} {
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMaster] getType] eq "BLOCK"} {
    return {}
  }
  if {[is_register $driver]} {
    return [list $driver]
  }
  set cells [list $driver]
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [driver_of [$iterm getNet]]
    if {$source ne "" && [is_register $source]} {
      lappend cells $source
    }
  }
  return $cells
}

# Capture registers, with the clock gate and enable register of each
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
      foreach gate_pin [$gate getITerms] {
        if {[$gate_pin isInputSignal] && [[$gate_pin getMTerm] getSigType] ne "CLOCK"
            && [$gate_pin getNet] ne "NULL"} {
          set enable [driver_of [$gate_pin getNet]]
          if {$enable ne "" && [is_register $enable]} {
            lappend cells $enable
          }
        }
      }
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Channel of each macro
# ----------------------------------------------------------------------------

# A macro's pins face the channel on its pin side: east for MY, west for R0
set channel_width [ord::microns_to_dbu $::env(LANE_CHANNEL_WIDTH)]
set channels [dict create]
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
  dict lappend channels $left $inst
}

# ----------------------------------------------------------------------------
# Regions and groups
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set number 0
foreach left [lsort -integer [dict keys $channels]] {
  set macros [dict get $channels $left]
  set low    [$core yMax]
  set high   [$core yMin]
  set members [dict create]
  foreach macro $macros {
    set low  [expr {min($low, [[$macro getBBox] yMin])}]
    set high [expr {max($high, [[$macro getBBox] yMax])}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set cells [input_cells $net]
      } else {
        set cells [capture_cells $net]
      }
      foreach cell $cells {
        dict set members [$cell getName] $cell
      }
    }
  }

  set name   "bank_channel_$number"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $low [expr {$left + $channel_width}] $high
  set group  [odb::dbGroup_create $region $name]
  foreach cell [dict values $members] {
    $group addInst $cell
  }
  utl::info FLW 11 "$name holds [dict size $members] cells of [llength $macros] SRAMs."
  incr number
}
