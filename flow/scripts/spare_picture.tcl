# ----------------------------------------------------------------------------
# spare_picture.tcl  Picture of a layout's cells without its wires
# ----------------------------------------------------------------------------
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Wires hidden, so that every cell shows
set options {}
foreach kind {Power Ground Signal Clock} {
  lappend options -display_option [list Nets/$kind false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
