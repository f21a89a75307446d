# ------------------------------------------------------------------
# hold_paths.tcl
# Hold paths and clock skew of scan links
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner [sta::corners] {
    read_spef -corner [$corner name] [file join $::env(RESULTS_DIR) 6_final.spef]
}
set_propagated_clock [all_clocks]

# The report is written under a temporary name and renamed at the end,
# so a run that stops part way leaves no report for make to accept.
set report_file $::env(HOLD_REPORT)
set report      [open $report_file.partial w]
set target      $::env(HOLD_SLACK_MARGIN)
set uncertainty 8.0
set sample_rows 24

proc note {text} {
    global report
    puts $report $text
    puts $text
}

proc stop {text} {
    global report report_file
    note "FAIL  $text"
    close $report
    file delete $report_file
    exit 1
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# ------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------

proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
        return $driver
    }
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] == 0 && [llength $port] == 1} {
        return $port
    }
    return ""
}

# A port has no cell. Its handle is told apart by type, since port
# names such as scan_in[0] are patterns to get_ports.
proc cell_of {pin} {
    if {[string match *_p_Port $pin]} {
        return ""
    }
    return [get_cells -quiet -of_objects $pin]
}

proc is_buffer {cell} {
    return [regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]
}

proc is_hold {cell} {
    return [string match hold* [get_full_name $cell]]
}

# Source of a scan input through any buffers, as {driver hold_buffers}
proc scan_source {pin} {
    set holds {}
    while 1 {
        set driver [driver_of $pin]
        if {$driver eq ""} {
            stop "no single driver on the net of [get_full_name $pin]"
        }
        set cell [cell_of $driver]
        if {$cell eq "" || ![is_buffer $cell]} {
            return [list $driver $holds]
        }
        if {[is_hold $cell]} {
            lappend holds [get_full_name $cell]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

proc clock_pin {cell} {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pin] != 1} {
        stop "no single clock pin on [get_full_name $cell]"
    }
    return $pin
}

# The leaf driver of a register is the cell on its clock net's driver,
# and its gate the nearest clock gate above it.
set leaf_cache [dict create]
set leaf_object [dict create]
proc leaf_driver {clock} {
    global leaf_cache leaf_object
    set name [get_full_name $clock]
    if {![dict exists $leaf_cache $name]} {
        set driver [driver_of $clock]
        if {$driver eq ""} {
            stop "no driver on the clock net of $name"
        }
        set cell [cell_of $driver]
        set leaf [expr {$cell eq "" ? "port" : [get_full_name $cell]}]
        dict set leaf_cache $name $leaf
        dict set leaf_object $leaf $cell
    }
    return [dict get $leaf_cache $name]
}

set gate_cache [dict create]
proc clock_gate {leaf} {
    global gate_cache leaf_object
    set start $leaf
    set walked {}
    while {![dict exists $gate_cache $leaf]} {
        if {$leaf eq "port"} {
            dict set gate_cache port none
            break
        }
        set cell [dict get $leaf_object $leaf]
        if {[string match ICG* [get_property $cell ref_name]]} {
            dict set gate_cache $leaf $leaf
            break
        }
        if {![is_buffer $cell]} {
            stop "clock cell $leaf is neither a buffer nor a clock gate"
        }
        lappend walked $leaf
        set driver [driver_of [get_pins -of_objects $cell -filter "direction == input"]]
        if {$driver eq ""} {
            stop "no driver above clock cell $leaf"
        }
        set above [cell_of $driver]
        set leaf [expr {$above eq "" ? "port" : [get_full_name $above]}]
        dict set leaf_object $leaf $above
    }
    set gate [dict get $gate_cache $leaf]
    foreach cell $walked {
        dict set gate_cache $cell $gate
    }
    return $gate
}

# ------------------------------------------------------------------
# Path terms
# ------------------------------------------------------------------

# Terms of one hold path in ps. The launch clock is the early arrival
# at the launch register's clock pin, which at the fast corner is the
# pin's least arrival. The hold buffers' share is the stretch from the
# input of the first to the pin after the last, so the wire from the
# launch pin into the first buffer stays in the other data delay.
proc path_terms {end launch_clock} {
    set launch  [get_property $launch_clock arrival_min_rise]
    set capture [ps [$end target_clk_arrival]]
    set crpr    [expr {-[ps [$end check_crpr]]}]
    set margin  [ps [$end margin]]
    set arrival [ps [$end data_arrival_time]]
    set slack   [ps [$end slack]]

    set points  [$end points]
    set first   [ps [[lindex $points 0] arrival]]
    set hold    0.0
    set from    ""
    set count   [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        set pin  [[lindex $points $i] pin]
        set cell [cell_of $pin]
        if {$cell eq "" || ![is_hold $cell]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            if {$from eq ""} {
                set from [ps [[lindex $points $i] arrival]]
            }
        } elseif {$i + 1 < $count} {
            set after [ps [[lindex $points [expr {$i + 1}]] arrival]]
            if {$i + 1 == $count - 1 || ![is_hold [cell_of [[lindex $points [expr {$i + 1}]] pin]]]} {
                set hold [expr {$hold + $after - $from}]
                set from ""
            }
        }
    }

    set required [ps [$end data_required_time]]
    set margin_check [expr {$required - $capture + $crpr - $margin}]
    global uncertainty
    if {abs($margin_check - $uncertainty) > 0.01} {
        stop "[get_full_name [$end pin]]: uncertainty [format %.2f $margin_check] ps, not $uncertainty"
    }
    set clock_to_output [expr {$first - $launch}]
    set other [expr {$arrival - $first - $hold}]
    set skew  [expr {$capture - $launch - $crpr}]
    return [dict create launch_latency $launch capture_latency $capture crpr $crpr margin $margin \
                slack $slack clock_to_output $clock_to_output hold $hold other $other skew $skew]
}

# Clock pin of the launch register on a path, the pin after the
# startpoint on the path's way back to the clock source
proc launch_clock_of {end} {
    set pins [[$end path] pins]
    set start [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name [[lindex [$end points] 0] pin]]]
    set clock [lindex $pins [expr {$start + 1}]]
    if {$clock eq "" || [get_property $clock is_clock] != 1 && [get_property $clock is_register_clock] != 1} {
        return ""
    }
    return $clock
}

