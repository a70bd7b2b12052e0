# ============================================================================
# place_repair.tcl : setup repair of the placed block
# ============================================================================

source $::env(COMMON_FLOW)/test_inputs_low.tcl
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(PLACE_SETUP_MARGIN)

detailed_placement
optimize_mirroring
utl::info FLW 41 "Placement violations after repair: [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max
report_tns
