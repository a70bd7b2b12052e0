# ============================================================================
# sram_timing.tcl : SRAM input and clock gate timing of the lane
# ============================================================================

foreach name {FLAT_CORNER FLAT_MODE FLAT_LANE_NETLIST FLAT_LANE_SPEF SRAM_SDC SRAM_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {FLAT_LANE_NETLIST FLAT_LANE_SPEF SRAM_SDC} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)

set macro_count  16
set input_count  [expr {$macro_count * (8 + 1 + 1 + 64)}]
set input_ports  {addr_in ce_in we_in wd_in}

# ============================================================================
# Libraries, netlist and parasitics of the corner
# ============================================================================

set corner_tags {slow SS fast FF typ TT}
if {![dict exists $corner_tags $corner]} {
  error "FLAT_CORNER is '$corner', not one of [dict keys $corner_tags]"
}
set tag         [dict get $corner_tags $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach flavour {R L SL} {
  foreach library [list AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
                        INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
                        OA_${flavour}VT_${tag}_nldm_211120.lib.gz \
                        SEQ_${flavour}VT_${tag}_nldm_220123.lib \
                        SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$library
  }
}

# The SRAM has a typical view only, which serves every corner
read_liberty $library_dir/fakeram_256x64.lib

read_verilog $::env(FLAT_LANE_NETLIST)
link_design lut_lane
read_spef $::env(FLAT_LANE_SPEF)

# ============================================================================
# Constraints of the mode, behind the clock tree
# ============================================================================

set ::env(SDC_MODE)   $mode
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# SRAM macros and their clock gates
# ============================================================================

# The gate of a macro is the clock-gating cell that drives its clock pin
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set gates {}
set ungated {}
foreach macro $macros {
  set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk"]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set gate ""
  if {[llength $drivers] == 1} {
    set driver_cell [get_cells -of_objects $drivers]
    set library_cell [get_lib_cells -quiet -of_objects $driver_cell]
    if {[llength $library_cell] == 1 && [get_property $library_cell is_clock_gate]} {
      set gate $driver_cell
    }
  }
  if {$gate eq ""} {
    lappend ungated [get_full_name $macro]
  } else {
    lappend gates $gate
  }
}

# ----------------------------------------------------------------------------
# Open gates in shift and capture
# ----------------------------------------------------------------------------

# OpenSTA passes no clock edge through a clock gate whose SE is held high,
# which would leave every macro unclocked in the scan modes. There, test_mode
# is held at each of its loads instead of at the port, the SE pins of the
# SRAM gates aside, which stay free.
set free_pins [dict create]
foreach gate $gates {
  dict set free_pins [get_full_name [get_pins -of_objects $gate -filter "lib_pin_name == SE"]] 1
}
if {$mode in {shift capture} && [dict size $free_pins]} {
  unset_case_analysis [get_ports test_mode]
  set held 0
  set pending [list [list [get_nets test_mode] 1]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net value
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set library_cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
      set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      if {[get_property $library_cell is_buffer]} {
        lappend pending [list [get_nets -of_objects $output] $value]
      } elseif {[get_property $library_cell is_inverter]} {
        lappend pending [list [get_nets -of_objects $output] [expr {!$value}]]
      } elseif {![dict exists $free_pins [get_full_name $load]]} {
        set_case_analysis $value $load
        incr held
      }
    }
  }
}

# ============================================================================
# Results
# ============================================================================

set report $::env(SRAM_REPORT)
file mkdir [file dirname $report]
set out [open $report w]

proc row {part timed expected setup setup_pin hold hold_pin} {
  set pass [expr {$timed == $expected && $setup ne "" && $setup >= 0 && $hold >= 0}]
  puts $::out [format "%-8s %-6s %-12s %4d/%-4d %9s  %-58s %9s  %-58s %s" \
    $::mode $::corner $part $timed $expected \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$setup_pin eq "" ? "-" : $setup_pin}] \
    [expr {$hold eq "" ? "-" : [format %.1f $hold]}] [expr {$hold_pin eq "" ? "-" : $hold_pin}] \
    [expr {$pass ? "PASS" : "FAIL"}]]
}

proc note {text} {
  puts $::out "    $::mode $::corner: $text"
}

# Worst setup and hold slack over pins, with the pins that carry no check of
# either kind; unconstrained pins read as infinite slack
proc worst_of {pins} {
  set setup ""
  set hold  ""
  set setup_pin ""
  set hold_pin  ""
  set untimed {}
  foreach pin $pins {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {![string is double -strict $max] || ![string is double -strict $min]
        || abs($max) > 1e20 || abs($min) > 1e20} {
      lappend untimed [get_full_name $pin]
      continue
    }
    if {$setup eq "" || $max < $setup} {
      set setup $max
      set setup_pin [get_full_name $pin]
    }
    if {$hold eq "" || $min < $hold} {
      set hold $min
      set hold_pin [get_full_name $pin]
    }
  }
  list $setup $setup_pin $hold $hold_pin $untimed
}

# ============================================================================
# SRAM inputs
# ============================================================================

if {[llength $macros] != $macro_count} {
  note "[llength $macros] fakeram_256x64 instances, not $macro_count"
}

set inputs {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    regexp {^([a-z_]+)} [get_property $pin lib_pin_name] -> port
    if {$port in $input_ports} {
      lappend inputs $pin
    }
  }
}

lassign [worst_of $inputs] setup setup_pin hold hold_pin untimed
row "SRAM inputs" [expr {[llength $inputs] - [llength $untimed]}] $input_count \
  $setup $setup_pin $hold $hold_pin
if {[llength $inputs] != $input_count} {
  note "[llength $inputs] SRAM input pins found, not $input_count"
}
if {[llength $untimed]} {
  note "[llength $untimed] SRAM input pins without setup or hold check: [join [lrange $untimed 0 2] {, }] ..."
}

# ============================================================================
# Enables at the SRAM clock gates
# ============================================================================

set enables [lmap gate $gates {get_pins -of_objects $gate -filter "lib_pin_name == ENA"}]
lassign [worst_of $enables] setup setup_pin hold hold_pin untimed
row "SRAM gates" [expr {[llength $enables] - [llength $untimed]}] $macro_count \
  $setup $setup_pin $hold $hold_pin
if {[llength $ungated]} {
  note "[llength $ungated] of [llength $macros] SRAM clock pins driven by no clock gate: [join [lrange $ungated 0 1] {, }] ..."
}
if {[llength $untimed]} {
  note "[llength $untimed] gate enable pins without setup or hold check: [join [lrange $untimed 0 2] {, }] ..."
}
if {$mode in {shift capture} && [dict size $free_pins]} {
  note "test_mode held at $held loads, SE of [dict size $free_pins] SRAM gates free"
}
close $out

# ============================================================================
# Worst paths
# ============================================================================

sta::redirect_file_begin [file rootname $report].paths
if {[llength $inputs]} {
  report_checks -path_delay max -to $inputs -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -to $inputs -group_path_count 3 -fields {fanout cap slew} -digits 1
}
if {[llength $enables]} {
  report_checks -path_delay max -to $enables -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -to $enables -group_path_count 3 -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end
