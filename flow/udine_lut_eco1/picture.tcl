# ============================================================================
# picture.tcl : the ECO's cells in the top's spine
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# New cells in the first highlight colour, the register file and the held
# read word of the start in the second
set cells [open $::env(PICTURE_CELLS)]
while {[gets $cells line] >= 0} {
  select -type Inst -name [lindex $line 0] -highlight 0
}
close $cells
select -type Inst -name {u_reg_file.*} -highlight 1
select -type Inst -name {u_bridge_core.response_data*} -highlight 1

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
