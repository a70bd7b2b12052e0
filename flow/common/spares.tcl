# ============================================================================
# spares.tcl : spare cell groups placed by the data flow
# ============================================================================

# The level's plan (SPARE_PLAN) names each group and the point it is placed
# at, using the procedures below. This file then builds every group, places
# it and writes the spare list (SPARE_LIST).

set ::block [ord::get_db_block]
set ::db    [ord::get_db]

# ----------------------------------------------------------------------------
# Group recipe
# ----------------------------------------------------------------------------

# Every cell takes the flavour that repair uses most (RVT). Flops may be
# resized, and in LVT they were swapped to RVT by the placement repair, since
# no path times them.
set ::spare_recipe {
  flop_0  SDFHx1_ASAP7_75t_R  flop
  flop_1  SDFHx1_ASAP7_75t_R  flop
  inv_0   INVx1_ASAP7_75t_R   inv
  inv_1   INVx1_ASAP7_75t_R   inv
  buf_0   BUFx2_ASAP7_75t_R   buf
  nand2_0 NAND2x1_ASAP7_75t_R nand2
  nand2_1 NAND2x1_ASAP7_75t_R nand2
  nor2_0  NOR2x1_ASAP7_75t_R  nor2
  nor2_1  NOR2x1_ASAP7_75t_R  nor2
  ao21_0  AO21x1_ASAP7_75t_R  ao21
  oa21_0  OA21x2_ASAP7_75t_R  oa21
  xor2_0  XOR2x1_ASAP7_75t_R  xor2
}
set ::spare_tie_master TIELOx1_ASAP7_75t_R

set ::spare_clock_net [[$::block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]

# ----------------------------------------------------------------------------
# Queries of the placed netlist
# ----------------------------------------------------------------------------

proc spare_plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Standard cells whose names match any of the patterns
proc spare_cells {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [spare_plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 701 "No cell matches $patterns."
  }
  return $found
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_mean {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [spare_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# The cells split in two at the median of their wider spread, and the mean
# point of each half, so that two groups sit beside a unit's two ends
proc spare_halves {insts} {
  set xs [lmap inst $insts {lindex [spare_center $inst] 0}]
  set ys [lmap inst $insts {lindex [spare_center $inst] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list spare_compare $axis] $insts]
  set half [expr {[llength $sorted] / 2}]
  return [list [spare_mean [lrange $sorted 0 [expr {$half - 1}]]] [spare_mean [lrange $sorted $half end]]]
}

proc spare_compare {axis a b} {
  return [expr {[lindex [spare_center $a] $axis] - [lindex [spare_center $b] $axis]}]
}

# Gaps between macro columns that are wider than a micron, west to east
proc spare_macro_channels {} {
  set spans {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set channels {}
  set reach [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    lassign $span low high
    if {$low - $reach > [ord::microns_to_dbu 1.0]} {
      lappend channels [list $reach $low]
    }
    set reach [expr {max($reach, $high)}]
  }
  return $channels
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set ::spare_groups {}

proc spare_group {name region point} {
  lappend ::spare_groups [list $name $region {*}$point]
}

proc spare_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# One row of cells from the point eastwards, centred on it. The detailed
# placer legalises them with the rest. The tie net is named apart from the
# tie cell, since a netlist reader refuses a net and a cell of one name.
proc spare_build {name region x y} {
  set site_width [[lindex [$::block getRows] 0] getSite]
  set site_width [$site_width getWidth]
  set masters [list [list tie $::spare_tie_master tie]]
  foreach {role master function} $::spare_recipe {
    lappend masters [list $role $master $function]
  }
  set width 0
  foreach entry $masters {
    set master [$::db findMaster [lindex $entry 1]]
    if {$master eq "NULL"} {
      utl::error FLW 702 "Spare master [lindex $entry 1] is not in the library."
    }
    incr width [$master getWidth]
  }
  set x [expr {$x - $width / 2}]
  set x [expr {$x - $x % $site_width}]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set y [expr {$y - $y % $row_height}]

  set tie_net [spare_net spare_${name}_zero]
  foreach entry $masters {
    lassign $entry role master_name function
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master spare_${name}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$function eq "tie"} {
        $iterm connect $tie_net
      } elseif {$function eq "flop" && $pin eq "CLK"} {
        $iterm connect $::spare_clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$function ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr x [$master getWidth]
    odb::dbStringProperty_create $inst spare_group $name
    odb::dbStringProperty_create $inst spare_region $region
    odb::dbStringProperty_create $inst spare_function $function
    lappend ::spare_built $inst
  }
  $tie_net setDoNotTouch 1
}

source $::env(SPARE_PLAN)

set ::spare_built {}
foreach group $::spare_groups {
  spare_build {*}$group
}
global_connect

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_list.tcl]
spare_list_write $::env(SPARE_LIST)
utl::info FLW 703 "[llength $::spare_built] spare cells in [llength $::spare_groups] groups."
