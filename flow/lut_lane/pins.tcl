# ============================================================================
# pins.tcl : lane pins in a fixed order on the spine edge
# ============================================================================

# Every pin lies on the east edge, which faces the spine. The right-hand
# lanes are this block mirrored (MY), which keeps each pin's height, so the
# order below holds on both sides of the spine.

set block    [ord::get_db_block]
set die      [$block getDieArea]
set edge     [ord::dbu_to_microns [$die xMax]]
set die_high [ord::dbu_to_microns [$die yMax]]

# Pins sit on M4 tracks (offset 0.012 um, pitch 0.048 um)
set pin_layer    M4
set track_offset 0.012
set track_pitch  0.048

proc on_track {y offset pitch} {
  expr {$offset + round(($y - $offset) / $pitch) * $pitch}
}

# Ports of one bus in ascending bit order, or one scalar port
proc ports_of {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  if {$bits eq {}} {
    utl::error FLW 21 "Port $name is missing."
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# ----------------------------------------------------------------------------
# Pin order, bottom to top
# ----------------------------------------------------------------------------

# Each band is a share of the die height. Pixel inputs and the download bus
# feed the search, tables and fraction in the lower half, the clock pin is
# at the middle, and the pixel outputs leave the interpolator in the upper
# half. Test pins stand between, beside the clock.
set bands {
  {0.030 0.250 {pix_in_valid pix_in_sof pix_in_eol pix_in_data}}
  {0.260 0.460 {dl_valid dl_sel dl_addr dl_data}}
  {0.470 0.495 {rst_n test_mode scan_en scan_in}}
  {0.500 0.500 {clk}}
  {0.505 0.530 {scan_out}}
  {0.540 0.630 {bist_sel bist_ce bist_we bist_addr bist_data bist_cmp bist_clear bist_fail}}
  {0.640 0.970 {pix_out_valid pix_out_sof pix_out_eol pix_out_data}}
}

set placed 0
foreach band $bands {
  lassign $band low high names
  set ports {}
  foreach name $names {
    lappend ports {*}[ports_of $block $name]
  }
  set count [llength $ports]
  set step  [expr {$count > 1 ? ($high - $low) * $die_high / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set y [on_track [expr {$low * $die_high + $index * $step}] $track_offset $track_pitch]
    place_pin -pin_name $port -layer $pin_layer -location [list $edge $y] -force_to_die_boundary
    incr index
  }
  incr placed $count
}

# A port left out of the bands would be placed at random by the flow
set total 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
    incr total
  }
}
if {$placed != $total} {
  utl::error FLW 22 "Placed $placed of $total signal pins."
}
