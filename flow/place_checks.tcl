# ------------------------------------------------------------------
# place_checks.tcl
# Placed design against the flow's hard rules
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# The committed SDC alone, read in place of the flow's copy, so that an
# object that matches nothing and an endpoint that it leaves open are
# both reported against this netlist. The loader takes the SDC's path
# relative to the results folder. The make recipe fails on the warnings
# in this script's log.
set results [file split [file normalize $::env(RESULTS_DIR)]]
set sdc     [file split [file normalize $::env(CHECK_SDC)]]
while {[llength $results] > 0 && [lindex $results 0] eq [lindex $sdc 0]} {
  set results [lrange $results 1 end]
  set sdc     [lrange $sdc 1 end]
}
set sdc_relative [file join {*}[lrepeat [llength $results] ..] {*}$sdc]

puts "CHECK sdc $::env(CHECK_SDC)"
load_design 3_place.odb $sdc_relative
puts "CHECK sdc done"

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0

proc check_fail {rule message} {
  global failures
  incr failures
  puts "FAIL  $rule  $message"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -generated_clocks -loops

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    check_fail macro-fixed "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail macro-core "[$inst getName] lies outside the core"
  }
  set grid [expr {round(0.001 * $dbu)}]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    check_fail macro-grid "[$inst getName] is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      check_fail macro-overlap \
        "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "CHECK macros [llength $macros]"

if {[catch {check_placement -verbose} message]} {
  check_fail placement $message
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        check_fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "CHECK supply pins not connected: $open_supplies"

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    check_fail grid "[$net getName]: $message"
  }
}

puts "CHECK failures $failures"
if {$failures > 0} {
  exit 1
}
puts "CHECK PASS"
