# ============================================================================
# spare_plan.tcl : places of the lane's spare groups
# ============================================================================

# Bank channels, one group in each half
set core    [$::block getCoreArea]
set middle  [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter [expr {([$core yMax] - [$core yMin]) / 4}]
set channels [spare_macro_channels]
if {[llength $channels] != 2} {
  utl::error FLW 721 "Found [llength $channels] bank channels, not 2."
}
foreach channel $channels side {west east} {
  set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  spare_group channel_${side}_low  channel [list $x [expr {$middle - $quarter}]]
  spare_group channel_${side}_high channel [list $x [expr {$middle + $quarter}]]
}

# Two beside each datapath unit and each pixel register
foreach {region patterns} {
  search   {g_channel*.u_search.*}
  fraction {g_channel*.u_fraction.*}
  corner   {u_corner.*}
  interp   {u_interp.*}
  input    {pixel_s1*}
  output   {pix_out_data*}
} {
  foreach point [spare_halves [spare_cells $patterns]] index {0 1} {
    spare_group ${region}_$index $region $point
  }
}
