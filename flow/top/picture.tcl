# ------------------------------------------------------------------
# picture.tcl
# Top layout picture from DEF
# ------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls need the GUI, so the picture takes its settings as
# options of save_image. Supply straps would hide the cells.
set options {}
foreach {control visible} {
  Nets/Power           false
  Nets/Ground          false
  Instances/Physical/* false
  Layers/M8            false
  Layers/M9            false
} {
  lappend options -display_option [list $control $visible]
}
# A width in pixels, where given, takes the place of the resolution
if {[info exists ::env(PICTURE_WIDTH)]} {
  lappend options -width $::env(PICTURE_WIDTH)
} else {
  lappend options -resolution 0.25
}
save_image {*}$options $::env(PICTURE_PNG)
