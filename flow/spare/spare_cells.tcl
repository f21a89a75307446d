# ------------------------------------------------------------------
# spare_cells.tcl
# Spare clusters on a routed or placed database
# ------------------------------------------------------------------

# The speed grade sources this in its placement stage, ahead of the tree,
# on the database that the stage holds.
set in_flow [expr {[info exists ::env(SPARE_IN_FLOW)] && $::env(SPARE_IN_FLOW)}]
if {!$in_flow} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design spare_start.odb spare_start.sdc
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Cluster mix
# ------------------------------------------------------------------

# Every cluster holds these, in this order along its row. The names
# after the cluster number are kept by the metal-only ECO, which finds
# its spares by them.
set mix {
  inv_small INVx2_ASAP7_75t_L
  inv_large INVx4_ASAP7_75t_L
  buf_small BUFx2_ASAP7_75t_L
  buf_large BUFx4_ASAP7_75t_L
  nand2     NAND2xp5_ASAP7_75t_L
  nor2      NOR2xp67_ASAP7_75t_L
  and2      AND2x2_ASAP7_75t_L
  or2       OR2x2_ASAP7_75t_L
  aoi22     AOI22xp5_ASAP7_75t_L
  oai22     OAI22xp5_ASAP7_75t_L
  xor2      XOR2x2_ASAP7_75t_L
  dff       SDFHx1_ASAP7_75t_L
  icg       ICGx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

set banned_file [open $::env(SPARE_BANNED)]
set banned [split [string trim [read $banned_file]] "\n"]
close $banned_file

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

set cluster_area [master_area $tie_master]
set cluster_width [$tie_master getWidth]
dict for {role name} $mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 990 "spare master $name is in no LEF"
  }
  if {$name in $banned} {
    utl::error FLW 991 "spare master $name is banned by the kit update"
  }
  set cluster_area [expr {$cluster_area + [master_area $master]}]
  incr cluster_width [$master getWidth]
}

# ------------------------------------------------------------------
# Placed area
# ------------------------------------------------------------------

# Logic, buffers, clock tree and tie cells count. Fillers, decaps and
# taps do not, nor do the macros.
proc counted {inst} {
  set type [[$inst getMaster] getType]
  expr {[string match CORE* $type] && $type ne "CORE_SPACER" && $type ne "CORE_WELLTAP"}
}

set cell_area 0.0
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
utl::info FLW 992 [format "Placed standard-cell area %.2f um2, cluster %.5f um2." $cell_area $cluster_area]

# ------------------------------------------------------------------
# Allowed area
# ------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
set fences {}
foreach name $::env(SPARE_FENCES) {
  lappend fences $name [lindex [[$block findRegion $name] getBoundaries] 0]
}
foreach name $::env(SPARE_AVOID) {
  lappend keepouts [lindex [[$block findRegion $name] getBoundaries] 0]
}

