# ============================================================================
# eco_patch.tcl : spare cells joined to release 2.1's nets
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins moved to their new nets
# ----------------------------------------------------------------------------

set touched [dict create]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}

set stream [open $::env(ECO_CONNECTIONS)]
set moved 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 701 "No instance $inst_name in the start."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 702 "$inst_name has no pin $pin_name."
  }

  # Spare cells and their tie nets are dont_touch, against repair; the flag
  # is kept on them once the pin has moved
  set old [$iterm getNet]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set net_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_kept
  }

  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $net_name]} {
      utl::error FLW 703 "No net $net_name in the start; only eco2_* nets are new."
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $inst_kept
  dict set touched $net_name 1
  incr moved
}
close $stream
utl::info FLW 704 "$moved pins moved, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Base layers unchanged
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set now "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  if {![dict exists $placed_before [$inst getName]] || [dict get $placed_before [$inst getName]] ne $now} {
    utl::error FLW 705 "[$inst getName] changed in place or master."
  }
}
if {[llength [$block getInsts]] != [dict size $placed_before]} {
  utl::error FLW 706 "The number of instances changed."
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Every touched net loses its wires. The router may not reach above M4, so a
# touched net that is wired on a higher layer would change a held mask. A
# net in the trim list keeps its wires here, and trim_def.py takes off only
# the listed shapes that reached the pins it lost.
set trimmed [dict create]
set stream [open $::env(ECO_TRIMS)]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*(#|$)} $line]} {
    dict set trimmed [lindex $line 0] 1
  }
}
close $stream

set held_layers {M5 M6 M7 M8 M9}
set list [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[dict exists $trimmed $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $held_layers} {
        utl::error FLW 707 "Net $name is wired on $layer, above the rerouted layers."
      }
    }
    odb::dbWire_destroy $wire
  }
  puts $list "$name [llength [$net getITerms]]"
}
close $list
foreach name [dict keys $trimmed] {
  if {![dict exists $touched $name]} {
    utl::error FLW 708 "Net $name is in the trim list but lost no pin."
  }
}

write_db $::env(RESULTS_DIR)/1_patch.odb
write_def $::env(RESULTS_DIR)/1_patch.def
