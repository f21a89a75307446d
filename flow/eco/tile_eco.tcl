# ------------------------------------------------------------------
# tile_eco.tcl
# Kit update ECO on the routed tile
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

set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [cell_state $inst]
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

# Wires of the frozen tile, extracted with the kit update's rules, time
# the repair. Nets that the swap or the repair changes get estimates.
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set frozen_spef [file join $::env(RESULTS_DIR) eco_frozen.spef]
write_spef $frozen_spef
read_spef $frozen_spef

puts "eco: frozen tile with the kit update's RC"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

remove_fillers
global_route -start_incremental

source $::env(ECO_FLOW_DIR)/swap_banned.tcl
legalize

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
legalize

puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------

# Nets on swapped, new, resized or moved cells lose their wires. Every
# other wire of the frozen tile stays.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [dict get $frozen $name] eq [cell_state $inst]} {
    continue
  }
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
utl::info FLW 960 "[dict size $touched] nets are routed again after the ECO."

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
source_step_tcl POST DETAIL_ROUTE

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
  utl::error FLW 961 "$left banned instances are left after the ECO"
}

write_db [file join $::env(RESULTS_DIR) 5_route.odb]
