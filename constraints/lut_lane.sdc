# ============================================================================
# lut_lane.sdc : lane partition timing constraints for every mode
# ============================================================================
#
# The environment variable SDC_MODE names the mode: func, mbist, shift or
# capture. Without it the file gives the implementation mode, which has the
# functional clock and leaves test_mode and scan_en free, so that shift paths
# are repaired together with the functional ones. Source the file again once
# the clock tree is built, with ::clock_tree_built set to 1, so that pin
# delays count from the mean clock arrival at the registers. Times are in ps
# and capacitances in fF.

set mode implementation
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) ne ""} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {implementation func mbist shift capture}} {
  error "SDC_MODE is '$mode', not one of func, mbist, shift, capture"
}

# ============================================================================
# Clock
# ============================================================================

# Speed grade: the main clock period of the functional and MBIST modes, in
# ps. CLK_PERIOD_PS gives it (833.333 for the 1.2 GHz grade); without it the
# specification's 1.0625 GHz applies. Shift and capture run at 100 MHz at
# either grade.
set grade_period 941.176
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
  set grade_period $::env(CLK_PERIOD_PS)
}
if {![string is double -strict $grade_period] || $grade_period < 500.0 || $grade_period > 2000.0} {
  error "CLK_PERIOD_PS is '$grade_period', not a clk period in ps"
}

if {$mode in {shift capture}} {
  set clk_period 10000.0
} else {
  set clk_period $grade_period
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# Clock-path transition limit at every pin of the tree, the SRAM and
# register clock pins included (budgets document, section 4.4)
set_max_transition -clock_path 80.0 [all_clocks]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# SRAMs, typical view only
# The SRAM has no slow or fast view, so it gets twice the derate.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ============================================================================
# Test mode and scan enable
# ============================================================================

switch $mode {
  func -
  mbist {
    # Functional operation: clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
    # Functional operation: no chain shifts
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan test: every clock gate is open
    set_case_analysis 1 [get_ports test_mode]
    # Shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan test: every clock gate is open
    set_case_analysis 1 [get_ports test_mode]
    # Capture: functional paths at the test clock
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ============================================================================
# Drivers and loads
# ============================================================================

set lane_inputs  [all_inputs -no_clocks]
set lane_outputs [all_outputs]

# Spine repeaters of the top level drive every pin
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]

# Spine wire up to the next top-level repeater or register
set_load 7.0 [get_ports clk]
set_load 7.0 $lane_inputs
set_load 8.0 $lane_outputs

# ============================================================================
# Pin delays from the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Inputs arrive up to 60% of the period after the clock
set input_delay [expr {0.6 * $clk_period}]
set_input_delay  {*}$clk_outside -max $input_delay $lane_inputs
set_input_delay  {*}$clk_outside -min 0.0          $lane_inputs

# Outputs leave within 30% of the period
set output_delay [expr {0.7 * $clk_period}]
set_output_delay {*}$clk_outside -max $output_delay $lane_outputs
set_output_delay {*}$clk_outside -min 0.0           $lane_outputs
