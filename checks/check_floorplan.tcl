# ============================================================================
# check_floorplan.tcl : layout against the floorplan and scan targets
# ============================================================================
#
# Run in the layout tool, from the project's root:
#   CHECK_CONFIG=flow/lut_lane/config.mk CHECK_LAYOUT=PLACED.odb|PLACED.def \
#     LAYOUT_TOOL -exit checks/check_floorplan.tcl
# CHECK_STAGE=floorplan checks a layout whose chains are not stitched yet,
# CHECK_CHAINS names the chain file where the settings do not, and
# CHECK_SPARES names the spare list of a layout that holds spare cells.

# ============================================================================
# Targets
# ============================================================================

set utilization_target    52.0
set utilization_tolerance 5.0
set channel_limit         12.0
set balance_limit         0.10
set levels {
  lut_lane  {chains 6 first_bit 0  top_layer M6}
  udine_lut {chains 4 first_bit 24 top_layer M7}
}

# Gaps up to twice the channel limit count as channels; wider ones are the
# logic regions (the lane's logic beside the SRAM columns, the top's spine)
set region_width [expr {2 * $channel_limit}]

# ============================================================================
# Results
# ============================================================================

set ::failures 0

proc result {item figure pass} {
  puts [format "%-16s %-66s %s" $item $figure [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    incr ::failures
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc repeater {inst} {
  regexp {^(BUF|INV|HB[0-9]|CKINV)} [[$inst getMaster] getName]
}

proc inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc scan_cell {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && [$master findMTerm SI] ne "NULL"}
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc edge_of {bterm die} {
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} {lappend sides left}
  if {[$box xMax] >= [$die xMax]} {lappend sides right}
  if {[$box yMin] <= [$die yMin]} {lappend sides bottom}
  if {[$box yMax] >= [$die yMax]} {lappend sides top}
  return $sides
}

# Scan successors of a net: SI pins and scan_out ports behind any buffers
# and inverters, each with the inversions on the way
proc chain_loads {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_cell $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $parity]
    } elseif {[repeater $inst]} {
      set flip [expr {$parity ^ [inverter $inst]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] $flip]
        }
      }
    }
  }
  return $found
}

# ============================================================================
# Settings and layout
# ============================================================================

proc read_settings {config names} {
  set targets [lmap name $names {format print-%s $name}]
  set text [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=[file normalize $config] {*}$targets 2>@1]
  set settings [dict create]
  foreach line [split $text \n] {
    if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  foreach name $names {
    if {![dict exists $settings $name]} {
      error "setting $name not printed by the flow"
    }
  }
  return $settings
}

if {[catch {
  set config $::env(CHECK_CONFIG)
  set layout $::env(CHECK_LAYOUT)
  set stage placed
  if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
  }
  if {$stage ni {floorplan placed}} {
    error "CHECK_STAGE is '$stage', not floorplan or placed"
  }

  set settings [read_settings $config {
    DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
    MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAIN_COUNT SCAN_CHAIN_FILE
  }]
  set design [dict get $settings DESIGN_NAME]
  if {![dict exists $levels $design]} {
    error "design '$design' is neither lut_lane nor udine_lut"
  }
  set level [dict get $levels $design]

  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    foreach lef [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] \
                   [dict get $settings ADDITIONAL_LEFS]] {
      read_lef $lef
    }
    read_def $layout
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $design} {
    error "$layout holds no block named $design"
  }
} message]} {
  puts "check_floorplan: cannot read the layout or settings: $message"
  puts "check_floorplan: FAIL"
  exit 2
}

puts "Floorplan and scan check of $design, $layout ($stage)"
puts [format "%-16s %-66s %s" Item Figure Result]

set die    [$block getDieArea]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

# ============================================================================
# Utilization
# ============================================================================

