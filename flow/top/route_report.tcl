# ------------------------------------------------------------------
# route_report.tcl
# Timing of the top after global routing
# ------------------------------------------------------------------

set report_stage grt
source [file join $::env(TOP_FLOW_DIR) stage_report.tcl]
