# ============================================================================
# grid_resistance.tcl : lane supply grid resistance under a uniform load
# ============================================================================

# Every standard cell draws current in proportion to its area and the SRAMs
# draw none, so the figure judges the grid from the M6 pins down to the rails
# alone and does not move with the workload or the placement. The M6 pins
# are the sources, as on the top's M7 grid.

foreach library $::env(GRID_LIBERTY) {
  read_liberty $library
}
read_db $::env(GRID_DB)

set block      [ord::get_db_block]
set supply     0.7
set load_watts $::env(GRID_LOAD_W)
set worst_limit $::env(GRID_LIMIT_WORST_OHM)
set mean_limit  $::env(GRID_LIMIT_MEAN_OHM)

# ----------------------------------------------------------------------------
# Uniform load
# ----------------------------------------------------------------------------

set cells {}
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getITerms] eq ""} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lappend cells $inst $cell_area
  set area [expr {$area + $cell_area}]
}
foreach inst [$block getInsts] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}
foreach {inst cell_area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load_watts * $cell_area / $area}]
}

# ----------------------------------------------------------------------------
# Solve each rail
# ----------------------------------------------------------------------------

set current [expr {$load_watts / $supply}]
set failed  0
foreach {net level} {VDD power VSS ground} {
  set voltage [expr {$level eq "power" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set stem [file join $::env(GRID_OUT) $net]
  analyze_power_grid -net $net -source_type FULL -voltage_file $stem.voltage.csv

  set stream [open $stem.voltage.csv]
  gets $stream
  set worst 0.0
  set sum   0.0
  set count 0
  while {[gets $stream line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $voltage)}]
    set worst [expr {max($worst, $drop)}]
    set sum [expr {$sum + $drop}]
    incr count
  }
  close $stream
  if {$count == 0} {
    puts "grid_resistance: FAIL, no node voltages for $net"
    exit 1
  }
  set worst_ohm [expr {$worst / $current}]
  set mean_ohm  [expr {$sum / $count / $current}]
  puts [format "grid_resistance: %s worst %.4f ohm mean %.4f ohm over %d nodes, %.1f mA into %d cells" \
    $net $worst_ohm $mean_ohm $count [expr {1000 * $current}] [expr {[llength $cells] / 2}]]
  foreach {kind value limit} [list worst $worst_ohm $worst_limit mean $mean_ohm $mean_limit] {
    if {$value > $limit} {
      puts [format "grid_resistance: %s %s %.4f ohm is over the limit of %.4f ohm" $net $kind $value $limit]
      set failed 1
    }
  }
}
puts "grid_resistance: [expr {$failed ? {FAIL} : {PASS}}]"
