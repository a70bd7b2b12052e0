# ============================================================================
# flat_design.tcl : both levels linked flat for timing
# ============================================================================
#
# Sourced by flat_timing.tcl and clock_tree.tcl, from the project's root.

foreach name {FLAT_CORNER FLAT_MODE FLAT_LANE_NETLIST FLAT_TOP_NETLIST FLAT_LANE_SPEF FLAT_TOP_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {FLAT_LANE_NETLIST FLAT_TOP_NETLIST FLAT_LANE_SPEF FLAT_TOP_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)

# ============================================================================
# Libraries of the corner
# ============================================================================

set corner_tags {slow SS fast FF typ TT}
if {![dict exists $corner_tags $corner]} {
  error "FLAT_CORNER is '$corner', not one of [dict keys $corner_tags]"
}
set tag         [dict get $corner_tags $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach flavour {R L SL} {
  foreach library [list AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
                        INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
                        OA_${flavour}VT_${tag}_nldm_211120.lib.gz \
                        SEQ_${flavour}VT_${tag}_nldm_220123.lib \
                        SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$library
  }
}

# The SRAM has a typical view only, which serves every corner
read_liberty $library_dir/fakeram_256x64.lib

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design udine_lut

set lanes [get_cells -filter "ref_name == lut_lane" *]
if {[llength $lanes] != 4} {
  error "found [llength $lanes] lut_lane instances, not 4"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# ============================================================================
# Constraints of the mode, behind the clock tree
# ============================================================================

set ::env(SDC_MODE)   $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
