# ------------------------------------------------------------------
# whatif.tcl
# Placed timing with the kit update's wire RC
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set installed_rc [file join $::env(PLATFORM_DIR) setRC.tcl]
set update_rc    $::env(WHATIF_RC)
set report       $::env(WHATIF_REPORT)
set paths        $report.paths

proc whatif_row {label} {
  return [format "%-34s %9.1f %11.1f" $label \
    [worst_slack -max] [total_negative_slack -max]]
}

# ------------------------------------------------------------------
# Placement estimate
# ------------------------------------------------------------------

# The update's single-layer estimate takes the larger factor of 1.12 on
# every wire, so this pair bounds the change from above.
set rows {}
source $installed_rc
estimate_parasitics -placement
lappend rows [whatif_row "placement, installed RC"]

source $update_rc
estimate_parasitics -placement
lappend rows [whatif_row "placement, kit update RC"]

# ------------------------------------------------------------------
# Global route estimate
# ------------------------------------------------------------------

# Routed layers take their own factor, 1.12 on M1 to M3 and 1.08 above.
global_route -allow_congestion -congestion_report_file $report.congestion

source $installed_rc
estimate_parasitics -global_routing
lappend rows [whatif_row "global route, installed RC"]
report_checks -path_delay max -group_path_count 10 -format end > $paths

source $update_rc
estimate_parasitics -global_routing
lappend rows [whatif_row "global route, kit update RC"]
report_checks -path_delay max -group_path_count 10 -format end >> $paths
report_checks -path_delay max -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 1 >> $paths

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set out [open $report w]
puts $out [format "%-34s %9s %11s" "slow corner, cpart_tile placed" "WNS (ps)" "TNS (ps)"]
foreach row $rows {
  puts $out $row
}
puts $out ""
set in [open $paths]
puts -nonewline $out [read $in]
close $in
close $out
file delete $paths
