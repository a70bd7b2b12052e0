# ============================================================================
# picture.tcl : the ECO's spares and nets near the register file
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Used spares in the first highlight colour, the rerouted nets in the second
set cells [open $::env(PICTURE_CELLS)]
while {[gets $cells line] >= 0} {
  if {![string match #* $line] && [lindex $line end] ne "-"} {
    select -type Inst -name [lindex $line 0] -highlight 0
  }
}
close $cells
set nets [open $::env(PICTURE_NETS)]
while {[gets $nets line] >= 0} {
  select -type Net -name [lindex $line 0] -highlight 1
}
close $nets

set options [list \
  {Nets/Power false} \
  {Nets/Ground false} \
  {Nets/Signal false} \
  {Nets/Clock false} \
  {Instances/Physical/Fill\ cell false} \
  {Misc/Instances/Names false} \
  {Misc/Instances/Pins false} \
  {Misc/Scale\ bar true}]
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 900 -area $::env(PICTURE_AREA) {*}$arguments $::env(PICTURE_IMAGE)
exit
