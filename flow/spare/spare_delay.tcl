# ------------------------------------------------------------------
# spare_delay.tcl
# Delay of one spare gate spliced before a register
# ------------------------------------------------------------------

# The session is a scratch copy: it splices and routes in memory and
# writes no database, only its report.
if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 850 "the spare delay is timed at the slow corner alone, not at $::env(CORNERS)"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set role   $::env(SPARE_DELAY_GATE)
set report $::env(SPARE_DELAY_REPORT)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 851 "net [$net getName] has no wire"
  }
  expr {[$wire getLength] / double($::dbu)}
}

proc wire_layers {net} {
  set layers {}
  set shape  [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

proc arrivals {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {![string is double -strict $time]} {
      utl::error FLW 852 "no $edge arrival at [get_full_name $pin]"
    }
    dict set times $edge $time
  }
  return $times
}

# ------------------------------------------------------------------
# Farthest register
# ------------------------------------------------------------------

# The spare report's rule: a cluster stands at the mean of its cells'
# centres, and a register's distance to it is a straight line.
set cluster_points [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\w+$} [$inst getName] -> number]} {
    dict lappend cluster_points $number [centre $inst]
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
if {[dict size $cluster_points] == 0} {
  utl::error FLW 853 "[$block getName] holds no spare cells"
}
if {[llength $registers] == 0} {
  utl::error FLW 854 "[$block getName] holds no registers"
}

set centres [dict create]
dict for {number points} $cluster_points {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  dict set centres $number [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set reach 0.0
foreach inst $registers {
  lassign [centre $inst] x y
  set nearest Inf
  dict for {number point} $centres {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster $number
    }
  }
  if {$nearest > $reach} {
    set reach    $nearest
    set register $inst
    set cluster  $nearest_cluster
  }
}

lassign [centre $register] register_x register_y
lassign [dict get $centres $cluster] cluster_x cluster_y
set manhattan [expr {abs($register_x - $cluster_x) + abs($register_y - $cluster_y)}]

# ------------------------------------------------------------------
# Spare gate and its inputs
# ------------------------------------------------------------------

# Data input and sense of each gate. OAI22 inverts A1 once B1 is high,
# which the cluster's large inverter gives from the tie, as the cluster
# has no tie-high cell. A2 and B2 stay tied low.
set splices {
  oai22     {A1 inverting}
  or2       {A  positive}
  inv_small {A  inverting}
}
if {![dict exists $splices $role]} {
  utl::error FLW 855 "no splice is set for spare role $role"
}
lassign [dict get $splices $role] data_pin sense

set spare [$block findInst spare_${cluster}_$role]
set tie   [$block findNet spare_${cluster}_lo]
if {$spare eq "NULL" || $tie eq "NULL"} {
  utl::error FLW 856 "cluster $cluster has no spare_${cluster}_$role or tie net spare_${cluster}_lo"
}
set spare_name  [$spare getName]
set spare_input [$spare findITerm $data_pin]
if {[$spare_input getNet] ne $tie} {
  utl::error FLW 857 "$spare_name/$data_pin is not on the tie net, so the spare is in use"
}

set d_pin      [$register findITerm D]
set source_net [$d_pin getNet]
if {$source_net eq "NULL"} {
  utl::error FLW 858 "[$register getName]/D is not connected"
}
set driver "port"
set loads  0
foreach iterm [$source_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [get_full_name [get_pins [$iterm getName]]]
  } else {
    incr loads
  }
}

# ------------------------------------------------------------------
# Before
# ------------------------------------------------------------------

set sta_d       [get_pins [$d_pin getName]]
set before      [arrivals $sta_d]
set source_wire [wire_length $source_net]

# ------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -start_incremental

$spare setDoNotTouch 0
$tie setDoNotTouch 0

set spare_net [odb::dbNet_create $block spare_delay_out]
$d_pin disconnect
$spare_input disconnect
$spare_input connect $source_net
[$spare findITerm Y] connect $spare_net
$d_pin connect $spare_net
set held_note ""

if {$role eq "oai22"} {
  set high_source [$block findInst spare_${cluster}_inv_large]
  $high_source setDoNotTouch 0
  set high_net [odb::dbNet_create $block spare_delay_high]
  [$high_source findITerm Y] connect $high_net
  [$spare findITerm B1] disconnect
  [$spare findITerm B1] connect $high_net
  set held_note ", B1 held high by [$high_source getName]"
}

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

set drc_file [file rootname $report].drc
global_route -end_incremental
detailed_route -output_drc $drc_file \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

if {[file exists $drc_file] && [file size $drc_file] > 0} {
  utl::error FLW 859 "the router left violations on the splice, listed in $drc_file"
}
file delete $drc_file

# ------------------------------------------------------------------
# After
# ------------------------------------------------------------------

# The whole tile is extracted again with the flow's rules, those of the
# kit update, so every net is timed as in 6_final.spef.
set spef_file [file rootname $report].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

set after             [arrivals $sta_d]
set source_wire_after [wire_length $source_net]
set spare_wire        [wire_length $spare_net]
set detour            [expr {$source_wire_after + $spare_wire - $source_wire}]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# Blank lines part the header, the rows and the wiring with its paths,
# which the make target joins across gates into one table.
set out [open $report w]
puts $out "Spare gate delay of [$block getName] at SS (corner slow alone), kit update extraction"
puts $out [format "  %-22s %s (%s)" register [get_full_name [get_cells -of_objects $sta_d]] [[$register getMaster] getName]]
puts $out [format "  %-22s %s, %.2f um straight, %.2f um x plus y from the register" "nearest cluster" $cluster $reach $manhattan]
puts $out [format "  %-22s %s on %s, %d loads" "driver of D" $driver [$source_net getName] $loads]
puts $out [format "  %-22s %s" parasitics "6_final.spef before, the tile extracted again with [file tail $::env(RCX_RULES)] after"]
puts $out [format "  %-22s %s" routing "incremental global route and detailed route of the changed nets, no violation"]
puts $out "Edge is that of the spare's output at D. Before is the arrival at D of the same transition of the"
puts $out "driver, so an inverting spare's rise is set against the fall before. Detour is the wire that the"
puts $out "splice adds: the driver's net and the spare's output net after, less the driver's net before."
puts $out [format "%-20s %-22s %-4s %-5s %10s %10s %10s %11s" Spare Master Pin Edge "Before ps" "After ps" "Added ps" "Detour um"]
puts $out ""
foreach edge {rise fall} {
  set source_edge [expr {$sense eq "positive" ? $edge : ($edge eq "rise" ? "fall" : "rise")}]
  set from [dict get $before $source_edge]
  set to   [dict get $after $edge]
  puts $out [format "%-20s %-22s %-4s %-5s %10.1f %10.1f %10.1f %11.2f" $spare_name [[$spare getMaster] getName] \
    $data_pin $edge $from $to [expr {$to - $from}] $detour]
}
puts $out ""
puts $out "$spare_name: $data_pin on [$source_net getName], Y on [$spare_net getName] to D$held_note"
puts $out [format "  %-22s %8.2f um before %8.2f um after, %s" [$source_net getName] $source_wire $source_wire_after \
  [join [wire_layers $source_net]]]
puts $out [format "  %-22s %8s           %8.2f um after, %s" [$spare_net getName] "" $spare_wire [join [wire_layers $spare_net]]]
close $out

foreach edge {rise fall} {
  report_checks -path_delay max -to $sta_d -${edge}_to $sta_d -fields {slew cap input_pins} -digits 1 >> $report
}
