# ------------------------------------------------------------------
# top_report.tcl
# Timing report of the top after the ECO
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Each corner reads the final SPEF, so the fast corner's hold is timed
# on extracted wires too.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}

set report_stage eco_final
source [file join $::env(TOP_FLOW_DIR) stage_report.tcl]
