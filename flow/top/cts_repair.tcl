# ------------------------------------------------------------------
# cts_repair.tcl
# Port delays and timing repair after the clock tree
# ------------------------------------------------------------------

# Scan chains follow the tree's leaves, so that consecutive flops of a
# chain share a leaf and their links need no hold buffers.
source [file join $::env(TOP_FLOW_DIR) .. scan stitch_by_leaf.tcl]

# The port budgets count from the mean arrival at the registers, which
# only the built tree gives, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# The flow times scan_en free so that the shift paths between chained
# flops get hold repair too. Its setup from the port is left out, since
# it is static in func and has the 10 ns shift period otherwise. Sign-off
# holds it at 0 in func and at 1 in shift, with its own constraints.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report
set report_stage cts
source [file join $::env(TOP_FLOW_DIR) stage_report.tcl]
