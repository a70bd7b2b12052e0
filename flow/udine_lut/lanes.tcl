# ============================================================================
# lanes.tcl : four lane partitions around the spine
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Lane instances and size
# ----------------------------------------------------------------------------

set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set lanes [$inst getName] $inst
  }
}
if {[lsort [dict keys $lanes]] ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  utl::error FLW 401 "Expected the blocks u_lane0 to u_lane3, found: [dict keys $lanes]"
}

set master [[dict get $lanes u_lane0] getMaster]
set lane_width  [ord::dbu_to_microns [$master getWidth]]
set lane_height [ord::dbu_to_microns [$master getHeight]]
set outline [top_outline $lane_width $lane_height]

# The die was sized by config.mk from the lane LEF; a different LEF in the
# database would leave the lanes off the core
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  format %.3f [ord::dbu_to_microns $value]
}]
set planned [lmap value [dict get $outline core] {format %.3f $value}]
if {$core_box ne $planned} {
  utl::error FLW 402 "Core $core_box differs from $planned, derived from a $lane_width x $lane_height um lane."
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The right-hand lanes are mirrored about their vertical axis, which keeps
# every pin at its height, so facing pins line up across the spine. The
# placed lanes are locked.
dict for {name site} [dict get $outline lanes] {
  lassign $site x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [dict get $lanes $name]
  set box [$inst getBBox]
  utl::info FLW 403 [format "%-8s %-3s at (%8.3f, %8.3f)" $name $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  if {abs([ord::dbu_to_microns [$box xMin]] - $x) > 0.001
      || abs([ord::dbu_to_microns [$box yMin]] - $y) > 0.001} {
    utl::error FLW 404 "$name was moved off its site ($x, $y)."
  }
}

lassign [dict get $outline spine] spine_left spine_right
lassign [dict get $outline channel] channel_low channel_high
utl::info FLW 405 [format "Spine %.3f um, lane channel %.3f um, clock strip %.3f um" \
  [expr {$spine_right - $spine_left}] [expr {$channel_high - $channel_low}] \
  [lindex [dict get $outline strip] 1]]
