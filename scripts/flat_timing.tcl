# ------------------------------------------------------------------
# flat_timing.tcl
# Both levels timed together, tiles by their netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# The reference pins are those of one corner, so a session times one
# corner, setup at the slow one and hold at the fast one.
set corner $corners
set checks [dict create SS {setup max} FF {hold min}]
if {[llength $corner] != 1 || ![dict exists $checks $corner]} {
    stop "flat timing takes one of the corners [dict keys $checks] a session, not $corners"
}
lassign [dict get $checks $corner] check delay

set failures 0

# ------------------------------------------------------------------
# Port references
# ------------------------------------------------------------------

# Clock pins of the top's own rising-edge registers, from whose mean
# arrival sign-off counts the port budgets. Clock gates and dividers are
# no sinks of the tree.
proc top_register_clocks {clock} {
    global tiles
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[lsearch -exact $tiles [lindex [split [get_full_name $pin] /] 0]] >= 0} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate] || [get_property $cell is_macro]} {
            continue
        }
        set divider 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set divider 1
            }
        }
        if {!$divider} {
            lappend pins $pin
        }
    }
    return $pins
}

# Midway between the early and the late arrival of the rising edge
proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# The port budgets count from the register that the top alone found
# nearest the mean clock arrival. Flat, that register must still be one
# of the top's own and sit within 1 ps of their mean, or the constraints
# are not those of this layout.
set reference_limit 1.0
set references [port_references $::env(FLAT_SDC)]

note ""
note [format "%-8s %8s %10s %10s %8s   %s" clock delays "ref ps" "mean ps" "off ps" "reference pin"]
foreach clock [lsort [dict keys $references]] {
    dict for {name count} [dict get $references $clock] {
        if {$name eq ""} {
            note [format "%-8s %8d %10s %10s %8s   %s" $clock $count - - - "(clock edge)"]
            if {$clock eq ""} {
                incr failures
                note "FAIL  $count port delays name no clock, so these are not the constraints that the top alone wrote"
            } elseif {$::env(FLAT_PROPAGATED)} {
                incr failures
                note "FAIL  $count port delays on $clock count from the clock edge, not from a register"
            }
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || ![get_property $pin is_register_clock]} {
            incr failures
            note "FAIL  reference pin $name of $clock is no register clock pin"
            continue
        }
        set sinks [top_register_clocks $clock]
        if {[lsearch -exact [lmap sink $sinks {get_full_name $sink}] $name] < 0} {
            incr failures
            note "FAIL  reference pin $name of $clock is not on one of the top's own registers"
            continue
        }
        set arrival [clock_arrival $pin]
        set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {clock_arrival $sink}]] / [llength $sinks]}]
        set off [expr {$arrival - $mean}]
        note [format "%-8s %8d %10.2f %10.2f %8.2f   %s" $clock $count $arrival $mean $off $name]
        if {abs($off) > $reference_limit} {
            incr failures
            note "FAIL  reference pin of $clock is [format %.2f $off] ps from the mean of [llength $sinks] registers"
        }
    }
    if {[dict size [dict get $references $clock]] > 1} {
        incr failures
        note "FAIL  the port delays on $clock count from [dict size [dict get $references $clock]] references"
    }
}
foreach clock [all_clocks] {
    if {![dict exists $references [get_name $clock]]} {
        incr failures
        note "FAIL  no port delay on [get_name $clock]"
    }
}

# Every port that is no clock and no constant has its delays
check_setup -verbose -no_input_delay -no_output_delay > $::env(FLAT_REPORT).ports
set ports_file [open $::env(FLAT_REPORT).ports]
set unset_ports {}
foreach line [split [read $ports_file] "\n"] {
    if {[regexp {missing set_(input|output)_delay} $line] || [regexp {^\s+\S+$} $line]} {
        lappend unset_ports [string trim $line]
    }
}
close $ports_file
if {[llength $unset_ports] > 0} {
    incr failures
    note "FAIL  ports without delays: [join [lrange $unset_ports 0 5]]"
}

# ------------------------------------------------------------------
# Whole engine
# ------------------------------------------------------------------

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
note [format "%-24s %-8s %8s %12s %8s   %s" paths check "worst ps" "total ps" missing "worst path"]
foreach {group arguments} [list registers [list -from $register_clocks -to $register_data] \
                               inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
    lassign [worst_paths $delay $corner {*}$arguments] worst total missing name
    if {$worst eq ""} {
        incr failures
        note "FAIL  no timed path of the $group for $check $corner"
        continue
    }
    note [format "%-24s %-8s %8.1f %12.1f %8d   %s" $group "$check $corner" $worst $total $missing $name]
    if {$worst < 0} {
        incr failures
        note "FAIL  $check of the $group misses by [format %.1f [expr {-$worst}]] ps at $missing endpoints"
    }
}

# ------------------------------------------------------------------
# Tile boundary
# ------------------------------------------------------------------

# Worst path into and out of each tile instance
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
note [format "%-8s %-4s %12s   %s" tile way "$check $corner" "worst path"]
foreach tile $tiles {
    set inputs  [get_pins -filter "direction == input && $boundary" $tile/*]
    set outputs [get_pins -filter "direction == output && $boundary" $tile/*]
    foreach {way pins} [list in $inputs out $outputs] {
        lassign [boundary_slack $pins $delay $corner] slack path
        if {$slack eq ""} {
            incr failures
            note "FAIL  no timed path $way of $tile"
            continue
        }
        note [format "%-8s %-4s %12.1f   %s" $tile $way $slack $path]
    }
}

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

set paths_report $::env(FLAT_REPORT).paths
report_checks -path_delay $delay -corner $corner -group_path_count 3 -format end > $paths_report
report_checks -path_delay $delay -corner $corner -fields {capacitance slew fanout} \
    -from $register_clocks -to $register_data >> $paths_report
report_checks -path_delay $delay -corner $corner -fields {capacitance slew fanout} \
    -from [all_inputs -no_clocks] >> $paths_report
report_checks -path_delay $delay -corner $corner -fields {capacitance slew fanout} \
    -to [all_outputs] >> $paths_report
report_checks -path_delay $delay -corner $corner -fields {capacitance slew fanout} \
    -through [get_pins -filter "direction == input" u_tile*/page_*] >> $paths_report
report_checks -path_delay $delay -corner $corner -fields {capacitance slew fanout} \
    -through [get_pins -filter "direction == output" u_tile*/*] >> $paths_report

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures == 0} {
    note "PASS  flat timing, $mode $corner"
} else {
    note "FAIL  flat timing, $mode $corner: $failures items"
}
close $report
exit [expr {$failures > 0}]
