# ------------------------------------------------------------------
# cts_repair.tcl
# SRAM clocks, port budgets and timing repair
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# A net is on the free clock when no clock gate stands between it and
# the clock port.
proc free_clock_net {net} {
  for {set level 0} {$level < 32} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

# Each SRAM gets a buffer of its own beside the leaf buffer of the
# nearest register on the free clock, fed from the same net. Its clock
# then arrives with that of the registers around it. Hung straight on a
# leaf net, the 25 fF pin came about 150 ps late at the slow corner.
# The buffer stands beside the leaf buffer and drives the long wire to
# the pin itself. Placed at the pin, its input wire (55 to 80 um) loaded
# the small buffer that also drives the leaf, whose registers then came
# 30 ps after the rest of the tile.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend leaves [list $inst [$clock_pin getNet]]
}

set count 0
foreach pin $::sram_clock_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [lindex $leaf 1]]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    set net [lindex $candidate 1]
    if {[llength [$net getBTerms]] == 0 && [free_clock_net $net]} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 911 "no free clock leaf for [[$pin getInst] getName]"
  }

  set leaf_buffer [[$chosen getFirstOutput] getInst]
  set feed ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }

  # The wire to the pin costs about one level of the tree, so the buffer
  # takes its clock one level further up, beside the leaf's own driver.
  set master [$leaf_buffer getMaster]
  set upper [[$feed getFirstOutput] getInst]
  if {[llength [$feed getBTerms]] == 0 && ![string match ICG* [[$upper getMaster] getName]]} {
    set leaf_buffer $upper
    foreach iterm [$upper getITerms] {
      if {[$iterm isInputSignal]} {
        set feed [$iterm getNet]
      }
    }
  }

  set buffer [odb::dbInst_create $block $master sram_clkbuf_$count]
  set net    [odb::dbNet_create $block sram_clknet_$count]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  puts "cts_repair: [[$pin getInst] getName] beside [$leaf_buffer getName] on [$feed getName]"
  incr count
}

# ------------------------------------------------------------------
# Scan chains in tree order
# ------------------------------------------------------------------

# Stitched by location, consecutive flops of a chain sat on different
# leaves of the tree, and the skew between leaves cost hold buffers on
# most links. The chains now follow the tree's leaves.
source [file join $::env(TILE_FLOW_DIR) .. scan stitch_by_leaf.tcl]

global_connect
detailed_placement

# ------------------------------------------------------------------
# Constraints against the tree
# ------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which is
# known only now. The flow's own copy of the SDC is gone by this step.
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
