# ============================================================================
# tapcell.tcl : well taps, with the bank channels tapped by hand
# ============================================================================

set block      [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set halo_x     $::env(MACRO_ROWS_HALO_X)
set halo_y     $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Rows and stock taps
# ----------------------------------------------------------------------------

# Taps every 25 um, staggered row to row, keep each cell within the 30 um
# that the well rule allows. Row pieces in the 12 um bank channels are kept
# however short they are.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width 0

# ----------------------------------------------------------------------------
# Rows left without a tap
# ----------------------------------------------------------------------------

# The stock insertion passes over row pieces under about 14 um, such as those
# of the bank channels. Each such piece gets one tap in its middle, so no
# cell in it is more than half a channel from a tap on either well.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set added 0
foreach row [$block getRows] {
  set box    [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach span [dict get $taps_by_row [$box yMin]] {
      lassign $span left right
      if {$left >= [$box xMin] && $right <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {$tapped} {
    continue
  }
  set site   [[$row getSite] getWidth]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set x      [expr {[$box xMin] + (($middle - [$box xMin]) / $site) * $site}]
  set tap    [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
utl::info FLW 31 "Placed $added taps in row pieces that the stock insertion left bare."
