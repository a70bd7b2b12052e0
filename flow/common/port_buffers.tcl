# ============================================================================
# port_buffers.tcl : a buffer on each output that a register drives
# ============================================================================

# The flow buffers the ports before the scan chains are stitched, and the
# chain ends then drive their scan outputs straight from a flop. Each output
# whose driver is not a buffer or an inverter gets a buffer of its own, so
# that every port sees a buffer, as sign-off asks.
set block  [ord::get_db_block]
set buffer $::env(PORT_BUFFER_CELL)
set added  0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell $buffer \
      -buffer_name port_buffer_$added -net_name port_net_$added \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr added
  }
}
utl::info FLW 14 "Put a buffer on $added output ports that a register drove."
