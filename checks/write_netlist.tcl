# ============================================================================
# write_netlist.tcl : gate-level netlist of one stage's database
# ============================================================================

read_db $::env(NETLIST_DB)

# Taps, fillers and decaps have no function
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
