# ============================================================================
# test_inputs_low.tcl : test inputs held as in functional modes
# ============================================================================

# Placement and its repairs time the functional period, where test_mode and
# scan_en are low in both func and mbist. Shift and capture run at 10 ns, so
# the scan enable tree has ten times the time there, and the hold of shift
# paths is repaired with the clock tree, where these inputs are free again.
set_case_analysis 0 [get_ports {test_mode scan_en}]
