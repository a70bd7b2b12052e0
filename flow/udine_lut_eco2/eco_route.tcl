# ============================================================================
# eco_route.tcl : routing of the touched nets, every other wire held
# ============================================================================

# The router moves neighbouring wires and the clock trunks even when they are
# FIXED or dont_touch. In this scratch session every net that the ECO does
# not touch therefore becomes a special net, its wiring drawn again as
# special shapes, so that the router can only route around it. The session
# is read from the DEF, because the database of the flow stops on it.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_INPUT_DEF)

set block [ord::get_db_block]

set touched [dict create]
set stream [open $::env(ECO_NETS)]
while {[gets $stream line] >= 0} {
  dict set touched [lindex $line 0] 1
}
close $stream

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------

set held 0
set shapes_held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes_held
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 721 "$held nets held as $shapes_held special shapes, [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Routing on M2 to M4, pins reached from M1
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -droute_end_iter 64 \
  -output_drc [file rootname $::env(ECO_OUTPUT_DEF)]_drc.rpt -verbose 1

write_def $::env(ECO_OUTPUT_DEF)
