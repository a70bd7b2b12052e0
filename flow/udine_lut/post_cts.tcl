# ============================================================================
# post_cts.tcl : top registers balanced on the lanes, then timing repair
# ============================================================================

source [file join [file dirname [info script]] clock_arrival.tcl]

# The flow sources this file inside a procedure
global block dbu
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                 BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R
                 BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set delay_limit 24
set corner      slow

# Lane registers' mean below the latest, from the routed lane's figures
set figures [dict create]
set stream  [open $::env(LANE_CLOCK_FIGURES)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\w+)\s+([-0-9.]+)$} $line -> key value]} {
    dict set figures $key $value
  }
}
close $stream
foreach key {earliest latest mean} {
  if {![dict exists $figures $key]} {
    utl::error FLW 447 "No $key in $::env(LANE_CLOCK_FIGURES)."
  }
}
set lane_mean_offset [expr {[dict get $figures latest] - [dict get $figures mean]}]

# ----------------------------------------------------------------------------
# Trunk fixed where it was legalized
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[regexp {^(clk_trunk|clk_tap|reg_clk_trunk)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# With test_mode free, its input delay reaches the register clock pins
# through the test clock mux, and this session's arrival reports mix that
# data arrival into the clock's. The functional clock network is therefore
# measured, and the port delays are referred to it, with test_mode held low.
estimate_parasitics -placement
set ::clock_tree_built 1
set_case_analysis 0 [get_ports test_mode]
source $::env(TOP_SDC)

# ----------------------------------------------------------------------------
# Test clock mux
# ----------------------------------------------------------------------------

# The first cell behind the reg_clk trunk
set net [[$block findBTerm reg_clk] getNet]
while 1 {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set mux [[lindex $loads 0] getInst]
  if {![string match reg_clk_trunk_* [$mux getName]]} {
    break
  }
  set net [[$mux findITerm Y] getNet]
}
# The RTL instantiates the mux cell with the test clock on A2
set mux_clock [$mux findITerm A2]

# ----------------------------------------------------------------------------
# Top registers against the lanes' registers
# ----------------------------------------------------------------------------

# The lanes' registers are clocked at their pin's arrival plus the insertion
# inside the lane, which its Liberty view gives as the earliest and latest
# clock tree path. The earliest is an SRAM's, which leads the registers,
# so the top's registers are aimed at the mean of the lane's registers, as
# far below the latest as in the routed lane, by a delay line between the
# hub and the root of their tree.
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend lane_pins [get_pins [$inst getName]/clk]
  }
}
set lane_library [lsearch -inline -glob $::env(SLOW_LIB_FILES) *lut_lane*]
set lane_arrivals [lmap pin $lane_pins {clock_pin_arrival $pin $corner}]
set lane_arrival [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
set lane_slew [tcl::mathfunc::max {*}[lmap pin $lane_pins {get_property $pin slew_max}]]
lassign [lane_clock_insertion $lane_library $lane_slew] lane_earliest lane_latest
set target [expr {$lane_arrival + $lane_latest - $lane_mean_offset}]

set root [$block findInst clk_root]
set hub_net [[$root findITerm A] getNet]
set top_arrival [mean_clock_arrival clk $corner]
utl::info FLW 441 [format "Lane pins at %.1f ps, lane insertion %.1f to %.1f ps, top registers at %.1f ps against %.1f ps." \
  $lane_arrival $lane_earliest $lane_latest $top_arrival $target]

# Each new stage goes between the hub and the head of the line, beside the
# root, while the gap is over half a stage. The last one is then sized to
# the nearest match.
set stages      0
set stage_delay 20.0
set head        [$root findITerm A]
unset_dont_touch [get_nets [$hub_net getName]]
while {$target - $top_arrival > $stage_delay / 2.0 && $stages < $delay_limit} {
  set name clk_delay_$stages
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] $name]
  $inst setLocation {*}[$root getLocation]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $hub_net
  [$inst findITerm Y] connect $net
  $head disconnect
  $head connect $net
  set head [$inst findITerm A]
  incr stages

  estimate_parasitics -placement
  set before $top_arrival
  set top_arrival [mean_clock_arrival clk $corner]
  set stage_delay [expr {$top_arrival - $before}]
}
if {$stages > 0} {
  set best_gap inf
  foreach cell $delay_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set gap [expr {abs($target - [mean_clock_arrival clk $corner])}]
    if {$gap < $best_gap} {
      set best_cell $cell
      set best_gap  $gap
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_cell]
  estimate_parasitics -placement
  set top_arrival [mean_clock_arrival clk $corner]
}
if {$target - $top_arrival > $stage_delay} {
  utl::warn FLW 442 "The delay line reached its limit of $delay_limit stages."
}
if {$top_arrival - $target > $stage_delay / 2.0} {
  utl::warn FLW 446 [format "The top's registers come %.1f ps after the lanes' without a delay line; the leaf trees are too deep." \
    [expr {$top_arrival - $target}]]
}
utl::info FLW 443 [format "Delay line of %d stages; top registers at %.1f ps against %.1f ps." \
  $stages $top_arrival $target]

