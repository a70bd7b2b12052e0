# ============================================================================
# lane_tree_paths.tcl : clock paths and gated branches of a lane tree
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_timing_derate -early 1.0
set_timing_derate -late  1.0

set block [ord::get_db_block]
set out   [open $::env(PATHS_REPORT) w]

proc microns {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}

proc rise {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Driver of the clock net at an input pin
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Sinks of a net, with the diameter of their box
proc net_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return "no sinks"
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  format "%d sinks, box %s x %s um" [llength $xs] [microns $width] [microns $height]
}

# ----------------------------------------------------------------------------
# Path from the clock pin to a sink
# ----------------------------------------------------------------------------

proc trace {label sink} {
  puts $::out "$label: $sink"
  set inst_name [file dirname $sink]
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  set iterm [$inst findITerm [file tail $sink]]
  set rows {}
  while {1} {
    set net    [$iterm getNet]
    set driver [driver_of $iterm]
    set at     [rise "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] x y
    lappend rows [format "  %7.1f ps  %-44s %-22s (%s, %s)  net %s: %s" $at \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[[$iterm getInst] getMaster] getName] \
      [microns $x] [microns $y] [$net getName] [net_box $net]]
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    set iterm ""
    foreach input [$driver_inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      foreach input [$driver_inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set iterm $input
          break
        }
      }
    }
    if {$iterm eq ""} {
      break
    }
  }
  foreach row [lreverse $rows] {
    puts $::out $row
  }
  puts $::out ""
}

foreach sink $::env(PATHS_SINKS) {
  trace "Path" $sink
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# Every clock gate but the SRAMs' own: its clock input's arrival, the levels
# of buffers between the gate and its registers, and their arrivals
puts $out "Gated branches (gate CLK arrival, registers min/mean/max, buffers below the gate)"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set below {}
  set times {}
  set pending [list $output]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[[$sink getMaster] getType] eq "BLOCK"} {
        lappend times [rise "[$sink getName]/clk"]
        continue
      }
      set out_pin ""
      foreach pin [$sink getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set out_pin $pin
        }
      }
      if {[string match BUF* [[$sink getMaster] getName]] && $out_pin ne ""} {
        lappend below [$sink getName]
        lappend pending [$out_pin getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend times [rise "[$sink getName]/CLK"]
      }
    }
  }
  if {[llength $times] == 0} {
    continue
  }
  set gate_at [expr {[[$inst findITerm CLK] getNet] eq "NULL" ? "open" : [format %.1f [rise "[$inst getName]/CLK"]]}]
  lassign [$inst getLocation] x y
  puts $out [format "  %-60s %-18s (%6s, %6s) CLK %6s ps  %3d sinks %6.1f %6.1f %6.1f ps  %d buffers" \
    [$inst getName] $master [microns $x] [microns $y] $gate_at [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] \
    [tcl::mathfunc::max {*}$times] [llength $below]]
}
puts $out ""

# ----------------------------------------------------------------------------
# Clock buffers by level
# ----------------------------------------------------------------------------

puts $out "Clock buffers of the tree (driver arrival, place, fanout, sink box)"
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set input  [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [format "  %-28s %-20s (%6s, %6s)  A %6.1f ps  Y %6.1f ps  %s" [$inst getName] \
    [[$inst getMaster] getName] [microns $x] [microns $y] [rise "[$inst getName]/A"] \
    [rise "[$inst getName]/Y"] [net_box [$output getNet]]]
}
close $out
