# ------------------------------------------------------------------
# picture.tcl
# Layout picture from DEF
# ------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only: wires, grid, rows and taps would hide them
set options {}
foreach control {Layers/* Nets/* Rows/* Tracks/* Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.08 {*}$options $::env(PICTURE_PNG)
