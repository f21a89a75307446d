# ------------------------------------------------------------------
# route_nets.tcl
# Route listed nets, every other wire held
# ------------------------------------------------------------------

# The session is a scratch copy read from DEF, because the router moves
# neighbouring wires and clock trunks of a loaded database. Only the
# listed nets' wiring is kept from it, by splicing into the real DEF.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)

set block [ord::get_db_block]
set top_layer $::env(ROUTE_TOP_LAYER)

set list_file [open $::env(ROUTE_NETS)]
set names [split [string trim [read $list_file]] "\n"]
close $list_file

set routed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 970 "net $name is not a signal net of [$block getName]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set routed $name $net
}

# ------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------

# Each other net becomes special, with its shapes as special wires,
# which the router treats as fixed.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
utl::info FLW 971 "$held nets held, [dict size $routed] to route up to $top_layer."

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -allow_congestion
detailed_route -output_drc $::env(ROUTE_DRC) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top_layer -verbose 1

set open {}
dict for {name net} $routed {
  if {[$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  utl::error FLW 972 "[llength $open] listed nets have no wire: [lrange $open 0 4]"
}

write_def $::env(ROUTE_OUT)
