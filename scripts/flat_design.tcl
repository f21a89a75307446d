# ------------------------------------------------------------------
# flat_design.tcl
# Engine linked flat, or its top alone, with parasitics
# ------------------------------------------------------------------

set mode     $::env(FLAT_MODE)
set corners  $::env(FLAT_CORNERS)
set report   [open $::env(FLAT_REPORT) w]
set tiles    {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set top_only [info exists ::env(FLAT_TILE_LIB)]

proc note {text} {
    global report
    puts $report $text
    puts $text
}

proc stop {text} {
    global report
    note "FAIL  $text"
    close $report
    exit 1
}

# Port delays of a constraints file by clock and reference pin, as
# {clock {pin count ...}}, with an empty pin for the clock's own edge
proc port_references {file} {
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set found [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_(input|output)_delay\s} $line]} {
            continue
        }
        set names {}
        foreach {option command} {-clock get_clocks -reference_pin get_pins} {
            set pattern [string map [list OPTION $option COMMAND $command] \
                             {OPTION\s+\[COMMAND\s+(?:\{([^\}]*)\}|([^\s\]]+))\]}]
            set braced ""
            set bare ""
            regexp -- $pattern $line -> braced bare
            lappend names "$braced$bare"
        }
        lassign $names clock pin
        dict update found $clock pins {
            dict incr pins $pin
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(FLAT_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# The top alone takes each tile as the Liberty view that its sign-off
# reads, one corner a session. Flat, the tile is a module of the top's
# netlist, not a library cell.
if {$top_only} {
    if {[llength $corners] != 1} {
        stop "the top alone is timed at one corner a session, not $corners"
    }
    read_liberty -corner $corners $::env(FLAT_TILE_LIB)
} else {
    read_verilog $::env(FLAT_TILE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cpart

foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "cpart_tile"
        || [get_property $cell is_hierarchical] == $top_only} {
        stop "$tile is not an instance of the tile's [expr {$top_only ? "Liberty view" : "netlist"}]"
    }
}

note "mode $mode, corners $corners, clocks [expr {$::env(FLAT_PROPAGATED) ? "propagated" : "ideal"}]"
note "top    $::env(FLAT_TOP_NETLIST)\n       $::env(FLAT_TOP_SPEF)"
if {$top_only} {
    note "tile   $::env(FLAT_TILE_LIB)"
} else {
    note "tile   $::env(FLAT_TILE_NETLIST)\n       $::env(FLAT_TILE_SPEF)"
}

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------

set spefs [list $::env(FLAT_TOP_SPEF)]
if {!$top_only} {
    lappend spefs $::env(FLAT_TILE_SPEF)
}
foreach spef $spefs {
    if {![file exists $spef]} {
        stop "no parasitics file $spef"
    }
}
read_spef $::env(FLAT_TOP_SPEF)
if {!$top_only} {
    foreach tile $tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
}

# After the clock tree the SDC counts the port budgets from the clock
# pin of the register nearest the mean arrival of the top's own
# registers, which it picks at read time, so the wires come first. Read
# flat, the SDC would count the tiles' registers into that mean, so flat
# timing reads the constraints that the top alone wrote instead.
if {$::env(FLAT_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

# Every loaded driver must have its wires, or a missing or mismatched
# SPEF would pass as ideal nets. Tie cells and drivers without loads
# have no wires to annotate.
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).annotation
set annotation_file [open $::env(FLAT_REPORT).annotation]
set annotation [split [read $annotation_file] "\n"]
close $annotation_file
if {![regexp {Found ([0-9]+) unannotated drivers.*Found ([0-9]+) partially unannotated drivers} \
         [join $annotation " "] -> none partial]} {
    stop "cannot read the parasitic annotation report: [lindex $annotation 0]"
}
set listed [expr {$none + $partial}]

set unannotated {}
foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        stop "unannotated driver $name is neither pin nor port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} {
        continue
    }
    lappend unannotated $name
}
note "drivers without all their wires: $listed, tie cells or without loads: [expr {$listed - [llength $unannotated]}]"
if {[llength $unannotated] > 0} {
    stop "[llength $unannotated] loaded drivers have no parasitics, e.g. [lrange $unannotated 0 4]"
}

# ------------------------------------------------------------------
# Constraints of the top alone
# ------------------------------------------------------------------

if {$top_only} {
    write_sdc -digits 6 $::env(FLAT_CONSTRAINTS)
    note ""
    note [format "%-8s %8s   %s" clock delays "reference pin"]
    dict for {clock pins} [port_references $::env(FLAT_CONSTRAINTS)] {
        dict for {pin count} $pins {
            note [format "%-8s %8d   %s" $clock $count [expr {$pin eq "" ? "(clock edge)" : $pin}]]
        }
    }
    note "wrote $::env(FLAT_CONSTRAINTS)"
    close $report
    exit 0
}
