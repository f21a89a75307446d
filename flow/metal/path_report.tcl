# ------------------------------------------------------------------
# path_report.tcl
# Setup and hold through the rewired pins
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_STAGE).odb $::env(METAL_STAGE).sdc
set_propagated_clock [all_clocks]

set spef [file join $::env(RESULTS_DIR) $::env(METAL_STAGE).spef]
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}

set rows {}
foreach pin $::env(METAL_PINS) {
  set setup [get_property [get_pins $pin] slack_max]
  set hold  [get_property [get_pins $pin] slack_min]
  lappend rows [format "%-20s %8.1f %8.1f" $pin [expr {$setup * 1.0}] [expr {$hold * 1.0}]]
}

set out [open $::env(METAL_REPORT) w]
puts $out [format "%-20s %8s %8s" pin setup_ps hold_ps]
puts $out [join $rows "\n"]
close $out

foreach pin $::env(METAL_PINS) {
  report_checks -path_delay max -corner slow -through [get_pins $pin] -digits 1 >> $::env(METAL_REPORT)
  report_checks -path_delay min -corner fast -through [get_pins $pin] -digits 1 >> $::env(METAL_REPORT)
}
