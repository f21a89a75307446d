# ------------------------------------------------------------------
# picture.tcl
# Layout picture from DEF
# ------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only, as wires, grid, rows and taps would hide them.
# A routed picture keeps the signal and clock wires.
set hidden {Layers/* Nets/* Rows/* Tracks/* Instances/Physical/*}
if {[info exists ::env(PICTURE_WIRES)]} {
  set hidden {Nets/Power Nets/Ground Rows/* Tracks/* Instances/Physical/*}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# Microns a pixel, from the width asked for
set resolution 0.08
if {[info exists ::env(PICTURE_WIDTH)]} {
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set resolution [expr {$width / $::env(PICTURE_WIDTH)}]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
