# ============================================================================
# picture.tcl : layout picture of a block with its clock tree
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and rails would cover the cells, so they are hidden. Signal
# wires, pin shapes and names are hidden too, which leaves the cells, the
# macros and the clock nets to be seen, and keeps the file small.
set options [list \
  {Nets/Power false} \
  {Nets/Ground false} \
  {Nets/Signal false} \
  {Nets/Clock true} \
  {Instances/Physical/Fill\ cell false} \
  {Misc/Instances/Names false} \
  {Misc/Instances/Pins false} \
  {Misc/Scale\ bar true}]

set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width $::env(PICTURE_WIDTH) {*}$arguments $::env(PICTURE_IMAGE)
