# ============================================================================
# eco_route.tcl : routing of the ECO's nets, and fill
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets of the change lose their wires
# ----------------------------------------------------------------------------

proc is_new {inst} {
  return [expr {[odb::dbBoolProperty_find $inst eco1_new] ne "NULL"}]
}

remove_fillers
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_new [$iterm getInst]]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
      break
    }
  }
}
utl::info FLW 631 "$rerouted nets of the change to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_ROUND)_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Cells of the change, for the records and the picture
set cell_list [open $::env(ECO_CELL_LIST) w]
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    puts $cell_list "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
  }
}
close $cell_list

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
