# ============================================================================
# pdn.tcl : lane supply grid from M1 rails to M6 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails follow the rows on M1 and M2. Straps on M5 and M6 run over the
# whole lane, macros included, and the M6 straps are the block's supply pins
# for the top's M7 grid. M5 takes the width table's 0.216 um step, which
# halves the strap and cut resistance between the M6 pins and the rail vias.
set m5_width   0.216
set m5_spacing 0.072
set m5_pitch   5.4
set m5_offset  0.3
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  0.513

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# The SRAM clock buffers and input drivers gather at the ends of the bank
# channel rows, where the macro pins face the channel, and the nearest
# regular strap can lie 2 to 4 um along the rail. Each channel gets a strap
# pair just inside each end of its rows.
set block      [ord::get_db_block]
set core_left  [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set halo       $::env(MACRO_ROWS_HALO_X)
set edge_inset 0.1
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set spans [lsort -real -index 0 [lsort -unique $spans]]
set reach [lindex $spans 0 1]
set channel_count 0
foreach span [lrange $spans 1 end] {
  lassign $span low high
  if {$low - $reach > 1.0} {
    set pair [expr {2 * $m5_width + $m5_spacing}]
    foreach x [list [expr {$reach + $halo + $edge_inset}] [expr {$low - $halo - $edge_inset - $pair}]] {
      add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
        -pitch $m5_pitch -offset [expr {$x - $core_left}] -number_of_straps 1
    }
    incr channel_count
  }
  set reach [expr {max($reach, $high)}]
}
if {$channel_count != 2} {
  utl::error FLW 731 "Found $channel_count bank channels, not 2."
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply is a set of M4 stripes across the macro, which the M5
# straps above it cross and join. Under a 0.216 um strap the generated via
# takes an M4 plate as high as the stripe, 0.096 um, an even multiple of the
# M4 width that the deck flags (M4.W.3) wherever the macro is a black box.
# The kit's own VIA45 in one row keeps the plate one M4 width high.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5} -fixed_vias {VIA45} -max_rows 1
