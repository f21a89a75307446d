# ------------------------------------------------------------------
# stage_report.tcl
# Timing, clock and area report of one top stage
# ------------------------------------------------------------------

# The caller names the stage in report_stage and has set the parasitics
set report_dir [file join $::env(TOP_BUILD) reports]
file mkdir $report_dir
set report [file join $report_dir ${report_stage}_timing.rpt]

set out [open $report w]
puts $out "cpart after $report_stage"
close $out

# Summary
report_wns -max -digits 1                                    >> $report
report_tns -max -digits 1                                    >> $report
report_wns -min -digits 1                                    >> $report
report_tns -min -digits 1                                    >> $report
report_design_area                                           >> $report
report_clock_skew -digits 1                                  >> $report

# One path into and one out of a tile, with the clock paths expanded
# so that the tile's insertion delay shows against the top's tree
report_checks -path_delay max -corner slow -to [get_pins u_tile0/page_data*] \
  -format full_clock_expanded -digits 1                      >> $report
report_checks -path_delay max -corner slow -from [get_pins u_tile0/line_data*] \
  -format full_clock_expanded -digits 1                      >> $report

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 40 \
  -endpoint_path_count 1 -format end                         >> $report
report_checks -path_delay min -corner fast -group_path_count 20 \
  -format end                                                >> $report
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew capacitance fanout} -digits 1                >> $report
report_checks -path_delay min -corner fast -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 1                >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  -digits 1                                                  >> $report
