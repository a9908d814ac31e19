# ----------------------------------------------------------------------------
# picture.tcl  Picture of a placed or routed design from its DEF
# ----------------------------------------------------------------------------
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hidden, so that the cells and the pin channels show
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
