# ------------------------------------------------------------------
# whatif_fast.tcl
# Hand-off layouts retimed at the 1.2 GHz grade
# ------------------------------------------------------------------

set level  $::env(WHATIF_LEVEL)
set corner $::env(WHATIF_CORNER)
set out    $::env(WHATIF_OUT)

if {$level ni {tile top flat} || $corner ni {SS FF}} {
    error "WHATIF_LEVEL must be tile, top or flat and WHATIF_CORNER SS or FF"
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# LVT first, as it sets the units
set platform $::env(WHATIF_PLATFORM)
set nldm     $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram_256x64.lib
if {$level eq "top"} {
    read_liberty $::env(WHATIF_TILE_LIB)
}

# ------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# Flat, the engine is linked from Liberty alone, as a linked layout
# would flatten the tiles and read_spef -path needs their hierarchy.
# OpenROAD refuses a link without a technology, so this session runs
# in the layout tool.
if {$level eq "flat"} {
    read_verilog $::env(WHATIF_TILE_NETLIST)
    read_verilog $::env(WHATIF_TOP_NETLIST)
    link_design cpart
    read_spef $::env(WHATIF_TOP_SPEF)
    foreach tile $tiles {
        read_spef -path $tile $::env(WHATIF_TILE_SPEF)
    }
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    if {$level eq "top"} {
        read_lef $::env(WHATIF_TILE_LEF)
    }
    read_def $::env(WHATIF_DEF)

    # The DEF carries no via resistance, so the cut layers take the kit
    # update's values (kOhm in setRC.tcl) before extraction.
    if {[info exists ::env(WHATIF_RULES)]} {
        set rc_file [open $::env(WHATIF_RC)]
        foreach line [split [read $rc_file] "\n"] {
            if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
                [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
            }
        }
        close $rc_file
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(WHATIF_RULES)
        write_spef $::env(WHATIF_SPEF)
    }
    read_spef $::env(WHATIF_SPEF)
}

report_parasitic_annotation -report_unannotated > $out.annotation

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the routed
# tree, which the SDC finds at read time. Flat, the SDC is the one that
# the top alone wrote, so the tiles' registers stay out of that mean.
set ::clock_tree_built 1
read_sdc $::env(WHATIF_SDC)
set_propagated_clock [all_clocks]

if {$level eq "top"} {
    write_sdc -digits 6 $out.sdc
}

# ------------------------------------------------------------------
# Failing endpoints
# ------------------------------------------------------------------

set delay [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]

# Both sums first, as a later search frees the path ends
set worst [worst_slack -$delay]
set total [total_negative_slack -$delay]

set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 10000000 \
               -endpoint_path_count 1 -slack_max 0]

set endpoints [open $out.endpoints w]
puts $endpoints "# level $level, $check at $corner, sdc $::env(WHATIF_SDC)"
puts $endpoints [format "# worst %.1f ps, total %.1f ps, failing %d" $worst $total [llength $paths]]
puts $endpoints "# slack_ps launch capture startpoint endpoint"
foreach path $paths {
    puts $endpoints [format "%.2f %s %s %s %s" [get_property $path slack] \
                         [get_name [get_property $path startpoint_clock]] \
                         [get_name [get_property $path endpoint_clock]] \
                         [get_full_name [get_property $path startpoint]] \
                         [get_full_name [get_property $path endpoint]]]
}
close $endpoints
puts [format "%s %s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" \
          $level $check $corner $worst $total [llength $paths]]

# ------------------------------------------------------------------
# Path analyses
# ------------------------------------------------------------------