# Cells, taps and macros over the core, fill left out
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
if {$design eq "lut_lane"} {
  result utilization [format "%.1f%% (target %.0f%% +- %.0f)" $utilization \
    $utilization_target $utilization_tolerance] \
    [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
} else {
  result utilization [format "%.1f%% (no target)" $utilization] 1
}

# ============================================================================
# Macro keep-outs
# ============================================================================

# Rows stay out of each macro's outline grown by the row halo, and so do
# cells once they are legalized; globally placed cells are not yet on rows
set row_heights [dict create]
foreach row [$block getRows] {
  dict set row_heights [lindex [$row getOrigin] 1] 1
}
set legalized 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]
      && ![dict exists $row_heights [[$inst getBBox] yMin]]} {
    set legalized 0
    break
  }
}

set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set intrusions 0
foreach macro $macros {
  set box [$macro getBBox]
  set low_x  [expr {[$box xMin] - $halo_x}]
  set low_y  [expr {[$box yMin] - $halo_y}]
  set high_x [expr {[$box xMax] + $halo_x}]
  set high_y [expr {[$box yMax] + $halo_y}]
  set boxes [lmap row [$block getRows] {$row getBBox}]
  if {$legalized} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced]} {
        lappend boxes [$inst getBBox]
      }
    }
  }
  foreach other $boxes {
    if {[$other xMin] < $high_x && [$other xMax] > $low_x
        && [$other yMin] < $high_y && [$other yMax] > $low_y} {
      incr intrusions
    }
  }
}
result keep-outs [format "halo %s x %s um, %d rows%s inside" \
  [dict get $settings MACRO_ROWS_HALO_X] [dict get $settings MACRO_ROWS_HALO_Y] $intrusions \
  [expr {$legalized ? " or cells" : " (cells not legalized)"}]] \
  [expr {[llength $macros] > 0 && $intrusions == 0}]

# ============================================================================
# Channels
# ============================================================================

# From points 1 um apart along each macro edge, the distance to the next
# macro or to the core edge straight ahead
proc gap_ahead {macros self x y direction core} {
  switch $direction {
    east  {set gap [expr {[$core xMax] - $x}]}
    west  {set gap [expr {$x - [$core xMin]}]}
    north {set gap [expr {[$core yMax] - $y}]}
    south {set gap [expr {$y - [$core yMin]}]}
  }
  foreach other $macros {
    if {$other eq $self} {
      continue
    }
    set box [$other getBBox]
    switch $direction {
      east  {if {[$box yMin] < $y && [$box yMax] > $y && [$box xMin] >= $x} {set gap [expr {min($gap, [$box xMin] - $x)}]}}
      west  {if {[$box yMin] < $y && [$box yMax] > $y && [$box xMax] <= $x} {set gap [expr {min($gap, $x - [$box xMax])}]}}
      north {if {[$box xMin] < $x && [$box xMax] > $x && [$box yMin] >= $y} {set gap [expr {min($gap, [$box yMin] - $y)}]}}
      south {if {[$box xMin] < $x && [$box xMax] > $x && [$box yMax] <= $y} {set gap [expr {min($gap, $y - [$box yMax])}]}}
    }
  }
  return [expr {max(0, $gap)}]
}

set step [ord::microns_to_dbu 1.0]
set widest_channel 0
set wide_channels  {}
set regions        [dict create]
foreach macro $macros {
  set box [$macro getBBox]
  foreach direction {east west north south} {
    switch $direction {
      east  {set fixed [$box xMax]; set from [$box yMin]; set to [$box yMax]}
      west  {set fixed [$box xMin]; set from [$box yMin]; set to [$box yMax]}
      north {set fixed [$box yMax]; set from [$box xMin]; set to [$box xMax]}
      south {set fixed [$box yMin]; set from [$box xMin]; set to [$box xMax]}
    }
    for {set along [expr {$from + $step / 2}]} {$along < $to} {incr along $step} {
      if {$direction in {east west}} {
        set gap [gap_ahead $macros $macro $fixed $along $direction $core]
      } else {
        set gap [gap_ahead $macros $macro $along $fixed $direction $core]
      }
      set width [um $gap]
      if {$width >= $region_width} {
        dict set regions [format %.2f $width] 1
      } elseif {$width > $channel_limit + 1e-6} {
        lappend wide_channels "[$macro getName] $direction [format %.2f $width]"
      } else {
        set widest_channel [expr {max($widest_channel, $width)}]
      }
    }
  }
}
set wide_channels [lsort -unique $wide_channels]
result channels [format "widest %.2f um (limit %.0f), %d wider" $widest_channel \
  $channel_limit [llength $wide_channels]] \
  [expr {[llength $macros] > 0 && [llength $wide_channels] == 0}]