# ----------------------------------------------------------------------------
# Test clock tap
# ----------------------------------------------------------------------------

# In shift and capture the reg_clk domain runs on clk through the mux and a
# deeper tree, and its port paths are not timed here. The mux therefore
# takes clk from the point of the delay line at which that domain's
# registers come nearest the mean of the others, at both corners, through a
# buffer of its own, so that its wire does not load the line.
set taps [list $hub_net]
foreach inst [$block getInsts] {
  if {[string match clk_delay_* [$inst getName]]} {
    lappend taps [[$inst findITerm Y] getNet]
  }
}
lappend taps [[$root findITerm Y] getNet]

set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] clk_test_tap]
$tap_buffer setLocation {*}[$root getLocation]
$tap_buffer setPlacementStatus PLACED
set tap_net [odb::dbNet_create $block clk_test_tap_net]
$tap_net setSigType CLOCK
[$tap_buffer findITerm Y] connect $tap_net
$mux_clock disconnect
$mux_clock connect $tap_net
set tap_input [$tap_buffer findITerm A]

set functional [dict create]
foreach each_corner {slow fast} {
  dict set functional $each_corner [top_register_arrivals $each_corner]
}
set_case_analysis 1 [get_ports test_mode]
set best_gap inf
foreach tap $taps {
  $tap_input disconnect
  $tap_input connect $tap
  estimate_parasitics -placement
  set gap 0.0
  foreach each_corner {slow fast} {
    set own [dict get $functional $each_corner]
    set domain [dict filter [top_register_arrivals $each_corner] script {pin time} {
      expr {![dict exists $own $pin]}
    }]
    set gap [expr {max($gap, abs([clock_mean $domain] - [clock_mean $own]))}]
  }
  if {$gap < $best_gap} {
    set best_tap $tap
    set best_gap $gap
  }
}
$tap_input disconnect
$tap_input connect $best_tap
estimate_parasitics -placement
set_case_analysis 0 [get_ports test_mode]
utl::info FLW 444 [format "Test clock mux on %s, its domain within %.1f ps of the other registers' mean." \
  [$best_tap getName] $best_gap]

# The delay line is kept from later repairs, as the trunk is
set_dont_touch [get_nets [$hub_net getName]]
foreach inst [$block getInsts] {
  if {[string match clk_delay_* [$inst getName]] || [$inst getName] eq "clk_test_tap"} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

# ----------------------------------------------------------------------------
# Repair with the port delays from the final tree
# ----------------------------------------------------------------------------

source $::env(TOP_SDC)

# test_mode is static in every mode. Left free here, it would get a clock
# gating check against clk at the test clock mux, which no mode has and
# which hold repair would pad with a long chain of buffers.
set_disable_inferred_clock_gating [get_cells [$mux getName]]

# For the same reason test_mode and scan_en reach the reg_clk domain's scan
# flops under its crossing bound. In every mode either they are held low or
# that domain runs on clk, so the bound is dropped here.
set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks reg_clk]

# The scan inputs get their hold in a round of their own on the routed top
# (eco_hold.tcl), on extracted wires. Padded here on estimated wires as well,
# scan_in[26] took four buffers, 170 ps at SS, and kept 2.2 ps of its
# 941.176 ps bound in func.
set_false_path -hold -from [get_ports scan_in*]

report_clock_arrivals {slow fast} functional
set_case_analysis 1 [get_ports test_mode]
report_clock_arrivals {slow fast} test
unset_case_analysis [get_ports test_mode]

repair_timing_helper

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every signal port meets a buffer. Setup repair takes out a port buffer
# whose loads stand beside the pin (reg_rst_n at its synchronizer), so the
# missing ones are put back and kept.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  # Bus brackets stay out of the new names, which a reader would take for
  # bit indices
  set name port_[string map {[ _ ] {}} [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -buffer_name $name -net_name ${name}_net]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
      -buffer_name $name -net_name ${name}_net]
  }
  set_dont_touch $buffer
  utl::info FLW 445 "Buffer put back at port [$bterm getName]."
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