# Clock arrival midway between early and late, as the port budgets take it
proc clock_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Stages of each path in a report without the clock network, as
# {cells wires holds buffers}. Driver rows carry fanout and load.
proc stages {text} {
    set found {}
    set reading 0
    foreach line [split $text "\n"] {
        if {[string match "Startpoint:*" $line]} {
            lappend found {0.0 0.0 {} {}}
        } elseif {[string match "*Description" $line]} {
            set reading 1
        } elseif {[string match "*data arrival time" $line]} {
            set reading 0
        } elseif {$reading && [regexp {^\s+(\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} \
                                   $line -> driver step pin master]} {
            lassign [lindex $found end] cells wires holds buffers
            set name [file dirname $pin]
            if {$driver eq "" || $master in {in out}} {
                set wires [expr {$wires + $step}]
            } else {
                set cells [expr {$cells + $step}]
                if {[string match HB* $master] || [string match *hold* $name]} {
                    lappend holds "$name ($master, $step ps)"
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    lappend buffers "$name ($master, $step ps)"
                }
            }
            lset found end [list $cells $wires $holds $buffers]
        }
    }
    return $found
}

# The three worst endpoints of a group in full, then per path its cell
# and wire delay, hold and buffer cells, and the launch and capture
# clocks against the mean arrival that the port budgets count from. A
# new search frees the path ends, so each is read before the next.
proc analyse {report title args} {
    global level mean delay
    set options [list -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
                     -fields {slew capacitance fanout input_pins} -digits 1 {*}$args]
    with_output_to_variable full [list report_checks -format full_clock_expanded {*}$options]
    with_output_to_variable brief [list report_checks -format full {*}$options]
    puts $report "\n=== $title ===\n\n$full"

    set ends {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
                      -sort_by_slack {*}$args] {
        set start [get_property $path startpoint]
        set launch ""
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start]] {
            if {[get_property $pin is_register_clock]} {
                set launch $pin
            }
        }
        lappend ends [list [get_full_name $start] [get_full_name [get_property $path endpoint]] \
                          [get_property $path slack] $launch [get_property $path endpoint_clock_pin]]
    }
    set walks [stages $brief]
    if {[llength $walks] != [llength $ends]} {
        error "$title: [llength $walks] paths reported and [llength $ends] found"
    }

    # Every endpoint of the group with its slack, to set hold margin
    # against setup loss endpoint by endpoint
    set slacks [open $::out.slacks a]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
        puts $slacks [format "%s|%.2f|%s" $title [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    close $slacks

    foreach end $ends walk $walks {
        lassign $end start finish slack launch capture
        lassign $walk cells wires holds buffers
        puts $report "$start -> $finish"
        puts $report [format "  slack %.1f ps, cells %.1f ps, wires %.1f ps" $slack $cells $wires]
        set clocks [format "  capture clock %.1f ps" [clock_arrival $capture]]
        if {$launch ne ""} {
            append clocks [format ", launch clock %.1f ps" [clock_arrival $launch]]
        }
        if {$level ne "flat"} {
            append clocks [format ", capture minus mean %.1f ps" [expr {[clock_arrival $capture] - $mean}]]
        }
        puts $report $clocks
        puts $report "  hold cells: [expr {[llength $holds] ? [join $holds {, }] : {none}}]"
        puts $report "  buffers and inverters: [expr {[llength $buffers] ? [join $buffers {, }] : {none}}]"
    }
}

# Flat, the mean would count the tiles' registers too, so it is no
# budget reference and is left out.
set report [open $out.paths w]
close [open $out.slacks w]
puts $report "level $level, $check at $corner"
set mean 0.0
if {$level ne "flat"} {
    set mean [mean_clock_arrival clk]
    puts $report [format "mean clk arrival of the level's registers %.1f ps" $mean]
}
foreach name [array names ::clock_arrival::chosen clk,*] {
    puts $report [format "port budgets count from %s, clock arrival %.1f ps" [string range $name 4 end] \
                      [clock_arrival $::clock_arrival::chosen($name)]]
}

# Entry clock gates of the tile FIFO, and the write pointer and other
# loads that share their page_valid trunk
if {$level eq "tile"} {
    analyse $report "page_valid into the FIFO entry clock gates" \
        -from [get_ports page_valid] -to [get_pins u_fifo.g_entry*/ENA]
    set other_loads {}
    foreach path [find_timing_paths -from [get_ports page_valid] -path_delay $delay \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![string match u_fifo.g_entry* [get_full_name $pin]]} {
            lappend other_loads $pin
        }
    }
    analyse $report "page_valid into the write pointer and its other loads" \
        -from [get_ports page_valid] -to $other_loads
}
if {$level eq "flat"} {
    analyse $report "page_valid into the FIFO entry clock gates" \
        -through [get_pins u_tile*/page_valid] -to [get_pins u_tile*/u_fifo.g_entry*/ENA]
}

# Top side of the same boundary
if {$level eq "top"} {
    analyse $report "page bus into the tiles' page_valid pins" -to [get_pins u_tile*/page_valid]
}

# Column input
if {$level in {top flat}} {
    set col_inputs [get_ports {col_valid col_first col_last col_desc[*] col_data[*]}]
    analyse $report "col_* pins into u_col_in" -from $col_inputs
    analyse $report "col_ready" -to [get_ports col_ready]
    analyse $report "u_col_in registers onward" -from [get_pins u_col_in.*/CLK]
}
close $report
