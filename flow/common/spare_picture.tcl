# ============================================================================
# spare_picture.tcl : layout picture with the spare cells marked
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

select -type Inst -name {spare_*} -highlight 0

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
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -width $::env(PICTURE_WIDTH) -area $area {*}$arguments $::env(PICTURE_IMAGE)
exit
