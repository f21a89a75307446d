# ------------------------------------------------------------------
# place_report.tcl
# Placed timing and area of the top
# ------------------------------------------------------------------

set report_dir [file join $::env(TOP_BUILD) reports]
file mkdir $report_dir
set report [file join $report_dir place_timing.rpt]

estimate_parasitics -placement

set out [open $report w]
puts $out "placed cpart, parasitics from placement"
close $out

report_wns -max -digits 1                                    >> $report
report_tns -max -digits 1                                    >> $report
report_wns -min -digits 1                                    >> $report
report_tns -min -digits 1                                    >> $report
report_design_area                                           >> $report

report_checks -path_delay max -corner slow -group_path_count 40 \
  -endpoint_path_count 1 -format end                         >> $report
report_checks -path_delay min -corner fast -group_path_count 10 \
  -format end                                                >> $report
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew capacitance fanout} -digits 1                >> $report
report_checks -path_delay min -corner fast -group_path_count 2 \
  -fields {slew capacitance fanout} -digits 1                >> $report
