# ============================================================================
# stage_paths.tcl : worst setup path to each endpoint below a slack bound
# ============================================================================
#
# Reads a sign-off run's final database and slow-corner parasitics, applies
# the constraints of one mode at the grade that CLK_PERIOD_PS gives, and
# writes one line per endpoint whose worst setup slack lies below
# PATHS_SLACK_MAX (ns): slack, startpoint, endpoint, tab-separated. The
# classification by stage is done by runs/stage_paths.py.

foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}

set out [open $::env(PATHS_OUT) w]
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $::env(PATHS_SLACK_MAX)]
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  puts $out [format "%.4f\t%s\t%s" [get_property $path_end slack] $start $end]
}
close $out
puts "stage_paths: [llength $ends] endpoints below $::env(PATHS_SLACK_MAX) ns"
