# ============================================================================
# pins.tcl : top pins on the bottom, top and left edges
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set ::top_die_top [ord::dbu_to_microns [$die yMax]]

set lane_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set lane_master [$inst getMaster]
    break
  }
}
if {$lane_master eq ""} {
  utl::error FLW 411 "No lane instance found."
}
set outline [top_outline \
  [ord::dbu_to_microns [$lane_master getWidth]] \
  [ord::dbu_to_microns [$lane_master getHeight]]]
lassign [dict get $outline spine] spine_left spine_right
lassign [dict get $outline channel] channel_low channel_high
set spine_center [expr {($spine_left + $spine_right) / 2.0}]

# Ports of a bus in ascending bit order, or one scalar port
proc top_ports {block name {low 0} {high -1}} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [list $name]
  }
  set ports {}
  for {set bit $low} {$high < 0 || $bit <= $high} {incr bit} {
    if {[$block findBTerm "$name\[$bit\]"] eq "NULL"} {
      break
    }
    lappend ports "$name\[$bit\]"
  }
  if {$ports eq {}} {
    utl::error FLW 412 "Port $name is missing."
  }
  return $ports
}

# Pins spread evenly from start to end along the left, bottom or top edge, on
# the given layers in turn. -force_to_die_boundary puts each on the nearest
# free track.
proc top_place_row {ports side start end layers} {
  set count [llength $ports]
  set step  [expr {$count > 1 ? ($end - $start) / ($count - 1.0) : 0.0}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      left   {set location [list 0 $along]}
      bottom {set location [list $along 0]}
      top    {set location [list $along $::top_die_top]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return $count
}

set placed 0

# ----------------------------------------------------------------------------
# Clock and reset
# ----------------------------------------------------------------------------

# The clock enters on the bottom edge beside the south-west corner, where the
# trunk starts along the clock strip
incr placed [top_place_row clk bottom 2.0 2.0 M5]
incr placed [top_place_row rst_n left 6.0 6.0 M4]

# ----------------------------------------------------------------------------
# Pixel ports
# ----------------------------------------------------------------------------

# Lanes 0 and 1 lie west of the spine and take bits [95:0], lanes 2 and 3
# bits [191:96], so the data pins split the same way about the spine centre
# with the beat flags between. Pins are three M5 tracks apart.
set pitch 0.144
foreach {side direction} {bottom in top out} {
  set ports [concat \
    [top_ports $block pix_${direction}_data 0 95] \
    [top_ports $block pix_${direction}_valid] \
    [top_ports $block pix_${direction}_sof] \
    [top_ports $block pix_${direction}_eol] \
    [top_ports $block pix_${direction}_data 96 191]]
  set span [expr {([llength $ports] - 1) * $pitch}]
  incr placed [top_place_row $ports $side \
    [expr {$spine_center - $span / 2.0}] [expr {$spine_center + $span / 2.0}] M5]
}

# ----------------------------------------------------------------------------
# Register port and test
# ----------------------------------------------------------------------------

# These enter on the west edge at the lane channel, which carries them to the
# spine between the two left-hand lanes, on M4 and M6 in turn
set ports {}
foreach name {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
              test_mode scan_en mbist_mode mbist_done mbist_fail scan_in scan_out} {
  lappend ports {*}[top_ports $block $name]
}
incr placed [top_place_row $ports left [expr {$channel_low + 0.5}] [expr {$channel_high - 0.5}] {M4 M6}]

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# A signal port left out above would be placed at random by the flow, and
# none may reach the east edge, which abuts the sensor interface
set total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr total
  set box [$bterm getBBox]
  if {[ord::dbu_to_microns [$box xMax]] >= $die_right - 0.001} {
    utl::error FLW 413 "Pin [$bterm getName] lies on the east edge."
  }
}
if {$placed != $total} {
  utl::error FLW 414 "Placed $placed of $total signal pins."
}
utl::info FLW 415 "Placed $placed top pins."
