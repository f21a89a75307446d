# ------------------------------------------------------------------
# congestion.tcl
# Global route of the placed top and spine cross-sections
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set report $::env(CONGESTION_REPORT)
file mkdir [file dirname $report]
global_route -congestion_report_file $report.markers -allow_congestion -verbose

# ----------------------- wires across the spine ---------------------

# Every net is sorted by the unit that drives it. At each cut across the
# spine the horizontal guides of a net are counted, so a bus that runs
# east and then back west over the same cut counts twice.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A named register, a tile pin or a port gives the unit. Nets between
# unnamed gates take the unit of the first one found downstream.
proc pin_group {iterm} {
  set name [[$iterm getInst] getName]
  if {[string match u_tile* $name]} {
    set pin [[$iterm getMTerm] getName]
    if {[string match page_* $pin]} {
      return page
    }
    if {[string match line_* $pin]} {
      return line
    }
    return other
  }
  if {[regexp {^u_(col_in|dispatch|spine_west|spine_east)[./]} $name]} {
    return page
  }
  if {[regexp {^u_(merge[0-9]|line_out)[./]} $name]} {
    return line
  }
  if {[regexp {^u_} $name]} {
    return other
  }
  return ""
}

proc port_group {bterm} {
  set name [$bterm getName]
  if {[string match col_* $name]} {
    return page
  }
  if {[string match line_* $name]} {
    return line
  }
  return other
}

proc net_group {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [port_group $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [set group [pin_group $iterm]] ne ""} {
      return $group
    }
  }
  set front [list $net]
  set seen [dict create [$net getId] 1]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach current $front {
      foreach bterm [$current getBTerms] {
        return [port_group $bterm]
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set group [pin_group $iterm]
        if {$group ne ""} {
          return $group
        }
        foreach pin [[$iterm getInst] getITerms] {
          set onward [$pin getNet]
          if {[$pin isOutputSignal] && $onward ne "NULL" && ![dict exists $seen [$onward getId]]} {
            dict set seen [$onward getId] 1
            lappend next $onward
          }
        }
      }
    }
    set front $next
  }
  return other
}

set horizontal {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal [$layer getName]
  }
}

set step  [expr {round(10.0 * $dbu)}]
set width [[$block getDieArea] xMax]
set cuts  {}
for {set x [expr {$step / 2}]} {$x < $width} {incr x $step} {
  lappend cuts $x
}
foreach group {page line other} {
  set count($group) [lrepeat [llength $cuts] 0]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set group [net_group $net]
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $horizontal} {
      continue
    }
    set box [$guide getBox]
    set index 0
    foreach x $cuts {
      if {[$box xMin] < $x && [$box xMax] > $x} {
        lset count($group) $index [expr {[lindex $count($group) $index] + 1}]
      }
      incr index
    }
  }
}

set out [open $report w]
puts $out [format "%8s %6s %6s %6s %6s" x_um page line other total]
set index 0
foreach x $cuts {
  set page  [lindex $count(page) $index]
  set line  [lindex $count(line) $index]
  set other [lindex $count(other) $index]
  puts $out [format "%8.1f %6d %6d %6d %6d" [expr {$x / double($dbu)}] \
    $page $line $other [expr {$page + $line + $other}]]
  incr index
}
close $out
