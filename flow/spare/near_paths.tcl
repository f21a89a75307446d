# ------------------------------------------------------------------
# near_paths.tcl
# Endpoints with less setup slack than a spare costs
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}

report_checks -path_delay max -corner slow -slack_max $::env(SPARE_DELAY_PS) \
  -group_path_count 100000 -endpoint_path_count 1 -format end > $::env(SPARE_PATHS)
