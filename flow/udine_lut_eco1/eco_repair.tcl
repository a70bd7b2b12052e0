# ============================================================================
# eco_repair.tcl : timing repair of the ECO's new logic
# ============================================================================

# One round repairs in one mode at the corners that CORNERS loads. Start
# cells keep their size and place, and nets that no new cell touches keep
# their pins, so the round can only size new cells and add buffers on the
# nets of the change. ECO_PARASITICS tells whether the input is timed
# extracted (routed) or by estimate (placed).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

set block [ord::get_db_block]
set ::env(SDC_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# What the round may change
# ----------------------------------------------------------------------------

remove_fillers

proc is_new {inst} {
  return [expr {[odb::dbBoolProperty_find $inst eco1_new] ne "NULL"}]
}

set start_cells {}
set new_count 0
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    incr new_count
  } else {
    lappend start_cells $inst
  }
}

set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_new [$iterm getInst]]} {
      dict set changed_nets [$net getName] 1
      break
    }
  }
}

set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
    lappend held_nets [get_nets -quiet [$net getName]]
  }
}
# The flags go into the database, so the round takes off again those that it
# set itself
set held_cells {}
foreach inst $start_cells {
  if {![$inst isDoNotTouch]} {
    lappend held_cells $inst
  }
}
set_dont_touch [get_cells [lmap inst $held_cells {$inst getName}]]

# A port round pads the hold of the paths from a group of input ports alone
# and may buffer their start nets: the new registers load leaves of the tree
# that also clock those ports' registers, whose clock then comes later.
# Every other round keeps to the nets of the change.
set ports_round [expr {[info exists ::env(ECO_PORTS)] && $::env(ECO_PORTS) ne ""}]
if {$ports_round} {
  set other_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![regexp $::env(ECO_PORTS) $name] && $name ni {clk reg_clk}} {
      lappend other_inputs $port
    }
  }
  set_false_path -hold -from $other_inputs
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -from [all_registers -clock_pins] -to [all_registers -data_pins]
} else {
  set_dont_touch [concat {*}$held_nets]
}
utl::info FLW 621 [format "Round %s in %s: %d new cells, %d nets of the change, %d start cells held" \
  $::env(ECO_ROUND) $::env(ECO_MODE) $new_count [dict size $changed_nets] [llength $start_cells]]

# ----------------------------------------------------------------------------
# Hold padding of port paths
# ----------------------------------------------------------------------------

# The timing repair leaves a register that is a start cell alone, so a port
# round puts a buffer in front of each such register's D pin whose hold
# slack lies under the margin, beside the register, one more a round.
proc pad_port_hold {margin} {
  global block
  set master [[ord::get_db] findMaster $::env(ECO_PAD_CELL)]
  set count 0
  set paths [find_timing_paths -path_delay min -group_path_count 10000 -slack_max $margin]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set register [$iterm getInst]
    set old_net [$iterm getNet]
    set net [odb::dbNet_create $block "eco1_net_pad_$count"]
    set buffer [odb::dbInst_create $block $master "eco1_pad_$count"]
    [$buffer findITerm Y] connect $net
    set keep_net [$old_net isDoNotTouch]
    set keep_register [$register isDoNotTouch]
    $old_net setDoNotTouch 0
    $register setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old_net
    $old_net setDoNotTouch $keep_net
    $register setDoNotTouch $keep_register
    $buffer setLocation [[$register getBBox] xMin] [[$register getBBox] yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 623 [format "Hold %.1f ps at %s: buffer %s" $slack $name [$buffer getName]]
    incr count
  }
  utl::info FLW 624 "$count port paths padded"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$::env(ECO_PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
set_dont_use $::env(DONT_USE_CELLS)

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

if {$::env(ECO_SETUP)} {
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
if {$::env(ECO_HOLD) && $ports_round} {
  pad_port_hold $::env(ECO_HOLD_MARGIN_NEW)
} elseif {$::env(ECO_HOLD)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NEW) -verbose
}

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    odb::dbBoolProperty_create $inst eco1_new 1
    incr added
  }
}

# New cells are legalized around the start cells, which stay where they are
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

unset_dont_touch [get_cells [lmap inst $held_cells {$inst getName}]]
if {!$ports_round} {
  unset_dont_touch [concat {*}$held_nets]
}

utl::info FLW 622 [format "Round %s: %d cells added" $::env(ECO_ROUND) $added]
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
