# ============================================================================
# sram_gates.tcl : clock gate of every SRAM macro in the lane
# ============================================================================
#
# Run in the layout tool, from the project's root:
#   CHECK_CONFIG=flow/lut_lane/config.mk CHECK_LAYOUT=LANE.odb|LANE.def \
#     LAYOUT_TOOL -exit checks/sram_gates.tcl
# With CHECK_BYPASS=1 the clock pin of the first macro is first moved past
# its gate onto the gate's clock net, in memory only, and the run passes
# only if the check then fails on that macro.

set macro_master fakeram_256x64
set macro_count  16

# ============================================================================
# Results
# ============================================================================

set ::failures {}

proc result {macro item figure pass} {
  puts [format "%-36s %-10s %-70s %s" $macro $item $figure [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    lappend ::failures [list $macro $item]
  }
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB[0-9])} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return ""
}

# From a net back to an input port through repeaters alone. Returns the
# buffers and inverters passed, or an error naming what stands in the way.
# Placement's timing repair splits the test_mode net with inverter pairs,
# so inverters are taken where allowed, in even numbers only.
proc trace_to_port {net port allow_inverters} {
  set buffers   0
  set inverters 0
  while {$buffers + $inverters < 64} {
    if {$net eq "NULL"} {
      error "no net after [expr {$buffers + $inverters}] repeaters"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$bterm getName] ne $port} {
          error "reaches port [$bterm getName], not $port"
        }
        if {$inverters % 2} {
          error "reaches $port through $inverters inverters, an odd number"
        }
        return [list $buffers $inverters]
      }
    }
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $drivers] != 1} {
      error "net [plain_name $net] has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    set kind [repeater_kind $inst]
    if {$kind eq "buffer"} {
      incr buffers
    } elseif {$kind eq "inverter" && $allow_inverters} {
      incr inverters
    } else {
      error "net [plain_name $net] driven by [plain_name $inst] ([[$inst getMaster] getName])"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      error "repeater [plain_name $inst] has no input"
    }
    set net [$input getNet]
  }
  error "more than 64 repeaters"
}

# Buffers from one net back to another, or an empty list where the second
# is not reached through buffers alone
proc buffers_between {net source} {
  set buffers {}
  while {$net ne "NULL" && [$net getId] != [$source getId] && [llength $buffers] < 16} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [repeater_kind $driver] ne "buffer"} {
      return {}
    }
    lappend buffers [plain_name $driver]
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  expr {$net ne "NULL" && [$net getId] == [$source getId] ? $buffers : {}}
}

# The clock gate alone on the macro's clock net, or an error
proc macro_gate {macro} {
  set net [[$macro findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "clk pin unconnected"
  }
  set pins [llength [$net getITerms]]
  set ports [llength [$net getBTerms]]
  set drivers [lmap bterm [$net getBTerms] {format "port %s" [$bterm getName]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
  if {$pins != 2 || $ports != 0} {
    error "net [plain_name $net] has $pins pins and $ports ports, driven by [join $drivers {, }]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $macro} {
      set gate [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
    }
  }
  if {![regexp {^ICG} [[$gate getMaster] getName]] || $pin ne "GCLK"} {
    error "clk driven by [plain_name $gate]/$pin ([[$gate getMaster] getName])"
  }
  return $gate
}

# ============================================================================
# Settings and layout
# ============================================================================

proc read_settings {config names} {
  set targets [lmap name $names {format print-%s $name}]
  set text [exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=[file normalize $config] {*}$targets 2>@1]
  set settings [dict create]
  foreach line [split $text \n] {
    if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  foreach name $names {
    if {![dict exists $settings $name]} {
      error "setting $name not printed by the flow"
    }
  }
  return $settings
}

if {[catch {
  set layout $::env(CHECK_LAYOUT)
  set bypass [expr {[info exists ::env(CHECK_BYPASS)] && $::env(CHECK_BYPASS) eq "1"}]
  if {![file readable $layout]} {
    error "cannot read $layout"
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    set settings [read_settings $::env(CHECK_CONFIG) {TECH_LEF SC_LEF ADDITIONAL_LEFS}]
    foreach lef [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] \
                   [dict get $settings ADDITIONAL_LEFS]] {
      read_lef $lef
    }
    read_def $layout
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne "lut_lane"} {
    error "$layout holds no block named lut_lane"
  }
  foreach port {clk test_mode} {
    if {[$block findBTerm $port] eq "NULL"} {
      error "$layout has no port $port"
    }
  }
} message]} {
  puts "sram_gates: cannot read the layout: $message"
  puts "sram_gates: FAIL"
  exit 2
}

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set inst
  }]]

