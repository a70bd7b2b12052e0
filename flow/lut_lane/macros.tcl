# ============================================================================
# macros.tcl : sixteen lattice SRAMs in four columns
# ============================================================================

# The lane is drawn as the left-hand lane, with the spine beyond its east
# edge. From the west edge inwards: column 1 with pins east, a bank channel,
# column 2 with pins west, column 3 back to back with it and pins east, the
# second bank channel, column 4 with pins west, then the logic region.
# fakeram_256x64 has its pins on its west edge, so R0 faces west and MY east.

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_low  [ord::dbu_to_microns [$core yMin]]
set channel   $::env(LANE_CHANNEL_WIDTH)

# ----------------------------------------------------------------------------
# SRAMs by bank and half
# ----------------------------------------------------------------------------

# SRAM s = 2b + h, where b is the bank and h the half (address bit 8)
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+).*half[^0-9]*([0-9]+)} $name -> bank half]} {
    utl::error FLW 1 "SRAM $name is not named by bank and half."
  }
  dict set srams [expr {2 * $bank + $half}] $inst
}
if {[dict size $srams] != 16} {
  utl::error FLW 2 "Found [dict size $srams] SRAMs, not 16."
}

set master [[dict get $srams 0] getMaster]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Each channel serves the four banks of the two columns that face it, so a
# bank's two halves and their half select stay together: banks 0 to 3 on the
# west channel, 4 to 7 on the east one
set column_left [list \
  $core_left \
  [expr {$core_left + $width + $channel}] \
  [expr {$core_left + 2 * $width + $channel}] \
  [expr {$core_left + 3 * $width + 2 * $channel}]]
set column_orient {MY R0 MY R0}

# Columns stand flush with the west and south core edges, so no short rows
# are left between a macro and the edge. place_macro then lifts them by half
# an M4 pitch (24 nm), which puts the macro pins on the M4 tracks; without
# that the router finds no access point on any of them.
# Macros in a column stand two M4 pitches apart. Abutted, the lowest pin of
# each macro lies 48 nm from the M4 obstruction of the one below it, where
# the wide-metal spacing asks for 72 nm, and the router cannot close there.
set row_gap 0.096

dict for {sram inst} $srams {
  set column [expr {$sram / 4}]
  set row    [expr {$sram % 4}]
  set x      [lindex $column_left $column]
  set y      [expr {$core_low + $row * ($height + $row_gap)}]
  place_macro -macro_name [$inst getName] \
    -location [list $x $y] \
    -orientation [lindex $column_orient $column]
  $inst setPlacementStatus FIRM
}

set logic_left [expr {[lindex $column_left 3] + $width}]
utl::info FLW 3 "SRAM columns end at x = $logic_left um; the logic region lies east of it."
