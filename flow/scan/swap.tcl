# ============================================================================
# swap.tcl : flip-flops to their ASAP7 scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 301 "The design has no scan_en port."
}
set scan_en_net [$scan_en_port getNet]

# ----------------------------------------------------------------------------
# Flops by master
# ----------------------------------------------------------------------------

# DFFHQNxN and DFFLQNxN of every flavour have a twin SDFHxN or SDFLxN with
# the same QN. The reset synchronizers (DFFASRHQN) stay plain, because no
# ASAP7 scan flop has an asynchronous reset. Any other flop stops the run.
set plain_count 0
set swaps       {}
set strays      {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavor]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      lappend strays "[$inst getName] ($master_name)"
    } else {
      lappend swaps $inst $twin
    }
  } elseif {[string match DFFASRHQN* $master_name]} {
    incr plain_count
  } elseif {[regexp {^DFF} $master_name]} {
    lappend strays "[$inst getName] ($master_name)"
  }
}
if {[llength $strays] > 0} {
  utl::error FLW 302 "Flops without a scan twin: [join [lrange $strays 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin is a new instance under the old name, in the old module and group,
# with the same wiring. SE goes to scan_en and SI to the flop's own QN, which
# keeps every input driven until the chains are stitched.
set swap_count [dict create]
foreach {inst twin} $swaps {
  set name   [$inst getName]
  set module [$inst getModule]
  set group  [$inst getGroup]
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set keep   [$inst isDoNotTouch]

  set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  set output_net [[$scan_inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  if {$keep} {
    $scan_inst setDoNotTouch 1
  }

  [$scan_inst findITerm SE] connect $scan_en_net
  if {$output_net eq "NULL"} {
    [$scan_inst findITerm SI] connect $scan_en_net
  } else {
    [$scan_inst findITerm SI] connect $output_net
  }
  dict incr swap_count [$twin getName]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

dict for {master count} $swap_count {
  utl::info FLW 303 [format "Scan flops %-22s %6d" $master $count]
}
utl::info FLW 304 [format "Plain reset synchronizer flops  %6d" $plain_count]
if {[dict size $swap_count] == 0} {
  utl::warn FLW 305 "No flop was swapped; the netlist may already hold scan flops."
}
