# ============================================================================
# leakage.tcl : leakage power of a final netlist at one corner
# ============================================================================

foreach library $::env(LEAKAGE_LIBS) {
  read_liberty $library
}
foreach netlist $::env(LEAKAGE_NETLIST) {
  read_verilog $netlist
}
link_design $::env(LEAKAGE_TOP)

# Leakage does not depend on activity, so the default activity serves
set total [sta::design_power [sta::cmd_scene]]
set leakage [lindex $total 2]
if {![string is double -strict $leakage] || $leakage <= 0.0} {
  error "leakage: no leakage figure for $::env(LEAKAGE_TOP) ('$total')"
}
puts [format "leakage: %s %.3f mW" $::env(LEAKAGE_TOP) [expr {$leakage * 1e3}]]
