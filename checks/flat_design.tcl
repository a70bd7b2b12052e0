# ============================================================================
# flat_design.tcl : both levels linked flat for timing
# ============================================================================
#
# Sourced by flat_timing.tcl and clock_tree.tcl, from the project's root.

foreach name {FLAT_CORNER FLAT_MODE FLAT_LANE_NETLIST FLAT_TOP_NETLIST FLAT_LANE_SPEF FLAT_TOP_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {FLAT_LANE_NETLIST FLAT_TOP_NETLIST FLAT_LANE_SPEF FLAT_TOP_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)

# ============================================================================
# Libraries of the corner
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

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design udine_lut

set lanes [get_cells -filter "ref_name == lut_lane" *]
if {[llength $lanes] != 4} {
  error "found [llength $lanes] lut_lane instances, not 4"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# ============================================================================
# Constraints of the mode, behind the clock tree
# ============================================================================

# Port delays held back until the reference registers are known
set port_delays {}
rename set_input_delay  sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay  {args} { lappend ::port_delays [list set_input_delay $args] }
proc set_output_delay {args} { lappend ::port_delays [list set_output_delay $args] }

# Read as before the tree, so that every port delay names its clock alone
set ::env(SDC_MODE)   $mode
set ::clock_tree_built 0
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

rename set_input_delay  {}
rename set_output_delay {}
rename sdc_set_input_delay  set_input_delay
rename sdc_set_output_delay set_output_delay

# ============================================================================
# Port delays from the top's registers
# ============================================================================

# Sign-off times the top on the lanes' Liberty views, so the port delays of
# each clock count from the top register nearest the mean clock arrival of
# the top's own registers. Taken flat, that mean would also hold every lane
# register and SRAM, and the budgets would start at a lane register instead.
# Each register's arrival is the midpoint of its early and late arrival.
set lane_names [lmap lane $lanes {get_full_name $lane}]
set references {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact $lane_names [lindex [split $name /] 0]] >= 0} {
      continue
    }
    set clocks [lmap other [get_property $pin clocks] {get_full_name $other}]
    if {$clock_name ni $clocks} {
      continue
    }
    if {[llength $clocks] > 1} {
      error "$name takes the clocks $clocks, so its arrival from $clock_name is not known"
    }
    # Clock gates pass the clock on and are no sinks of the tree
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    lappend arrivals [list [expr {($early + $late) / 2.0 - $rise}] $name $pin]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set mean [expr {[::tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {
    lassign $entry arrival name pin
    list [expr {abs($arrival - $mean)}] $name $pin $arrival
  }]
  set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
  lassign [lindex $ranked 0] offset reference_name reference_pin reference_arrival
  dict set references $clock_name [list $reference_pin $reference_name $reference_arrival $mean [llength $arrivals]]
}

# The SDC's port delays, each on its clock's reference register
foreach entry $port_delays {
  lassign $entry command arguments
  if {"-reference_pin" in $arguments} {
    error "a port delay of the SDC already has a reference pin: $arguments"
  }
  set at [lsearch -exact $arguments -clock]
  if {$at < 0} {
    $command {*}$arguments
    continue
  }
  set clock [get_clocks -quiet [lindex $arguments $at+1]]
  if {[llength $clock] != 1} {
    error "cannot find the clock of the port delay $arguments"
  }
  set clock_name [get_full_name $clock]
  if {[dict exists $references $clock_name]} {
    $command -reference_pin [lindex [dict get $references $clock_name] 0] {*}$arguments
  } else {
    $command {*}$arguments
  }
}
