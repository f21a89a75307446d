# ------------------------------------------------------------------
# spare_wires.tcl
# Routed tie nets into the spare database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design spare_placed.odb spare_start.sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# The wiring comes as plain lines from the splice of the scratch route.
# Only the listed nets get wires, so every other wire, cell and fence of
# the database stays as it is.
set wire_file [open $::env(SPARE_WIRES)]
set lines [split [string trim [read $wire_file]] "\n"]
close $wire_file

set encoder [odb::dbWireEncoder]
set net "NULL"
foreach line $lines {
  lassign [split $line " "] kind first second third fourth
  switch -- $kind {
    net {
      if {$net ne "NULL"} {
        $encoder end
      }
      set net [$block findNet $first]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        utl::error FLW 973 "net $first is missing or already routed"
      }
      $encoder begin [odb::dbWire_create $net]
    }
    path {
      $encoder newPath [$tech findLayer $first] ROUTED
    }
    point {
      if {$third eq ""} {
        $encoder addPoint $first $second
      } else {
        $encoder addPoint $first $second $third
      }
    }
    via {
      set via [$tech findVia $first]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia [$block findVia $first]
      }
    }
    rect {
      $encoder addRect $first $second $third $fourth
    }
    default {
      utl::error FLW 974 "unknown wire line: $line"
    }
  }
}
if {$net ne "NULL"} {
  $encoder end
}

set list_file [open $::env(SPARE_NETS)]
set names [split [string trim [read $list_file]] "\n"]
close $list_file

set open {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  utl::error FLW 975 "[llength $open] tie nets have no wire: [lrange $open 0 4]"
}
utl::info FLW 976 "[llength $names] tie nets carry their wiring."

write_def [file join $::env(RESULTS_DIR) spare_wired.def]
write_db  [file join $::env(RESULTS_DIR) 5_route.odb]
