# ============================================================================
# check_sdc.tcl : hand-off SDC read alone on the netlist
# ============================================================================

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Every message after this line counts against the SDC.
puts "handoff: reading $::env(HANDOFF_CHECK_SDC)"
read_sdc $::env(HANDOFF_CHECK_SDC)

set clock_count [llength [all_clocks]]
if {$clock_count == 0} {
  puts "handoff: ERROR the SDC creates no clock"
  exit 1
}
puts "handoff: read $clock_count clocks from $::env(HANDOFF_CHECK_SDC)"
