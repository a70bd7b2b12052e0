# ============================================================================
# proof_netlist.tcl : netlist of a stage for the equivalence proof
# ============================================================================

# Scan outputs carry the chains, which the RTL ties low, so their ports are
# taken off this copy. Well taps have no function.
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(PROOF_NETLIST)
