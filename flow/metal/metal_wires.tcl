# ------------------------------------------------------------------
# metal_wires.tcl
# Rewired connections and their wiring in the base database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_start.odb metal_start.sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Pin moves, in the order of the ECO
set move_file [open $::env(METAL_MOVES)]
set moves [split [string trim [read $move_file]] "\n"]
close $move_file

set changed {}
foreach move $moves {
  lassign $move name pin target
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "cell $name is missing"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [$block findNet $target]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $target]
    $net setSigType SIGNAL
  }

  # Spares and their tie nets are dont_touch, which bars the move itself
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend changed [$old getName]
  }
  $iterm connect $net
  lappend changed $target
  foreach object $held {
    $object setDoNotTouch 1
  }
}
set changed [lsort -unique $changed]

# Each changed net takes its whole wiring from the splice. No other
# net's wire is touched.
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set wire_file [open $::env(METAL_WIRES)]
set lines [split [string trim [read $wire_file]] "\n"]
close $wire_file

set encoder [odb::dbWireEncoder]
set net "NULL"
set wired {}
foreach line $lines {
  lassign [split $line " "] kind first second third fourth
  switch -- $kind {
    net {
      if {$net ne "NULL"} {
        $encoder end
      }
      set net [$block findNet $first]
      if {$net eq "NULL" || $first ni $changed || [$net getWire] ne "NULL"} {
        utl::error FLW 961 "net $first is not a changed net or is wired twice"
      }
      lappend wired $first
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
      utl::error FLW 962 "unknown wire line: $line"
    }
  }
}
if {$net ne "NULL"} {
  $encoder end
}

if {[lsort $wired] ne $changed} {
  utl::error FLW 963 "wired nets differ from the changed nets"
}
utl::info FLW 964 "[llength $moves] pins moved, [llength $changed] nets wired again."
write_db [file join $::env(RESULTS_DIR) 5_route.odb]
