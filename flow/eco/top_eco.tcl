# ------------------------------------------------------------------
# top_eco.tcl
# Kit update ECO on the routed top
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_frozen.odb eco_frozen.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Barred cells
# ------------------------------------------------------------------

set banned_file [open $::env(ECO_BANNED)]
set banned [split [string trim [read $banned_file]] "\n"]
close $banned_file
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $banned

# ------------------------------------------------------------------
# Frozen state
# ------------------------------------------------------------------

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

set frozen   [dict create]
set fence_of [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [cell_state $inst]
  if {[$inst getGroup] ne "NULL"} {
    dict set fence_of [$inst getName] [[$inst getGroup] getName]
  }
}

# A rebuilt cell is a new instance, so it leaves its fence, and a new
# cell of the repair belongs to none. Both are put in the fence that
# held the frozen cell of that name, or else the fence they stand in,
# so the legalizer does not push them out of the edge columns.
proc join_fences {} {
  set joined 0
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set base [regsub {_eco$} $name ""]
    if {[dict exists $::fence_of $base]} {
      [$::block findGroup [dict get $::fence_of $base]] addInst $inst
      incr joined
      continue
    }
    if {[dict exists $::frozen $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach group [$::block getGroups] {
      foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  utl::info FLW 970 "$joined cells joined their fence."
}

# Cells that still stand as frozen are locked while the legalizer runs,
# so only swapped, new and resized cells move.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::frozen $name]
        && [dict get $::frozen $name] eq [cell_state $inst]} {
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

# Wires of the frozen top, extracted with the kit update's rules, time
# the repair at both corners. Nets that the swap or the repair changes
# get estimates from the kit update's layer RC.
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set frozen_spef [file join $::env(RESULTS_DIR) eco_frozen.spef]
write_spef $frozen_spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $frozen_spef
}

puts "eco: frozen top with the kit update's RC"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

remove_fillers
global_route -start_incremental

source $::env(ECO_FLOW_DIR)/swap_banned.tcl
join_fences
legalize

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Sign-off read the slew of a few long port nets up to 9% above the
# flow's extraction, so the repair keeps 15% of slew in hand.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_ARGS) -verbose
join_fences
legalize

puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------

# Nets on swapped, new, resized or moved cells lose their wires. Every
# other wire of the frozen top stays.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [dict get $frozen $name] eq [cell_state $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "$changed cells changed, [dict size $touched] nets are routed again after the ECO."

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# No banned cell may be left
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 972 "$left banned instances are left after the ECO"
}

write_db [file join $::env(RESULTS_DIR) 5_route.odb]
