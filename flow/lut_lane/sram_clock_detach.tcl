# ============================================================================
# sram_clock_detach.tcl : SRAM clock gates off the clock net
# ============================================================================

# The tree builder would balance each SRAM's clock gate with the registers,
# and the macro behind it would then be clocked a gate delay late. The gate
# of each SRAM leaves the net here, its output still driving the macro, and
# is hung on the register tree once it is built (sram_clock_attach.tcl), so
# that the gate's own delay lies inside the SRAM's clock lead.
set block    [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set net  [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 52 "SRAM $name has no clock net."
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 53 "SRAM $name is not clocked through a clock gate."
  }
  [$gate findITerm CLK] disconnect
  incr detached
}
utl::info FLW 51 "Took the clock gates of $detached SRAMs off the clock net."

# Clock wires are estimated as M5, where the trunks run
set_wire_rc -clock -layer M5