foreach channel [lrange $wide_channels 0 9] {
  puts "    channel over the limit: $channel um"
}
puts "    logic regions (um): [lsort -real [dict keys $regions]]"

# ============================================================================
# Macro orientation
# ============================================================================

if {$design eq "lut_lane"} {
  # Columns from the west edge: MY, R0, MY, R0
  set columns [dict create]
  foreach macro $macros {
    dict lappend columns [[$macro getBBox] xMin] $macro
  }
  set expected {MY R0 MY R0}
  set seen {}
  set pass [expr {[dict size $columns] == 4}]
  set index 0
  foreach left [lsort -integer [dict keys $columns]] {
    set orients [lsort -unique [lmap macro [dict get $columns $left] {$macro getOrient}]]
    lappend seen "[llength [dict get $columns $left]]x[join $orients /]"
    if {[llength [dict get $columns $left]] != 4 || $orients ne [lindex $expected $index]} {
      set pass 0
    }
    incr index
  }
  result orientation "columns [join $seen { }] (plan MY R0 MY R0)" $pass
} else {
  # Left lanes R0, right lanes mirrored
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set seen {}
  set pass [expr {[llength $macros] == 4}]
  foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$macro getBBox]
    set want [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "R0" : "MY"}]
    lappend seen "[$macro getName]:[$macro getOrient]"
    if {[$macro getOrient] ne $want} {
      set pass 0
    }
  }
  result orientation [join $seen { }] $pass
}

# ============================================================================
# Pin sides
# ============================================================================

set misplaced {}
set pin_count 0
set top_layer [dict get $level top_layer]
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0

if {$design eq "udine_lut"} {
  set lanes_west {}
  set lanes_east {}
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xCenter] < $middle} {lappend lanes_west [$box xMax]} else {lappend lanes_east [$box xMin]}
  }
  set spine_left  [expr {[llength $lanes_west] ? [tcl::mathfunc::max {*}$lanes_west] : [$die xMin]}]
  set spine_right [expr {[llength $lanes_east] ? [tcl::mathfunc::min {*}$lanes_east] : [$die xMax]}]
  set corner_reach [ord::microns_to_dbu $channel_limit]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_routing} {
        incr high_pins
      }
    }
  }
  set sides [edge_of $bterm $die]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set height [$die dy]

  if {$design eq "lut_lane"} {
    set want east
    set ok [expr {"right" in $sides}]
    if {$name eq "clk"} {
      set ok [expr {$ok && abs($y - [$die yCenter]) <= 0.05 * $height}]
    } elseif {[string match pix_in_* $name]} {
      set ok [expr {$ok && $y < [$die yCenter]}]
    } elseif {[string match pix_out_* $name]} {
      set ok [expr {$ok && $y > [$die yCenter]}]
    }
  } else {
    if {"right" in $sides} {
      set ok 0
    } elseif {$name eq "clk"} {
      set ok [expr {"bottom" in $sides && $x - [$die xMin] <= $corner_reach}]
    } elseif {$name eq "rst_n"} {
      set ok [expr {"left" in $sides && $y - [$die yMin] <= $height / 4}]
    } elseif {[string match pix_in_* $name]} {
      set ok [expr {"bottom" in $sides && $x >= $spine_left && $x <= $spine_right}]
    } elseif {[string match pix_out_* $name]} {
      set ok [expr {"top" in $sides && $x >= $spine_left && $x <= $spine_right}]
    } elseif {[regexp {^(reg_|test_mode|scan_en|scan_in|scan_out|mbist_)} $name]} {
      set ok [expr {"left" in $sides}]
    } else {
      set ok 0
    }
  }
  if {!$ok} {
    lappend misplaced "$name on [expr {$sides eq {} ? "no edge" : $sides}]"
  }
}
if {$design eq "lut_lane"} {
  set rule "all east; clk mid, pixel in low, out high"
} else {
  set rule "clk SW, pixels on spine, rest west, none east"
}
result pins "$pin_count pins, [llength $misplaced] off ($rule)" \
  [expr {$pin_count > 0 && [llength $misplaced] == 0}]
