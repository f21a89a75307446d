# ------------------------------------------------------------------
# eco.tcl
# Repair of the routed top on its extracted wires
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# The port delays count from the register nearest the mean clock
# arrival, which the saved constraints fixed on the tree's estimate.
# Read again on the routed tree, they take the register that sign-off
# takes. scan_en stays free, as in the clock tree stage.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Parasitics of the routed wires
set spef [file join $::env(RESULTS_DIR) 5_4_eco_routed.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# A speed grade's own changes ahead of the repair
if {[info exists ::env(TOP_ECO_HOOK)]} {
  source $::env(TOP_ECO_HOOK)
}

# Master and place of every cell before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The project's barred cells hold here too, or the repairs take RVT cells.
set_dont_use $::env(DONT_USE_CELLS)

# Slew, capacitance and fanout. Sign-off read the slew of a few long
# port nets up to 9% above this extraction, so the repair keeps 15% in
# hand.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10

# Hold on the extracted wires. The repair before routing works on
# estimates and on the reference registers of the tree's estimate, and
# sign-off read a scan input's port path 1.4 ps short of hold after it.
# 4 ps are kept in hand, as sign-off's extraction read hold up to 2.2 ps
# worse than the flow's own (Run 019). A speed grade may keep another
# margin and give the repair options of its own.
set hold_margin 4
set hold_options {}
if {[info exists ::env(TOP_ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
}
if {[info exists ::env(TOP_ECO_HOLD_OPTIONS)]} {
  set hold_options $::env(TOP_ECO_HOLD_OPTIONS)
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options {*}$::env(TOP_ROUTED_HOLD_ARGS)

# A speed grade may repair setup on the extracted wires after that
if {[info exists ::env(TOP_ECO_SETUP_OPTIONS)]} {
  repair_timing -setup {*}$::env(TOP_ECO_SETUP_OPTIONS)
}
if {[info exists ::env(TOP_ECO_TRIM_HOOK)]} {
  source $::env(TOP_ECO_TRIM_HOOK)
}
detailed_placement

# Nets on new, resized or moved cells lose their wires and are routed
# again. The router keeps every other wire.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that a speed grade's hook rewired ahead of the repair
if {[info exists ::eco_rewired_nets]} {
  foreach name $::eco_rewired_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 840 "[dict size $touched] nets are routed again after the repair."

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db [file join $::env(RESULTS_DIR) 5_4_eco.odb]
