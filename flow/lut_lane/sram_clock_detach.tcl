# ============================================================================
# sram_clock_detach.tcl : SRAM clock pins off the clock net
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# far ahead of the registers. Their clock pins leave the net here and are
# hung on the register tree once it is built (sram_clock_attach.tcl).
set block    [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  [$inst findITerm clk] disconnect
  incr detached
}
utl::info FLW 51 "Took the clock pins of $detached SRAMs off the clock net."

# Clock wires are estimated as M5, where the trunks run
set_wire_rc -clock -layer M5
