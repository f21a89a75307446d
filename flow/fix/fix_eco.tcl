# ------------------------------------------------------------------
# fix_eco.tcl
# Functional ECO on a routed database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design fix_start.odb fix_start.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set prefix $::env(FIX_PREFIX)

# ------------------------------------------------------------------
# Barred cells
# ------------------------------------------------------------------

set banned_file [open $::env(FIX_BANNED)]
set banned [split [string trim [read $banned_file]] "\n"]
close $banned_file
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $banned

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set start       [dict create]
set start_touch [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [cell_state $inst]
  dict set start_touch [$inst getName] [$inst isDoNotTouch]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# A new cell belongs to no fence. One that stands in a fence joins it,
# so the legalizer does not push it out of the top's edge columns.
proc join_fences {} {
  set joined 0
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [dict exists $::start [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach group [$::block getGroups] {
      if {[$group getRegion] eq "NULL"} {
        continue
      }
      foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  utl::info FLW 979 "$joined new cells joined their fence."
}

# Cells that still stand as they started are locked while the
# legalizer runs, so only the ECO's own cells move.
proc legalize {} {
  join_fences
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start $name]
        && [dict get $::start $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins differ from the start
proc changed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# Wires of the start database, extracted with the kit update's rules,
# time the repair at both corners. New and changed nets get estimates.
extract_parasitics -ext_model_file $::env(FIX_RCX_RULES)
set start_spef [file join $::env(RESULTS_DIR) fix_start.spef]
write_spef $start_spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $start_spef
}

puts "fix: start database with the kit update's RC"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

remove_fillers
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "the patch names cell $name, which the database lacks"
  }
  return $inst
}

proc new_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 981 "the patch names master $master_name, which no LEF holds"
  }
  if {[$::block findInst $name] ne "NULL"} {
    utl::error FLW 982 "cell $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Names hold brackets and dollars, so lines are split, never read as lists
set patch_file [open $::env(FIX_PATCH)]
set patch_lines [split [string trim [read $patch_file]] "\n"]
close $patch_file

set counts    [dict create]
set registers [dict create]
foreach line $patch_lines {
  lassign [split $line " "] kind first second third fourth
  dict incr counts $kind
  switch -- $kind {
    net {
      set net [odb::dbNet_create $block $first]
      $net setSigType SIGNAL
    }
    flop {
      new_cell $first $second $third $fourth
      dict set registers $first 1
    }
    cell {
      new_cell $first $second $third $fourth
    }
    remove {
      set inst [find_inst $first]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
    }
    connect {
      set iterm [[find_inst $first] findITerm $second]
      set net [$block findNet $third]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        utl::error FLW 983 "cannot connect $first/$second to $third"
      }
      $iterm disconnect
      $iterm connect $net
    }
    default {
      utl::error FLW 984 "unknown patch line: $line"
    }
  }
}
dict for {kind count} $counts {
  puts [format "fix: %-8s %6d" $kind $count]
}

# Nets that the patch left without pins
foreach net [changed_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Synthesis maps to the full kit, so the copied cones may hold barred
# cells. They go through the kit update's cell map, under the prefix.
source $::env(FIX_SWAP_SCRIPT)
legalize

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Only the touched paths are repaired. Their cones run back from the
# pins that the patch connected to the registers, ports and macros that
# launch them, and only their cells and nets are free while the repair
# runs. Every other start cell and unchanged net is held.
set stop_masters {SDF* DFF* ASYNC_DFF* ICG* DHL* DLL*}
set cone_cells [dict create]
set cone_nets  [dict create]
set queue {}
foreach line $patch_lines {
  lassign [split $line " "] kind first second third
  if {($kind eq "connect" && [dict exists $start $first]) || $kind eq "flop"} {
    set pin [expr {$kind eq "flop" ? "D" : $second}]
    set iterm [[find_inst $first] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $cone_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict set cone_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set stop [[$inst getMaster] isBlock]
    foreach pattern $stop_masters {
      if {[string match $pattern $master]} {
        set stop 1
      }
    }
    if {$stop || [dict exists $cone_cells [$inst getName]]} {
      continue
    }
    dict set cone_cells [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
utl::info FLW 989 "Touched cones: [dict size $cone_cells] cells, [dict size $cone_nets] nets."

set held_nets {}
foreach net [changed_nets] {
  dict set cone_nets [$net getName] $net
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $cone_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![dict exists $cone_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

repair_design {*}$::env(FIX_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(FIX_HOLD_ARGS) -verbose

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_touch $name]} {
    $inst setDoNotTouch [dict get $start_touch $name]
  }
}

# The repair names its buffers by its own scheme, so every new cell
# that is not a register of the patch takes the prefix.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] || [string match "${prefix}*" $name]
      || [dict exists $registers $name]} {
    continue
  }
  $inst rename "${prefix}${name}"
  incr renamed
}
utl::info FLW 985 "$renamed repair cells take the prefix $prefix."
legalize

puts "fix: after repair"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------

# Nets whose pins changed, and nets on new or moved cells, lose their
# wires. Every other wire of the start database stays.
set reroute [dict create]
foreach net [changed_nets] {
  dict set reroute [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 986 "[dict size $reroute] nets are routed again after the ECO."

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) fix_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
source_step_tcl POST DETAIL_ROUTE

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# No banned cell, and no new cell outside the prefix but the registers
set left 0
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
  if {![dict exists $start $name] && ![string match "${prefix}*" $name]
      && ![string match "FILLER*" $name] && ![dict exists $registers $name]} {
    lappend stray $name
  }
}
if {$left > 0} {
  utl::error FLW 987 "$left banned instances are left after the ECO"
}
if {[llength $stray] > 0} {
  utl::error FLW 988 "new cells without the prefix: [lrange $stray 0 4]"
}

write_db [file join $::env(RESULTS_DIR) 5_route.odb]
