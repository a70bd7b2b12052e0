# ============================================================================
# write_sdc.tcl : one mode's constraints resolved on the routed layout
# ============================================================================

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Parasitics and built tree
# ----------------------------------------------------------------------------

# The SPEF is read ahead of the constraints, because the port delays take
# the register nearest the mean clock arrival as their reference pin while
# the constraints are read.
puts "handoff: reading $::env(HANDOFF_SPEF)"
source $::env(HANDOFF_RC)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set ::env(SDC_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_MODE) constraints of [current_design], [llength [all_clocks]] clocks"
