# ============================================================================
# spare_list.tcl : list of a layout's spare cells
# ============================================================================

# One line a spare cell: its group and region from the properties that
# spares.tcl set, master, lower-left corner and the layers a metal-only fix
# may use (SPARE_LAYERS)
proc spare_list_write {path} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    set group [odb::dbStringProperty_find $inst spare_group]
    if {$group eq "NULL"} {
      continue
    }
    set region   [[odb::dbStringProperty_find $inst spare_region] getValue]
    set function [[odb::dbStringProperty_find $inst spare_function] getValue]
    lassign [$inst getLocation] x y
    lappend lines [format "%-28s %-20s %-10s %-6s %-22s %9.3f %9.3f %-3s %d %s" \
      [$inst getName] [$group getValue] $region $function [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] \
      [$inst isDoNotTouch] $::env(SPARE_LAYERS)]
  }
  if {[llength $lines] == 0} {
    utl::error FLW 711 "The layout holds no spare cell."
  }

  set stream [open $path w]
  puts $stream "# Spare cells of [$block getName], written by flow/common/spare_list.tcl"
  puts $stream "# instance group region function master x_um y_um orient dont_touch layers"
  puts $stream [join [lsort $lines] \n]
  close $stream
  utl::info FLW 712 "[llength $lines] spare cells listed in $path."
}

# Run as a stage script, on the stage database
if {[info exists ::env(SPARE_LIST_DB)]} {
  read_db $::env(SPARE_LIST_DB)
  spare_list_write $::env(SPARE_LIST)
}
