# ============================================================================
# outline.tcl : top die, core and lane sites from the lane size
# ============================================================================

# Sourced by the floorplan hooks, and run by tclsh from config.mk as
#   tclsh outline.tcl die|core LANE_LEF
# with the TOP_* settings in the environment.

# ASAP7 placement site, row height and M4 track pitch, in um
set ::top_site_width 0.054
set ::top_row_height 0.27
set ::top_pin_pitch  0.048

proc top_snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc top_snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# A lane's height on the row grid and, so that its M4 pins meet the top's
# M4 tracks, on a multiple of the track pitch: every 2.16 um
proc top_lane_height {margin limit} {
  set y [expr {$margin + [top_snap_down [expr {$limit - $margin}] $::top_row_height]}]
  while {abs($y / $::top_pin_pitch - round($y / $::top_pin_pitch)) > 1e-6} {
    set y [expr {$y - $::top_row_height}]
  }
  return $y
}

# Lanes 0 and 1 stand on the left of the spine, 2 and 3 on the right and
# mirrored, so that all lane pins face the spine. The left lanes are flush
# with the west core edge and the top lanes with the north one. The clock
# strip lies under the lower lanes, the lane channel between the rows.
proc top_outline {lane_width lane_height} {
  set margin  $::env(TOP_CORE_MARGIN)
  set spine   $::env(TOP_SPINE_WIDTH)
  set strip   $::env(TOP_CLOCK_STRIP)
  set channel $::env(TOP_LANE_CHANNEL)
  set site    $::top_site_width
  set row     $::top_row_height

  set left_x  $margin
  set right_x [expr {$margin + [top_snap_down [expr {$lane_width + $spine}] $site]}]
  set low_y   [top_lane_height $margin $strip]
  set high_y  [top_lane_height $margin [expr {$low_y + $lane_height + $channel}]]

  set core_width  [top_snap_up [expr {$right_x - $margin + $lane_width}] $site]
  set core_height [top_snap_up [expr {$high_y - $margin + $lane_height}] $row]
  set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  set die  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

  dict create \
    die     $die \
    core    $core \
    lanes   [list \
              u_lane0 [list $left_x  $low_y  R0] \
              u_lane1 [list $left_x  $high_y R0] \
              u_lane2 [list $right_x $low_y  MY] \
              u_lane3 [list $right_x $high_y MY]] \
    spine   [list [expr {$left_x + $lane_width}] $right_x] \
    channel [list [expr {$low_y + $lane_height}] $high_y] \
    strip   [list 0 $low_y]
}

# ----------------------------------------------------------------------------
# Die and core for the flow's settings
# ----------------------------------------------------------------------------

if {[info exists ::argv0] && [file tail $::argv0] eq "outline.tcl"} {
  lassign $::argv what lef
  set stream [open $lef]
  set text [read $stream]
  close $stream
  if {![regexp {MACRO\s+lut_lane\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    puts stderr "outline.tcl: no size of lut_lane in $lef"
    exit 1
  }
  set outline [top_outline $width $height]
  puts [join [lmap value [dict get $outline $what] {format %.3f $value}] " "]
}