# ============================================================================
# Bypassed gate, for the negative case
# ============================================================================

# The macro's clock pin goes onto the net of its gate's clock input, as a
# flow step that lost the gate would leave it; the gate then drives nothing
if {$bypass} {
  if {[catch {
    set victim [lindex $macros 0]
    if {$victim eq ""} {
      error "no $macro_master instance"
    }
    set gate [macro_gate $victim]
    set tree_net [[$gate findITerm CLK] getNet]
    if {$tree_net eq "NULL"} {
      error "gate [plain_name $gate] has no clock net"
    }
    [$victim findITerm clk] disconnect
    [$victim findITerm clk] connect $tree_net
  } message]} {
    puts "sram_gates: cannot bypass a gate: $message"
    puts "sram_gates: FAIL"
    exit 2
  }
  set victim_name [regsub {\.u_macro$} [plain_name $victim] {}]
  puts "Bypassed: $victim_name clk moved onto [plain_name $tree_net], [plain_name $gate] drives nothing"
}

# ============================================================================
# Gates
# ============================================================================

puts "SRAM clock gate check of [$block getName], $layout"
puts [format "%-36s %-10s %-70s %s" Macro Item Figure Result]

if {[catch {
  result lut_lane macros "[llength $macros] $macro_master instances (plan $macro_count)" \
    [expr {[llength $macros] == $macro_count}]

  foreach macro $macros {
    set name [regsub {\.u_macro$} [plain_name $macro] {}]

    if {[catch {macro_gate $macro} gate]} {
      result $name clock $gate 0
      foreach item {enable test gate-clock} {
        result $name $item "no clock gate of its own" 0
      }
      continue
    }
    set gate_name [plain_name $gate]
    if {[string first $name. $gate_name] == 0} {
      set gate_name [string range $gate_name [string length $name.] end]
    }
    result $name clock "$gate_name ([[$gate getMaster] getName]) alone on the clk pin" 1

    set enable [[$gate findITerm ENA] getNet]
    set chip_enable [[$macro findITerm ce_in] getNet]
    if {$enable eq "NULL" || $chip_enable eq "NULL"} {
      result $name enable "ENA or ce_in unconnected" 0
    } elseif {[$enable getId] != [$chip_enable getId]} {
      set between [buffers_between $chip_enable $enable]
      if {[llength $between]} {
        result $name enable "ce_in behind [join $between {, }] from the ENA net [plain_name $enable]" 0
      } else {
        result $name enable "ENA on [plain_name $enable], ce_in on [plain_name $chip_enable]" 0
      }
    } else {
      result $name enable "ENA on the ce_in net [plain_name $enable]" 1
    }

    if {[catch {trace_to_port [[$gate findITerm SE] getNet] test_mode 1} found]} {
      result $name test "SE: $found" 0
    } else {
      result $name test [format "SE from test_mode through %d buffers, %d inverters" {*}$found] 1
    }

    # The clock input hangs on the clock net, or on a net of the tree once
    # it is built, and never behind logic or an inverter
    if {[catch {trace_to_port [[$gate findITerm CLK] getNet] clk 0} found]} {
      result $name gate-clock "CLK: $found" 0
    } else {
      result $name gate-clock [format "CLK from clk through %d buffers" [lindex $found 0]] 1
    }
  }
} message]} {
  puts "sram_gates: cannot complete the check: $message"
  puts "sram_gates: FAIL"
  exit 2
}

# ============================================================================
# Verdict
# ============================================================================

set failed [llength $::failures]
if {$bypass} {
  # The bypassed macro must fail its clock item; the run then passes
  if {[lsearch -exact $::failures [list $victim_name clock]] < 0} {
    puts "sram_gates: FAIL (bypassed gate of $victim_name not detected, $failed items failed)"
    exit 1
  }
  puts "sram_gates: FAIL ($failed items), as expected with the gate of $victim_name bypassed"
  puts "sram_gates bypass case: PASS"
  exit 0
}
if {$failed > 0} {
  puts "sram_gates: FAIL ($failed items)"
  exit 1
}
puts "sram_gates: PASS"
exit 0