proc inside {box x y} {
  expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

# A point is free where some row covers it and no keep-out does. Beside
# a fence, only the fence itself is free, which keeps the top's edge
# columns to their fenced band.
proc free_point {x y} {
  set on_row 0
  foreach box $::rows {
    if {[inside $box $x $y]} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $::keepouts {
    if {[inside $box $x $y]} {
      return 0
    }
  }
  foreach {name box} $::fences {
    if {$x >= [$box xMin] && $x < [$box xMax] && ![inside $box $x $y]} {
      return 0
    }
  }
  return 1
}

# A cluster needs its whole row length and one row above and below
proc free_cluster {x y} {
  set half_x [expr {$::cluster_width / 2 + $::dbu}]
  set half_y [expr {round(0.5 * $::dbu)}]
  foreach dx [list [expr {-$half_x}] 0 $half_x] {
    foreach dy [list [expr {-$half_y}] 0 $half_y] {
      if {![free_point [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return 0
      }
    }
  }
  return 1
}

proc grid_points {pitch} {
  set core [$::block getCoreArea]
  set step [expr {round($pitch * $::dbu)}]
  set columns [expr {int([$core dx] / $step)}]
  set lines   [expr {int([$core dy] / $step)}]
  set x0 [expr {[$core xMin] + ([$core dx] - $columns * $step + $step) / 2}]
  set y0 [expr {[$core yMin] + ([$core dy] - $lines * $step + $step) / 2}]
  set points {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$x0 + $i * $step}]
      set y [expr {$y0 + $j * $step}]
      if {[free_cluster $x $y]} {
        lappend points [list $x $y]
      }
    }
  }

  # A fence narrower than the pitch gets a column of its own down its
  # middle, on the grid's lines, so that its registers have spares
  foreach {name box} $::fences {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set j 0} {$j < $lines} {incr j} {
      set y [expr {$y0 + $j * $step}]
      set taken 0
      foreach point $points {
        if {[inside $box {*}$point] && abs([lindex $point 1] - $y) < $step / 2} {
          set taken 1
        }
      }
      if {!$taken && [free_cluster $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# ------------------------------------------------------------------
# Pitch
# ------------------------------------------------------------------

# The pitch is the one on a 0.1 um scale whose cluster count gives the
# share nearest the aim, within 1% to 2% of the placed area.
set aim [expr {$::env(SPARE_SHARE) / 100.0}]
set best {}
for {set tenths 80} {$tenths <= 600} {incr tenths} {
  set pitch  [expr {$tenths / 10.0}]
  set points [grid_points $pitch]
  set share  [expr {[llength $points] * $cluster_area / $cell_area}]
  if {$share < 0.01} {
    break
  }
  if {$share <= 0.02 && ($best eq "" || abs($share - $aim) < abs([lindex $best 1] - $aim))} {
    set best [list $pitch $share $points]
  }
}
if {$best eq ""} {
  utl::error FLW 993 "no pitch gives a spare share of 1% to 2%"
}
lassign $best pitch share points
utl::info FLW 994 [format "Pitch %.1f um, %d clusters, %.2f%% of the placed area." \
  $pitch [llength $points] [expr {100 * $share}]]

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

remove_fillers
set fillers {}
dict for {name state} $start {
  if {[$block findInst $name] eq "NULL"} {
    lappend fillers $name
  }
}
foreach name $fillers {
  dict unset start $name
}
utl::info FLW 995 "[llength $fillers] fillers removed."

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 996 "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc new_inst {master name x y} {
  if {[$::block findInst $name] ne "NULL"} {
    utl::error FLW 997 "cell $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set tie_nets {}
set spares {}
set row_height [$tie_master getHeight]
foreach point $points {
  lassign $point cx cy
  set k [llength $tie_nets]
  set x [expr {$cx - $cluster_width / 2}]
  set y [expr {$cy - $row_height / 2}]

  set tie [new_inst $tie_master spare_${k}_tie_lo $x $y]
  set net [new_net spare_${k}_lo]
  [$tie findITerm L] connect $net
  lappend tie_nets $net
  lappend spares $tie
  incr x [$tie_master getWidth]

  dict for {role name} $mix {
    set master [$db findMaster $name]
    set inst [new_inst $master spare_${k}_$role $x $y]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    lappend spares $inst
    incr x [$master getWidth]
  }

  # A cluster in an edge column joins the column's fence group
  foreach {fence box} $fences {
    if {[inside $box $cx $cy]} {
      set group [$block findGroup $fence]
      foreach inst [lrange $spares end-[dict size $mix] end] {
        $group addInst $inst
      }
    }
  }
}

foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_connect

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# Every start cell is locked while the legalizer runs, so only the
# spares move into free sites near their cluster's point.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Start wires stay as they are, so a spare input needs an M2 track over
# its pin that no start wire takes. A spare without one is kept off
# that place by a blockage and legalized again.
set tech [$db getTech]
set m2 [$tech findLayer M2]
set m2_tracks [[$block findTrackGrid $m2] getGridY]
set m2_space [$m2 getSpacing]
set taken [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $m2} {
      dict lappend taken [expr {([$shape yMin] + [$shape yMax]) / 2}] [list [$shape xMin] [$shape xMax]]
    }
  }
}

proc pin_reached {iterm} {
  set box [$iterm getBBox]
  set low  [expr {[$box xMin] - $::m2_space}]
  set high [expr {[$box xMax] + $::m2_space}]
  foreach y $::m2_tracks {
    if {$y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set free 1
    if {[dict exists $::taken $y]} {
      foreach span [dict get $::taken $y] {
        if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      return 1
    }
  }
  return 0
}

# The scan flop and the clock gate draw M2 of their own, so no start
# wire on M2 may cross them.
proc m2_crossed {inst} {
  set box [$inst getBBox]
  set low  [expr {[$box xMin] - $::m2_space}]
  set high [expr {[$box xMax] + $::m2_space}]
  foreach y $::m2_tracks {
    if {$y < [$box yMin] || $y > [$box yMax] || ![dict exists $::taken $y]} {
      continue
    }
    foreach span [dict get $::taken $y] {
      if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
        return 1
      }
    }
  }
  return 0
}

set own_m2 [dict create]
foreach inst $spares {
  set master [$inst getMaster]
  set draws 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m2} {
      set draws 1
    }
  }
  dict set own_m2 [$inst getName] $draws
}

set shut {}
for {set round 0} {$round < 20} {incr round} {
  set blocked {}
  foreach inst $spares {
    if {[dict get $own_m2 [$inst getName]] && [m2_crossed $inst]} {
      lappend blocked $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![pin_reached $iterm]} {
        lappend blocked $inst
        break
      }
    }
  }
  if {[llength $blocked] == 0} {
    break
  }
  foreach inst $blocked {
    set box [$inst getBBox]
    lappend shut [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst $spares {
    if {$inst ni $blocked} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $spares {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 989 "Round [expr {$round + 1}]: [llength $blocked] spares had no free track over a pin."
}
# A spare that the legalizer keeps next to its last place is put by a
# search of free sites in the rows around it, nearest first, inside its
# fence or outside every fence.
proc spot_allowed {inst x0 y0 x1 y1} {
  set group [$inst getGroup]
  foreach {name box} $::fences {
    set inside [expr {[inside $box $x0 $y0] && [inside $box [expr {$x1 - 1}] [expr {$y1 - 1}]]}]
    if {$group ne "NULL" && [$group getName] eq $name} {
      return $inside
    }
  }
  foreach x [list $x0 [expr {$x1 - 1}]] {
    foreach y [list $y0 [expr {$y1 - 1}]] {
      if {![free_point $x $y]} {
        return 0
      }
    }
  }
  return 1
}

proc find_spot {inst} {
  set box [$inst getBBox]
  set cx [$box xMin]
  set cy [$box yMin]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set reach [expr {40 * $::dbu}]
  set others {}
  foreach other [$::block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set b [$other getBBox]
    if {[$b xMax] > $cx - $reach && [$b xMin] < $cx + $reach && [$b yMax] > $cy - $reach && [$b yMin] < $cy + $reach} {
      lappend others [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  set candidates {}
  foreach row [$::block getRows] {
    set rb [$row getBBox]
    if {[$rb yMin] < $cy - $reach || [$rb yMin] > $cy + $reach || [$rb yMax] - [$rb yMin] != $height} {
      continue
    }
    set step [[$row getSite] getWidth]
    set first [expr {max([$rb xMin], ($cx - $reach - [$rb xMin]) / $step * $step + [$rb xMin])}]
    for {set x $first} {$x + $width <= [$rb xMax] && $x < $cx + $reach} {incr x $step} {
      lappend candidates [list [expr {abs($x - $cx) + abs([$rb yMin] - $cy)}] $x [$rb yMin] [$row getOrient]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + $height}]
    if {![spot_allowed $inst $x $y $x1 $y1]} {
      continue
    }
    set clash 0
    foreach b $others {
      if {[lindex $b 0] < $x1 && [lindex $b 2] > $x && [lindex $b 1] < $y1 && [lindex $b 3] > $y} {
        set clash 1
        break
      }
    }
    if {$clash} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[dict get $::own_m2 [$inst getName]] && [m2_crossed $inst]} {
      continue
    }
    set reached 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![pin_reached $iterm]} {
        set reached 0
        break
      }
    }
    if {$reached} {
      utl::info FLW 987 [format "%s put %.2f um from its last place." [$inst getName] [expr {$distance / double($::dbu)}]]
      return 1
    }
  }
  return 0
}

foreach inst $blocked {
  $inst setPlacementStatus PLACED
  if {![find_spot $inst]} {
    utl::error FLW 988 "[$inst getName] has no free track over a pin within 40 um"
  }
}
foreach blockage $shut {
  odb::dbBlockage_destroy $blockage
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
dict for {name state} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne $state} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 998 "$moved start cells moved, changed or went missing"
}

# Ahead of the tree the spares are fixed, so that no later legalization
# moves them, and the fillers come with the routed design.
if {$in_flow} {
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
} else {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------

set list_file [open $::env(SPARE_NETS) w]
foreach net $tie_nets {
  puts $list_file [$net getName]
}
close $list_file

utl::info FLW 999 [format "%d spares in %d clusters, %d tie nets." \
  [llength $spares] [llength $points] [llength $tie_nets]]
if {!$in_flow} {
  write_def [file join $::env(RESULTS_DIR) spare_placed.def]
  write_db  [file join $::env(RESULTS_DIR) spare_placed.odb]
}
