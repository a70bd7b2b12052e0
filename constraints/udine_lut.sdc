# ============================================================================
# udine_lut.sdc : top-level timing constraints for every mode
# ============================================================================
#
# The environment variable SDC_MODE names the mode: func, mbist, shift or
# capture. Without it the file gives the implementation mode, which has the
# functional clocks and leaves test_mode and scan_en free, so that shift and
# capture paths are repaired together with the functional ones. Source the
# file again once the clock tree is built, with ::clock_tree_built set to 1,
# so that port delays count from the mean clock arrival at the registers.
# Times are in ps and capacitances in fF.

set mode implementation
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) ne ""} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {implementation func mbist shift capture}} {
  error "SDC_MODE is '$mode', not one of func, mbist, shift, capture"
}
set test_clocking [expr {$mode in {shift capture}}]

# ============================================================================
# Clocks
# ============================================================================

# Main clock, created first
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

if {$test_clocking} {
  set clk_period 10000.0
} else {
  set clk_period $grade_period
}
create_clock -name clk -period $clk_period [get_ports clk]

# Register port clock
# In shift and capture the test clock mux passes clk to the register port
# domain and stops reg_clk, which then reaches no register.
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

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
# The SRAM has no slow or fast view, so it gets twice the derate. At this
# level it is seen only when both levels are timed flat.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late  -cell_delay 1.10 $sram_cells
}

# ============================================================================
# Test mode and scan enable
# ============================================================================

switch $mode {
  func -
  mbist {
    # Functional operation: the test clock mux passes reg_clk
    set_case_analysis 0 [get_ports test_mode]
    # Functional operation: no chain shifts
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan test: both domains on clk through the test clock mux
    set_case_analysis 1 [get_ports test_mode]
    # Shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan test: both domains on clk through the test clock mux
    set_case_analysis 1 [get_ports test_mode]
    # Capture: functional paths, including those between the domains
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ============================================================================
# Drivers and loads
# ============================================================================

set pixel_inputs    [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_data*}]
set pixel_outputs   [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_data*}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set test_inputs     [get_ports {test_mode scan_en scan_in*}]
set test_outputs    [get_ports {scan_out* mbist_done mbist_fail}]
set async_inputs    [get_ports {rst_n reg_rst_n mbist_mode}]

# Every input, clocks included
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]

# Bottom edge: abutting color-matrix block and clock generator
set_load 2.0  [get_ports clk]
set_load 2.0  $pixel_inputs

# Top edge: first repeater towards the encoder and monitor
set_load 12.0 $pixel_outputs

# Left edge: register host and tester
set_load 7.0  [get_ports reg_clk]
set_load 7.0  $register_inputs
set_load 7.0  $test_inputs
set_load 7.0  $async_inputs
set_load 8.0  $register_outputs
set_load 8.0  $test_outputs

# ============================================================================
# Port delays from the mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Pixel stream
set_input_delay  {*}$clk_outside -max 376.0 $pixel_inputs
set_input_delay  {*}$clk_outside -min 0.0   $pixel_inputs
set_output_delay {*}$clk_outside -max 470.0 $pixel_outputs
set_output_delay {*}$clk_outside -min 0.0   $pixel_outputs

# Register port
if {$test_clocking} {
  set register_outside $clk_outside
} else {
  set register_outside [at_mean_arrival reg_clk]
}
set_input_delay  {*}$register_outside -max 2500.0 $register_inputs
set_input_delay  {*}$register_outside -min 0.0    $register_inputs
set_output_delay {*}$register_outside -max 2500.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0    $register_outputs

# Test and status pins, 30% of the clk period
set test_delay [expr {0.3 * $clk_period}]
set_input_delay  {*}$clk_outside -max $test_delay $test_inputs
set_input_delay  {*}$clk_outside -min 0.0         $test_inputs
set_output_delay {*}$clk_outside -max $test_delay $test_outputs
set_output_delay {*}$clk_outside -min 0.0         $test_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Bounds of the asynchronous inputs and of the crossings are not a grade's
# clock period: each follows from the synchronizer or handshake that uses the
# data, and 941.176 ps lies inside every derivation below at both grades
# (specification, section 6.2; budgets document, section 2.2).
set async_bound 941.176

# rst_n and reg_rst_n only reach the reset synchronizers, and mbist_mode only
# the first flop of its synchronizer, so each may change at any time; the
# bound only keeps the wire short. An asserted reset lasts at least 15 ns
# (three reg_clk periods), so 941.176 ps reaches every synchronizer well
# within it, and mbist_mode is static while a test runs.
set_max_delay $async_bound -ignore_clock_latency -from $async_inputs
# They have no edge to hold against
set_false_path -hold -from $async_inputs

# ============================================================================
# Crossings between clk and reg_clk
# ============================================================================

if {!$test_clocking} {
  # The bridge's request and acknowledge levels and the clk domain's reset
  # enter two-flop synchronizers, and the held address, write data and read
  # data are stable while their level is high. The clk side uses the held
  # word at the second clk edge after the request level reaches its first
  # synchronizer flop, so a word may trail its level by up to two clk
  # periods less setup and uncertainty: 1,588 ps at 833.333 ps, 1,804 ps at
  # 941.176 ps. The bound of 941.176 ps on every path keeps within that at
  # both grades.
  set_max_delay $async_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # Acknowledge direction: the register side uses the read word two reg_clk
  # edges (10 ns) after the acknowledge level reaches its synchronizer
  set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  # The clocks are asynchronous, so no hold relation exists
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  # Same in the acknowledge direction
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}

# ============================================================================
# Implementation mode only
# ============================================================================

if {$mode eq "implementation"} {
  # With test_mode free, clk also reaches the register port's flops through
  # the test clock mux. The host drives the port from reg_clk only, so paths
  # between its reg_clk port delays and clk never occur.
  set_false_path -from $register_inputs -to [get_clocks clk]
  # Same for the outputs of the register port
  set_false_path -from [get_clocks clk] -to $register_outputs
}
