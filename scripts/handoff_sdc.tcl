# ------------------------------------------------------------------
# handoff_sdc.tcl
# Routed level timed at one corner, SDC written
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set corner $::env(SDC_CORNER)
define_corners $corner
foreach lib $::env(SDC_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The committed SDC takes its port budgets from the built tree, so it is
# read after the wires with the tree marked as built. A written SDC
# holds its reference pins and propagated clocks and is read as it is.
set writing [info exists ::env(SDC_WRITE)]
if {$writing} {
    set ::clock_tree_built 1
}
puts "SDC READ BEGIN $::env(SDC_READ)"
read_sdc $::env(SDC_READ)
puts "SDC READ END"
if {$writing} {
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $::env(SDC_WRITE)
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Worst path to every endpoint of every path group
set report [open $::env(SDC_REPORT) w]
foreach {check delay} {setup max hold min} {
    foreach group [lsort [sta::path_group_names]] {
        set paths [find_timing_paths -path_group [list $group] -path_delay $delay \
                       -group_path_count 100000000 -endpoint_path_count 1]
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            puts $report [format "%s\t%s\t%s\t%s\t%.4f" $check $corner $group $endpoint \
                              [get_property $path slack]]
        }
    }
}
close $report
