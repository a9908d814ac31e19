# ----------------------------------------------------------------------------
# top_picture.tcl  Picture of the placed or routed top from its DEF
# ----------------------------------------------------------------------------
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps cover the whole die, so they are left out. The cells
# are too small to draw at this scale, so a placed top shows them by their
# placement density and a routed top by its signal wires.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width 1200 {*}$options $::env(PICTURE)