foreach pin [lrange $misplaced 0 9] {
  puts "    misplaced pin: $pin"
}

# ============================================================================
# Routing layers
# ============================================================================

set max_layer [dict get $settings MAX_ROUTING_LAYER]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_routing} {
      incr high_wires
    }
  }
}
result routing-layers [format "MAX_ROUTING_LAYER %s (plan %s), %d pins and %d wires above" \
  $max_layer $top_layer $high_pins $high_wires] \
  [expr {$max_layer eq $top_layer && $high_pins == 0 && $high_wires == 0}]

# ============================================================================
# Scan chains
# ============================================================================

set chain_count [dict get $level chains]
set first_bit   [dict get $level first_bit]
result scan-setting "SCAN_CHAIN_COUNT [dict get $settings SCAN_CHAIN_COUNT] (plan $chain_count)" \
  [expr {[dict get $settings SCAN_CHAIN_COUNT] eq $chain_count}]

# Spare flops stay off the chains by design, so those on the spare list are left out
set spare_flops [dict create]
set spare_problem ""
if {[info exists ::env(CHECK_SPARES)]} {
  if {[catch {open $::env(CHECK_SPARES)} stream]} {
    set spare_problem "cannot read $::env(CHECK_SPARES)"
  } else {
    set number 0
    while {[gets $stream line] >= 0} {
      incr number
      if {[string match #* $line]} {
        continue
      }
      if {[llength $line] != 10} {
        set spare_problem "unparsed line $number of [file tail $::env(CHECK_SPARES)]"
        break
      }
      if {[lindex $line 3] eq "flop"} {
        dict set spare_flops [lindex $line 0] 1
      }
    }
    close $stream
    if {$number < 3 && $spare_problem eq ""} {
      set spare_problem "[file tail $::env(CHECK_SPARES)] lists no cell"
    }
  }
}

# Every flop is a scan flop but for the reset synchronizers
set scan_flops {}
set plain_flops {}
set spares_left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_cell $inst] && [dict exists $spare_flops [plain_name $inst]]} {
    incr spares_left_out
  } elseif {[scan_cell $inst]} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && [$master getType] eq "CORE"
            && ![string match DFFASRHQN* [$master getName]]
            && ![regexp {^(ICG|DHL|DLL)} [$master getName]]} {
    lappend plain_flops $inst
  }
}
result scan-flops "[llength $scan_flops] scan, [llength $plain_flops] plain (reset synchronizers aside)" \
  [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}]
if {![info exists ::env(CHECK_SPARES)]} {
  result spare-flops "no spare list, none left out" 1
} elseif {$spare_problem ne ""} {
  result spare-flops $spare_problem 0
} else {
  result spare-flops "$spares_left_out of [dict size $spare_flops] listed spare flops left out, off the chains" \
    [expr {$spares_left_out == [dict size $spare_flops]}]
}