proc has_hold {end} {
    foreach point [$end points] {
        set cell [cell_of [$point pin]]
        if {$cell ne "" && [is_hold $cell]} {
            return 1
        }
    }
    return 0
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

set edges {-10 0 10 20 30 40 50 60}
proc histogram {values} {
    global edges
    set counts [lrepeat [expr {[llength $edges] + 1}] 0]
    foreach value $values {
        set bin 0
        while {$bin < [llength $edges] && $value >= [lindex $edges $bin]} {
            incr bin
        }
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    return $counts
}

proc histogram_header {} {
    global edges
    set labels [list "<[lindex $edges 0]"]
    for {set i 1} {$i < [llength $edges]} {incr i} {
        lappend labels "[lindex $edges [expr {$i - 1}]]..[lindex $edges $i]"
    }
    lappend labels ">=[lindex $edges end]"
    return [join [lmap label $labels {format %7s $label}] ""]
}

# ------------------------------------------------------------------
# Scan links
# ------------------------------------------------------------------

set design [[ord::get_db_block] getName]
set scan_objects [dict create]
foreach cell [get_cells -filter "ref_name =~ SDF*"] {
    dict set scan_objects [get_full_name $cell] $cell
}
set scan_cells [lsort [dict keys $scan_objects]]
if {[llength $scan_cells] == 0} {
    stop "no scan registers"
}

# Links from a port or a hardened block's scan output have no launch
# register of this level and are only counted.
set links {}
set heads 0
set head_holds [dict create]
foreach name $scan_cells {
    set cell    [dict get $scan_objects $name]
    set scan_in [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
    if {[llength $scan_in] != 1} {
        stop "no SI pin on $name"
    }
    lassign [scan_source $scan_in] driver holds
    set launch [cell_of $driver]
    if {$launch eq "" || ![string match SDF* [get_property $launch ref_name]]} {
        incr heads
        foreach buffer $holds {
            dict set head_holds $buffer 1
        }
        continue
    }
    set launch_clock  [clock_pin $launch]
    set capture_clock [clock_pin $cell]
    set launch_leaf   [leaf_driver $launch_clock]
    set capture_leaf  [leaf_driver $capture_clock]
    lappend links [dict create endpoint $name/SI endpoint_pin $scan_in launch [get_full_name $launch] \
                       launch_cell $launch capture $name \
                       launch_clock $launch_clock launch_leaf $launch_leaf capture_leaf $capture_leaf \
                       launch_gate [clock_gate $launch_leaf] capture_gate [clock_gate $capture_leaf] \
                       holds $holds]
}
if {[llength $links] == 0} {
    stop "no scan link between two registers"
}

# Worst hold path of every link, derated as the constraints set it and
# then with the derates at 1.0
proc link_paths {links} {
    set pins [lmap link $links {dict get $link endpoint_pin}]
    set ends [find_timing_paths -path_delay min -corner fast -to $pins \
                  -endpoint_path_count 1 -group_path_count [expr {2 * [llength $pins]}]]
    set found [dict create]
    foreach end $ends {
        dict set found [get_full_name [$end pin]] $end
    }
    set terms [dict create]
    foreach link $links {
        set endpoint [dict get $link endpoint]
        if {![dict exists $found $endpoint]} {
            stop "no hold path to $endpoint"
        }
        set end [dict get $found $endpoint]
        set start [cell_of [[lindex [$end points] 0] pin]]
        if {$start eq "" || [get_full_name $start] ne [dict get $link launch]} {
            stop "the worst hold path to $endpoint does not start at [dict get $link launch]"
        }
        dict set terms $endpoint [path_terms $end [dict get $link launch_clock]]
    }
    return $terms
}

set derated [link_paths $links]

# ------------------------------------------------------------------
# Endpoints with hold buffers
# ------------------------------------------------------------------

proc is_scan_endpoint {pin} {
    set name [get_full_name $pin]
    if {[regexp {/SI$} $name] || [regexp {^scan_out} $name] || [regexp {/scan_in\[} $name]} {
        return 1
    }
    return 0
}

# Endpoints fed by hold buffers, through any further hold buffers, and
# the worst hold path of each. Ports and clock gate enables are counted
# but not sampled.
set fed [dict create]
foreach buffer [get_cells hold*] {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set cell [cell_of $pin]
        if {![is_hold $cell]} {
            dict set fed [get_full_name $pin] $pin
        }
    }
    foreach port [get_ports -quiet -of_objects [get_nets -of_objects $output] -filter "direction == output"] {
        dict set fed [get_full_name $port] $port
    }
}
set fed_pins [dict values $fed]
set fed_ends [find_timing_paths -path_delay min -corner fast -to $fed_pins \
                  -endpoint_path_count 1 -group_path_count [expr {2 * [llength $fed_pins]}]]
set functional [dict create]
set functional_other 0
set scan_ends_with_hold 0
set scan_port_ends_with_hold 0
foreach end $fed_ends {
    if {![has_hold $end]} {
        continue
    }
    set pin [$end pin]
    if {[is_scan_endpoint $pin]} {
        incr scan_ends_with_hold
        if {![regexp {/SI$} [get_full_name $pin]]} {
            incr scan_port_ends_with_hold
        }
        continue
    }
    set cell [cell_of $pin]
    if {$cell eq "" || [string match ICG* [get_property $cell ref_name]]} {
        incr functional_other
        continue
    }
    set launch_clock [launch_clock_of $end]
    if {$launch_clock eq ""} {
        incr functional_other
        continue
    }
    dict set functional [get_full_name $pin] [list $end $launch_clock]
}

proc every_kth {names count} {
    set names [lsort $names]
    set step [expr {max(1, [llength $names] / $count)}]
    set picked {}
    for {set i 0} {$i < [llength $names]} {incr i $step} {
        lappend picked [lindex $names $i]
    }
    return $picked
}

set scan_with_hold [lmap link $links {
    expr {[llength [dict get $link holds]] ? [dict get $link endpoint] : [continue]}
}]
# A kind with fewer than 20 endpoints on hold buffers is sampled whole.
set scan_sample       [every_kth $scan_with_hold $sample_rows]
set functional_sample [every_kth [dict keys $functional] $sample_rows]
if {[llength $scan_sample] < min(20, [llength $scan_with_hold]) ||
    [llength $functional_sample] < min(20, [dict size $functional])} {
    stop "too few endpoints with hold buffers to sample: [llength $scan_sample] scan, [llength $functional_sample] functional"
}

# Terms of the sampled functional paths, kept before the derates change
set link_of [dict create]
foreach link $links {
    dict set link_of [dict get $link endpoint] $link
}
set rows {}
foreach endpoint $scan_sample {
    set link [dict get $link_of $endpoint]
    lappend rows [dict merge $link [dict get $derated $endpoint] [dict create kind scan]]
}
foreach endpoint $functional_sample {
    lassign [dict get $functional $endpoint] end launch_clock
    set launch  [cell_of $launch_clock]
    set capture [cell_of [$end pin]]
    set capture_clock [[$end target_clk_path] pin]
    set launch_leaf  [leaf_driver $launch_clock]
    set capture_leaf [leaf_driver $capture_clock]
    lappend rows [dict merge [path_terms $end $launch_clock] \
                      [dict create kind functional endpoint $endpoint endpoint_pin [$end pin] \
                           launch [get_full_name $launch] launch_cell $launch \
                           capture [get_full_name $capture] launch_clock $launch_clock \
                           launch_leaf $launch_leaf capture_leaf $capture_leaf]]
}

# ------------------------------------------------------------------
# Second pass without derates
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -late  -net_delay  1.0
set typical_only [get_lib_cells -quiet */fakeram_256x64]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 1.0 $typical_only
    set_timing_derate -late  -cell_delay 1.0 $typical_only
}

set nominal [link_paths $links]

# The sampled functional paths are timed again between the same two
# registers, which need not be the worst pair without derates.
set sampled {}
foreach row $rows {
    set endpoint [dict get $row endpoint]
    if {[dict get $row kind] eq "scan"} {
        set plain [dict get $nominal $endpoint]
    } else {
        set end [find_timing_paths -path_delay min -corner fast \
                     -from [dict get $row launch_cell] -to [dict get $row endpoint_pin]]
        if {[llength $end] != 1} {
            stop "no hold path from [dict get $row launch] to $endpoint without derates"
        }
        set plain [path_terms $end [dict get $row launch_clock]]
    }
    dict set row ocv [expr {[dict get $row skew] - [dict get $plain skew]}]
    lappend sampled $row
}

# ------------------------------------------------------------------
# Sampled hold paths
# ------------------------------------------------------------------

# A link misses when its slack without the hold buffers is below the
# repair target. The cause is each term whose removal alone would lift
# it to the target, else the largest term.
proc cause {row} {
    global target uncertainty
    set bare [expr {[dict get $row slack] - [dict get $row hold]}]
    if {$bare >= $target} {
        return "met"
    }
    set terms [dict create skew [dict get $row skew] uncertainty $uncertainty hold [dict get $row margin]]
    set enough {}
    set largest ""
    set most -1e9
    dict for {term value} $terms {
        if {$bare + $value >= $target} {
            lappend enough $term
        }
        if {$value > $most} {
            set most $value
            set largest $term
        }
    }
    if {[llength $enough]} {
        return [join $enough +]
    }
    return "all, most $largest"
}

note "$design hold paths at the fast corner, repair target +$target ps"
note "release layout 6_final, extracted parasitics, 8 ps hold uncertainty"
note ""
note "------------------------------------------------------------------"
note "1 Sampled hold paths with hold buffers"
note "------------------------------------------------------------------"
note ""
note "Every k-th endpoint by name whose worst hold path passes a hold buffer:"
note "[llength $scan_with_hold] scan inputs, [dict size $functional] register and macro inputs."
note "Times in ps. Launch clock is early, capture late. Skew is capture less"
note "launch less CRPR, and OCV is the part of it that the derates make."
note "Bare is the slack less the hold buffers. Cause names each of skew,"
note "uncertainty and library hold whose removal alone lifts the bare slack"
note "to the target, or the largest if none does, or met if it is there."
foreach kind {scan functional} {
    note ""
    note [format "%-48s %-44s %-30s %-30s %4s %7s %7s %6s %6s %6s %6s %5s %5s %5s %6s %6s %6s  %s" \
              endpoint launch "launch leaf" "capture leaf" same launch capture clk-q hold data \
              "lib" unc crpr ocv skew slack bare cause]
    foreach row $sampled {
        if {[dict get $row kind] ne $kind} {
            continue
        }
        set same [expr {[dict get $row launch_leaf] eq [dict get $row capture_leaf] ? "yes" : "no"}]
        note [format "%-48s %-44s %-30s %-30s %4s %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %5.1f %5.1f %5.1f %6.1f %6.1f %6.1f  %s" \
                  [dict get $row endpoint] [dict get $row launch] \
                  [dict get $row launch_leaf] [dict get $row capture_leaf] $same \
                  [dict get $row launch_latency] [dict get $row capture_latency] [dict get $row clock_to_output] \
                  [dict get $row hold] [dict get $row other] [dict get $row margin] $uncertainty \
                  [dict get $row crpr] [dict get $row ocv] [dict get $row skew] [dict get $row slack] \
                  [expr {[dict get $row slack] - [dict get $row hold]}] [cause $row]]
    }
}

# ------------------------------------------------------------------
# Scan links by leaf driver and clock gate
# ------------------------------------------------------------------

# One line of figures for a group of links: count, links and distinct
# buffers with hold buffers, skew spread and histogram, OCV and CRPR
proc group_line {label group} {
    global derated nominal
    set count [llength $group]
    if {$count == 0} {
        return [format "%-26s %7d" $label 0]
    }
    set buffered 0
    set buffers [dict create]
    set skews {}
    set ocvs {}
    set crprs {}
    foreach link $group {
        set endpoint [dict get $link endpoint]
        if {[llength [dict get $link holds]]} {
            incr buffered
            foreach buffer [dict get $link holds] {
                dict set buffers $buffer 1
            }
        }
        set skew [dict get $derated $endpoint skew]
        lappend skews $skew
        lappend ocvs [expr {$skew - [dict get $nominal $endpoint skew]}]
        lappend crprs [dict get $derated $endpoint crpr]
    }
    set sorted [lsort -real $skews]
    return [format "%-26s %7d %9d %8d %7.1f %7.1f %7.1f %7.1f %7.1f %s" $label $count $buffered \
                [dict size $buffers] [lindex $sorted 0] [median $skews] [lindex $sorted end] \
                [median $ocvs] [median $crprs] [join [lmap n [histogram $skews] {format %7d $n}] ""]]
}

proc group_header {} {
    return "[format "%-26s %7s %9s %8s %7s %7s %7s %7s %7s" links count buffered buffers \
                "min" median max "ocv" crpr] [histogram_header]"
}

set same_leaf {}
set cross_leaf {}
set same_gate {}
set cross_gate {}
set cross_leaf_same_gate {}
foreach link $links {
    if {[dict get $link launch_leaf] eq [dict get $link capture_leaf]} {
        lappend same_leaf $link
    } else {
        lappend cross_leaf $link
    }
    if {[dict get $link launch_gate] eq [dict get $link capture_gate]} {
        lappend same_gate $link
        if {[dict get $link launch_leaf] ne [dict get $link capture_leaf]} {
            lappend cross_leaf_same_gate $link
        }
    } else {
        lappend cross_gate $link
    }
}

set all_holds [dict create]
foreach link $links {
    foreach buffer [dict get $link holds] {
        dict set all_holds $buffer 1
    }
}

note ""
note "------------------------------------------------------------------"
note "2 Scan links by leaf clock driver"
note "------------------------------------------------------------------"
note ""
note "A link runs from a scan register's QN, through any buffers, to the next"
note "register's SI. Skew in ps is capture late less launch early less CRPR,"
note "from the derated worst hold path. OCV and CRPR columns are medians."
note ""
note [format "%-34s %7d" "scan registers" [llength $scan_cells]]
note [format "%-34s %7d" "links between two registers" [llength $links]]
note [format "%-34s %7d" "hold buffers on those links" [dict size $all_holds]]
note [format "%-34s %7d" "chain heads from ports or blocks" $heads]
note [format "%-34s %7d" "hold buffers on chain heads" [dict size $head_holds]]
note [format "%-34s %7d" "scan endpoints with hold buffers" $scan_ends_with_hold]
note [format "%-34s %7d" "  of them ports and block pins" $scan_port_ends_with_hold]
note [format "%-34s %7d" "other endpoints with hold buffers" [expr {[dict size $functional] + $functional_other}]]
note [format "%-34s %7d" "  of them ports and gate enables" $functional_other]
note ""
note [group_header]
note [group_line "same leaf driver" $same_leaf]
note [group_line "crossing leaf drivers" $cross_leaf]
note [group_line "all links" $links]

note ""
note "------------------------------------------------------------------"
note "3 Scan links by clock gate"
note "------------------------------------------------------------------"
note ""
note "The gate of a register is the nearest clock gate above its leaf driver,"
note "or none for a register on the ungated tree."
note ""
note [group_header]
note [group_line "same gate" $same_gate]
note [group_line "  same leaf" $same_leaf]
note [group_line "  crossing leaves" $cross_leaf_same_gate]
note [group_line "different gates" $cross_gate]

set gated 0
foreach link $links {
    if {[dict get $link capture_gate] ne "none"} {
        incr gated
    }
}
note ""
note [format "%-34s %7d" "links captured behind a gate" $gated]
note [format "%-34s %7d" "links captured on the ungated tree" [expr {[llength $links] - $gated}]]

close $report
file rename -force $report_file.partial $report_file
