# ------------------------------------------------------------------
# abstract.tcl
# Top abstract and timing view of one corner
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]
set_propagated_clock [all_clocks]

# The model takes the top's own latency only
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name cpart_$::env(ABSTRACT_CORNER) \
  -cell_name cpart $::env(ABSTRACT_LIB)

if {$::env(ABSTRACT_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