if {$stage eq "floorplan"} {
  # Before stitching, each SI is tied to its own flop's QN
  set loose 0
  foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne [[$inst findITerm QN] getNet]} {
      incr loose
    }
  }
  result scan-ties "[expr {[llength $scan_flops] - $loose}] SI tied to own QN, $loose not" [expr {$loose == 0}]
} else {
  # Trace each chain from its scan_in port through SI and QN to scan_out
  set traced [dict create]
  set problems {}
  set on_chain 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set in_port  [$block findBTerm "scan_in\[$bit\]"]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      lappend problems "chain $chain: port bit $bit missing"
      continue
    }
    set members {}
    set net [$in_port getNet]
    set parity 0
    set visited [dict create]
    while {1} {
      set loads [chain_loads $net $parity]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain: [llength $loads] successors after [llength $members] flops"
        break
      }
      lassign [lindex $loads 0] kind object parity
      if {$kind eq "port"} {
        if {$object ne $out_port} {
          lappend problems "chain $chain: reaches [$object getName]"
        }
        break
      }
      if {[dict exists $spare_flops [plain_name $object]]} {
        lappend problems "chain $chain: holds spare flop [plain_name $object]"
      }
      if {[dict exists $visited $object]} {
        lappend problems "chain $chain: loops at [plain_name $object]"
        break
      }
      dict set visited $object 1
      lappend members [list [plain_name $object] $parity]
      set parity [expr {$parity ^ 1}]
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain: ends at [plain_name $object] without QN"
        break
      }
    }
    dict set traced $chain $members
    incr on_chain [llength $members]
  }

  set lengths [lmap chain [dict keys $traced] {llength [dict get $traced $chain]}]
  if {[llength $lengths] == $chain_count && [tcl::mathfunc::min {*}$lengths] > 0} {
    set mean [expr {double([::tcl::mathop::+ {*}$lengths]) / $chain_count}]
    set spread [expr {max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
  } else {
    set spread 1.0
  }
  result scan-chains "[dict size $traced] traced, $on_chain of [llength $scan_flops] flops, [llength $problems] faults" \
    [expr {[dict size $traced] == $chain_count && [llength $problems] == 0
           && $on_chain == [llength $scan_flops]}]
  foreach problem [lrange $problems 0 9] {
    puts "    $problem"
  }
  result scan-balance [format "lengths %s, %.1f%% from the mean (limit %.0f%%)" \
    [join $lengths /] [expr {100 * $spread}] [expr {100 * $balance_limit}]] \
    [expr {$spread <= $balance_limit}]

  # No chain ends on a synchronizer's first stage
  set sync_ends {}
  dict for {chain members} $traced {
    set last [lindex $members end 0]
    if {[string match {*sync.meta*} $last]} {
      lappend sync_ends "$chain:$last"
    }
  }
  result scan-ends "[llength $sync_ends] chains end on a synchronizer's first stage" \
    [expr {[llength $sync_ends] == 0 && [dict size $traced] > 0}]

  # The chain file agrees with the netlist, flop by flop and in parity
  set chain_file [dict get $settings SCAN_CHAIN_FILE]
  if {[info exists ::env(CHECK_CHAINS)]} {
    set chain_file $::env(CHECK_CHAINS)
  }
  if {$chain_file eq "" || [catch {open $chain_file} stream]} {
    result scan-file "no chain file '$chain_file'" 0
  } else {
    set recorded [dict create]
    set chain -1
    while {[gets $stream line] >= 0} {
      if {[string match #* $line] || [string trim $line] eq ""} {
        continue
      }
      if {[lindex $line 0] eq "chain"} {
        set chain [lindex $line 1]
        dict set recorded $chain {}
      } else {
        regexp {^(\d+) (\d) (.*)$} $line -> position parity name
        dict lappend recorded $chain [list $name $parity]
      }
    }
    close $stream
    set differences 0
    dict for {chain members} $traced {
      if {![dict exists $recorded $chain] || [dict get $recorded $chain] ne $members} {
        incr differences
      }
    }
    result scan-file "[file tail $chain_file]: $differences of [dict size $traced] chains differ" \
      [expr {$differences == 0 && [dict size $recorded] == $chain_count}]
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$::failures > 0} {
  puts "check_floorplan: FAIL ($::failures items)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
