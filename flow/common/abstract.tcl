# ============================================================================
# abstract.tcl : LEF or one corner's Liberty view of a block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# ----------------------------------------------------------------------------
# Timing view of the one corner loaded
# ----------------------------------------------------------------------------

# The clock port's driving cell would be counted into every arc of the
# model, so set_driving_cell is dropped while the constraints are read.
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold at the top. A routed block is read with
# its extracted parasitics and its built tree.
if {[info exists ::env(VIEW_LIB)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
  }

  set ::env(SDC_MODE) func
  rename set_driving_cell set_driving_cell_as_given
  proc set_driving_cell {args} {}
  read_sdc $::env(VIEW_SDC)
  rename set_driving_cell {}
  rename set_driving_cell_as_given set_driving_cell

  if {[info exists ::env(VIEW_SPEF)]} {
    set_propagated_clock [all_clocks]
  } else {
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]

  set view [file rootname [file tail $::env(VIEW_LIB)]]
  write_timing_model -library_name $view -corner [lindex $::env(CORNERS) 0] $::env(VIEW_LIB)
}
