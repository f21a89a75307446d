# ------------------------------------------------------------------
# pin_places.tcl
# Top signal pins at the places of release 1.0
# ------------------------------------------------------------------

# The pins are the top's interface to its neighbours, so they stay where
# release 1.0 has them. Placed by the pin placer, they followed the cells
# and moved with every change of the placement.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set placed 0
set table [open $::env(TOP_PIN_PLACES)]
while {[gets $table line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x1 y1 x2 y2 status
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 940 "no port $name for the pin table"
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $pin setPlacementStatus $status
  incr placed
}
close $table

foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] == 0} {
    utl::error FLW 941 "port [$port getName] has no place in the pin table"
  }
}
utl::info FLW 942 "$placed pins placed from the table"
