# ============================================================================
# spare_plan.tcl : places of the top's spare groups
# ============================================================================

# Spine, between the lane columns, at three heights
set core     [$::block getCoreArea]
set channels [spare_macro_channels]
if {[llength $channels] != 1} {
  utl::error FLW 722 "Found [llength $channels] gaps between the lane columns, not 1."
}
set x [expr {([lindex $channels 0 0] + [lindex $channels 0 1]) / 2}]
foreach index {0 1 2} {
  set y [expr {[$core yMin] + ($index + 1) * ([$core yMax] - [$core yMin]) / 4}]
  spare_group spine_$index spine [list $x $y]
}

# One beside each unit, at the unit's register nearest its mean point. The
# input register and the frame counts lie far apart, so their mean point
# falls between them.
proc spare_beside {patterns} {
  set cells [spare_cells $patterns]
  lassign [spare_mean $cells] x y
  set nearest [lindex $cells 0]
  set distance inf
  foreach inst $cells {
    lassign [spare_center $inst] cx cy
    if {hypot($cx - $x, $cy - $y) < $distance} {
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      set nearest $inst
    }
  }
  return [spare_center $nearest]
}

foreach {region patterns} {
  registers {u_reg_file.* u_bridge_host.* u_bridge_core.*}
  download  {u_download.*}
  mbist     {u_mbist.*}
  input     {in_data* in_valid* in_sof* in_eol* u_frame_stats.*}
  output    {pix_out_*}
} {
  spare_group $region $region [spare_beside $patterns]
}
