# ------------------------------------------------------------------
# stage_report.tcl
# Timing and area of a saved stage
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(REPORT_STAGE)
set report $::env(REPORT_FILE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

set spef [file join $::env(RESULTS_DIR) $stage.spef]
if {[file exists $spef]} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
  set source "extracted"
} elseif {[string match 5_* $stage] && ![catch {estimate_parasitics -global_routing}]} {
  set source "global route"
} else {
  estimate_parasitics -placement
  set source "placement"
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set period     909.0
set setup_wns  [worst_slack -max]
set setup_tns  [total_negative_slack -max]
set hold_wns   [worst_slack -min]
set hold_tns   [total_negative_slack -min]

set block [ord::get_db_block]
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
    incr buffers
  }
}

set out [open $report w]
puts $out "cpart_tile $stage, parasitics from $source"
puts $out [format "%-26s %10.1f ps" "setup WNS (slow)" $setup_wns]
puts $out [format "%-26s %10.1f ps" "setup TNS (slow)" $setup_tns]
puts $out [format "%-26s %10.1f ps" "hold WNS (fast)" $hold_wns]
puts $out [format "%-26s %10.1f ps" "hold TNS (fast)" $hold_tns]
puts $out [format "%-26s %10d" "standard cells" $cells]
puts $out [format "%-26s %10d" "buffers and delay cells" $buffers]
if {$setup_wns > -0.05 * $period} {
  puts $out "ready: setup within 5% of the period"
} else {
  puts $out "not ready: setup misses by over 5% of the period"
}
puts $out ""
close $out

report_design_area                                           >> $report
report_clock_skew -setup -corner slow                        >> $report
report_clock_skew -hold -corner fast                         >> $report
report_checks -path_delay max -corner slow -group_path_count 20 \
  -format end                                                >> $report
report_checks -path_delay min -corner fast -group_path_count 10 \
  -format end                                                >> $report
report_checks -path_delay max -corner slow -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 1                >> $report
report_checks -path_delay min -corner fast -group_path_count 2 \
  -fields {slew capacitance fanout} -digits 1                >> $report
