# ------------------------------------------------------------------
# flat_design.tcl
# Both levels linked flat with their parasitics
# ------------------------------------------------------------------

set mode    $::env(FLAT_MODE)
set corners $::env(FLAT_CORNERS)
set report  [open $::env(FLAT_REPORT) w]
set tiles   {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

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

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(FLAT_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# The tile is a module of the top's netlist, not a library cell
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cpart

foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "cpart_tile"} {
        stop "$tile is not an instance of the tile's netlist"
    }
}

note "mode $mode, corners $corners, clocks [expr {$::env(FLAT_PROPAGATED) ? "propagated" : "ideal"}]"
note "top    $::env(FLAT_TOP_NETLIST)\n       $::env(FLAT_TOP_SPEF)"
note "tile   $::env(FLAT_TILE_NETLIST)\n       $::env(FLAT_TILE_SPEF)"

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------

foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)] {
    if {![file exists $spef]} {
        stop "no parasitics file $spef"
    }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# After the clock tree the port budgets count from the mean clock
# arrival, which the SDC takes at read time, so the wires come first.
# Flat, that mean covers the tiles' registers too.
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
