# ----------------------------------------------------------------------------
# top_picture.tcl  Picture of the placed top from its DEF
# ----------------------------------------------------------------------------
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps cover the whole die and the cells are too small to draw
# at this scale, so the straps are left out and the cells are shown by their
# placement density.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
