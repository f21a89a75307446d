# ------------------------------------------------------------------
# abstract.tcl
# Tile abstract and timing view of one corner
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(ABSTRACT_STAGE)
load_design $stage.odb ${stage}_views.sdc

# Placed views have ideal clocks and wires estimated from placement.
# A routed stage brings its own parasitics and its built tree.
set spef [file join $::env(RESULTS_DIR) $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# The model takes the tile's own latency only; the top adds its tree.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name cpart_tile_$::env(ABSTRACT_CORNER) \
  -cell_name cpart_tile $::env(ABSTRACT_LIB)

if {$::env(ABSTRACT_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
