# ------------------------------------------------------------------
# clock_boundary.tcl
# Clock arrival at port and tile boundary registers
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

if {!$::env(FLAT_PROPAGATED)} {
    stop "clocks are ideal before the clock tree, so there is no arrival to measure"
}
set limit $::env(FLAT_SKEW_LIMIT)

# The limit may not exceed its share of the period that is timed
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    stop "no clock clk in $::env(FLAT_SDC), so the limit has no period to be checked against"
}
set share_ps [expr {$::env(FLAT_SKEW_SHARE) * [get_property $clock period]}]
if {$limit > $share_ps + 0.005} {
    stop [format "the limit of %s ps exceeds %.2f ps, %g%% of the clk period" \
              $limit $share_ps [expr {100.0 * $::env(FLAT_SKEW_SHARE)}]]
}

# ------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------

# Clock pin of each register among the pins, clock gates left out,
# since their enables are gating checks and not register data.
proc clock_pins {pins} {
    set found [dict create]
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        foreach clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
            dict set found [get_full_name $clock] $clock
        }
    }
    return [dict values $found]
}

proc launch_pins {pins} {
    return [clock_pins [get_fanin -to $pins -startpoints_only -flat]]
}

proc capture_pins {pins} {
    return [clock_pins [get_fanout -from $pins -endpoints_only -flat]]
}

proc arrivals {pins} {
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc inside {pins prefix} {
    return [lsearch -all -inline -glob [lmap pin $pins {get_full_name $pin}] $prefix/*]
}

proc outside {pins prefix} {
    return [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] $prefix/*]
}

set failures 0

# ------------------------------------------------------------------
# Top port registers
# ------------------------------------------------------------------

note ""
note [format "%-16s %8s %10s %10s %10s" "port registers" count "min ps" "mean ps" "max ps"]
foreach interface {col line reg} {
    set inputs  [get_ports -quiet -filter "direction == input" ${interface}_*]
    set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
    set pins [concat [capture_pins $inputs] [launch_pins $outputs]]
    if {[llength $pins] == 0} {
        incr failures
        note "FAIL  no register on the ${interface}_* ports"
        continue
    }
    lassign [spread [arrivals $pins]] least mean most
    note [format "%-16s %8d %10.1f %10.1f %10.1f" ${interface}_* [llength $pins] $least $mean $most]
}

# ------------------------------------------------------------------
# Tile boundary
# ------------------------------------------------------------------

# Each register on a path across a tile's edge, on either side, must be
# clocked within the limit of the mean of them all, as the port
# registers of each level are, so that the tile's 40% and the top's 60%
# of the period hold as budgeted.
note ""
note "boundary registers within $limit ps of their mean"
note [format "%-8s %-5s %8s %10s %10s %10s %10s" tile side count "min ps" "mean ps" "max ps" "worst ps"]
foreach tile $tiles {
    set inputs  [get_pins -filter "direction == input && name != clk && name !~ scan_*" $tile/*]
    set outputs [get_pins -filter "direction == output && name !~ scan_*" $tile/*]
    set launch  [launch_pins $inputs]
    set capture [capture_pins $inputs]
    set back    [launch_pins $outputs]
    set return  [capture_pins $outputs]

    set top_side  [get_pins [concat [outside $launch $tile] [outside $return $tile]]]
    set tile_side [get_pins [concat [inside $capture $tile] [inside $back $tile]]]
    if {[llength $top_side] == 0 || [llength $tile_side] == 0} {
        incr failures
        note "FAIL  no registers found on one side of $tile"
        continue
    }

    set all [concat [arrivals $top_side] [arrivals $tile_side]]
    lassign [spread $all] least mean most
    foreach {side pins} [list top $top_side tile $tile_side] {
        lassign [spread [arrivals $pins]] side_least side_mean side_most
        set worst [expr {max($side_most - $mean, $mean - $side_least)}]
        note [format "%-8s %-5s %8d %10.1f %10.1f %10.1f %10.1f" $tile $side [llength $pins] \
                  $side_least $side_mean $side_most $worst]
        if {$worst > $limit} {
            incr failures
            note "FAIL  $tile $side side: a register is clocked [format %.1f $worst] ps from the mean"
        }
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures == 0} {
    note "PASS  clock arrival at the port and tile boundary registers, $corners"
} else {
    note "FAIL  clock arrival, $corners: $failures items"
}
close $report
exit [expr {$failures > 0}]
