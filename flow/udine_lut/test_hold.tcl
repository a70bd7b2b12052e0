# ============================================================================
# test_hold.tcl : hold repair of test-mode port paths
# ============================================================================

# The layout flow times the implementation mode, in which the register port
# belongs to reg_clk alone. In shift and capture the port is timed on clk,
# against that domain's registers behind the test clock mux, whose tree is
# deeper than the mean's. This session reads the capture constraints alone
# and pads those paths for hold, with a margin for the routed wires.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::env(SDC_MODE) capture
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Only the register port's paths are repaired here. All other paths are the
# implementation mode's, and padding them again would cost setup slack. The
# scan inputs, whose chains may start on a register of the reg_clk side, are
# left to their own round on the routed top (eco_hold.tcl, 15 ps on extracted
# wires). Padded here to 20 ps on estimated wires, scan_in[25] took six
# buffers and missed its 941.176 ps bound in func by 7.8 ps at SS.
set repaired_ports {^reg_(req|we|addr|wdata|ack|rdata)}
set other_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![regexp $repaired_ports $name] && $name ni {clk reg_clk}} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {![regexp $repaired_ports [get_full_name $port]]} {
    lappend other_outputs $port
  }
}
set_false_path -hold -from $other_inputs
set_false_path -hold -to $other_outputs
set_false_path -hold -from [all_registers -clock_pins] -to [all_registers -data_pins]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -min
repair_timing -hold -hold_margin $::env(TEST_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_cts.odb
