# ============================================================================
# sram_enable.tcl : SRAM clock gate enables joined to the chip enables
# ============================================================================

# Hold repair may buffer a macro's ce_in after the branch to its clock gate,
# and the gate would then no longer be enabled by the chip enable as the
# macro receives it. Each such gate enable moves to the macro's own ce_in
# net, which costs its setup only the hold buffer's delay.
set block  [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set enable [[$inst findITerm ce_in] getNet]
  set gate   ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 75 "SRAM [$inst getName] is not clocked through a clock gate."
  }
  set pin [$gate findITerm ENA]
  if {[$pin getNet] ne $enable} {
    $pin disconnect
    $pin connect $enable
    incr joined
  }
}
utl::info FLW 76 "Joined $joined SRAM clock gate enables to their macros' chip enables."
