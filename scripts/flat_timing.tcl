# ------------------------------------------------------------------
# flat_timing.tcl
# Both levels timed together, tiles by their netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------
# Whole engine
# ------------------------------------------------------------------

set failures 0

# Port paths are budgeted per level and judged by each level's sign-off.
# Flat, the SDC counts their budgets from a mean clock arrival that takes
# in the tiles' registers too, so they are shown here but not judged.
set register_clocks [all_registers -clock_pins]
set register_data   [all_registers -data_pins]

# Worst slack and its total over the endpoints that miss
proc worst_paths {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 {*}$args]
    if {[llength $paths] == 0} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
                       -group_path_count 1 {*}$args]
    }
    if {[llength $paths] == 0} {
        return [list "" 0.0 0 ""]
    }
    set worst ""
    set total 0.0
    set missing 0
    set name ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set name "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr missing
        }
    }
    return [list $worst $total $missing $name]
}

note ""
note [format "%-24s %-6s %10s %12s %8s   %s" paths check "worst ps" "total ps" missing "worst path"]
foreach {group arguments} [list registers [list -from $register_clocks -to $register_data] \
                               inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    foreach {check delay corner} {"setup SS" max SS "hold FF" min FF} {
        lassign [worst_paths $delay $corner {*}$arguments] worst total missing name
        if {$worst eq ""} {
            if {$group eq "registers"} {
                incr failures
                note "FAIL  no timed path between registers for $check"
            }
            continue
        }
        note [format "%-24s %-8s %8.1f %12.1f %8d   %s" $group $check $worst $total $missing $name]
        if {$group eq "registers" && $worst < 0} {
            incr failures
            note "FAIL  $check between registers misses by [format %.1f [expr {-$worst}]] ps"
        }
    }
}

# ------------------------------------------------------------------
# Tile boundary
# ------------------------------------------------------------------

# Worst path into and out of each tile instance, at each corner's check
proc boundary_slack {pins delay corner} {
    set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner \
                   -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return [list "" ""]
    }
    set path [lindex $paths 0]
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    return [list [get_property $path slack] "$from -> $to"]
}

# Scan pins count in shift only, where they carry the chains
set boundary "name != clk"
if {$mode ne "shift"} {
    set boundary "name != clk && name !~ scan_*"
}

note ""
note [format "%-8s %-4s %12s %12s   %s" tile way "setup SS" "hold FF" "worst setup path"]
foreach tile $tiles {
    set inputs  [get_pins -filter "direction == input && $boundary" $tile/*]
    set outputs [get_pins -filter "direction == output && $boundary" $tile/*]
    foreach {way pins} [list in $inputs out $outputs] {
        lassign [boundary_slack $pins max SS] setup setup_path
        lassign [boundary_slack $pins min FF] hold hold_path
        if {$setup eq "" || $hold eq ""} {
            incr failures
            note "FAIL  no timed path $way of $tile"
            continue
        }
        note [format "%-8s %-4s %12.1f %12.1f   %s" $tile $way $setup $hold $setup_path]
    }
}

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

report_checks -path_delay max -corner SS -group_path_count 3 -format end > $::env(FLAT_REPORT).paths
report_checks -path_delay min -corner FF -group_path_count 3 -format end >> $::env(FLAT_REPORT).paths
report_checks -path_delay max -corner SS -fields {capacitance slew fanout} \
    -from $register_clocks -to $register_data >> $::env(FLAT_REPORT).paths
report_checks -path_delay min -corner FF -fields {capacitance slew fanout} \
    -from $register_clocks -to $register_data >> $::env(FLAT_REPORT).paths
report_checks -path_delay max -corner SS -fields {capacitance slew fanout} \
    -through [get_pins -filter "direction == input" u_tile*/page_*] >> $::env(FLAT_REPORT).paths
report_checks -path_delay max -corner SS -fields {capacitance slew fanout} \
    -through [get_pins -filter "direction == output" u_tile*/*] >> $::env(FLAT_REPORT).paths
report_checks -path_delay min -corner FF -fields {capacitance slew fanout} \
    -through [get_pins u_tile*/*] >> $::env(FLAT_REPORT).paths

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures == 0} {
    note "PASS  flat timing, $mode"
} else {
    note "FAIL  flat timing, $mode: $failures items"
}
close $report
exit [expr {$failures > 0}]
