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

# One beside each unit
foreach {region patterns} {
  registers {u_reg_file.* u_bridge_host.* u_bridge_core.*}
  download  {u_download.*}
  mbist     {u_mbist.*}
  input     {in_data* in_valid* in_sof* in_eol* u_frame_stats.*}
  output    {pix_out_*}
} {
  spare_group $region $region [spare_mean [spare_cells $patterns]]
}
