# ------------------------------------------------------------------
# swap_banned.tcl
# Replace banned cells through the kit update's cell map
# ------------------------------------------------------------------

# The map is the file named by ECO_CELL_MAP, with pins given as
# NEW=OLD. The second cell of a pair takes the name of the replaced
# instance with _eco appended, and the net between the two _eco_inner.

set swap_block [ord::get_db_block]
set swap_db    [ord::get_db]

# ------------------------------------------------------------------
# Cell map
# ------------------------------------------------------------------

set swap_map [dict create]
set map_file [open $::env(ECO_CELL_MAP)]
foreach line [split [read $map_file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] banned form first first_pins second second_pins
  dict set swap_map $banned [list $form $first $first_pins $second $second_pins]
}
close $map_file

proc swap_master {name} {
  set master [$::swap_db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "cell map names $name, which no LEF holds"
  }
  return $master
}

proc swap_pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# A new cell of the map, placed at x, with its pins joined as the map
# says (NEW=OLD, where OLD is a pin of the replaced cell or @inner)
proc swap_place_cell {name master x y orient pins nets inner} {
  set inst [odb::dbInst_create $::swap_block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach pair $pins {
    lassign [split $pair "="] new old
    if {$old ne "@inner" && ![dict exists $nets $old]} {
      utl::error FLW 956 "cell map names pin $old, which $name does not have"
    }
    set net [expr {$old eq "@inner" ? $inner : [dict get $nets $old]}]
    if {$net eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $new]
    if {$iterm eq "NULL"} {
      utl::error FLW 951 "[$master getName] has no pin $new"
    }
    $iterm connect $net
  }
  return $inst
}

# ------------------------------------------------------------------
# Banned instances
# ------------------------------------------------------------------

set targets {}
foreach inst [$swap_block getInsts] {
  if {[dict exists $swap_map [[$inst getMaster] getName]]} {
    lappend targets [list [$inst getName] $inst]
  }
}
set targets [lsort -index 0 $targets]

set removed [dict create]
set added   [dict create]
set swapped 0
set rebuilt 0
set paired  0

foreach target $targets {
  lassign $target name inst
  set old_master [$inst getMaster]
  lassign [dict get $swap_map [$old_master getName]] form first first_pins second second_pins
  set first_master [swap_master $first]
  dict incr removed [$old_master getName]
  dict incr added $first

  # Nets of the replaced cell by pin; an open pin stays open
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set used {}
  foreach pair [concat $first_pins [expr {$form eq "pair" ? $second_pins : {}}]] {
    lappend used [lindex [split $pair "="] 1]
  }
  foreach pin [dict keys $nets] {
    if {$pin ni $used && [dict get $nets $pin] ne "NULL"} {
      utl::error FLW 952 "cell map drops pin $pin of $name ([$old_master getName])"
    }
  }

  # A like-for-like single swaps the master in place. Otherwise the
  # cell is rebuilt under its own name, so registers' fan-in keeps its
  # gate names for the proof.
  set identity 1
  foreach pair $first_pins {
    lassign [split $pair "="] new old
    if {$new ne $old} {
      set identity 0
    }
  }
  if {$form eq "swap" && $identity
      && [swap_pin_names $old_master] eq [swap_pin_names $first_master]} {
    if {![$inst swapMaster $first_master]} {
      utl::error FLW 953 "cannot swap $name to $first"
    }
    incr swapped
    continue
  }

  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst

  set inner "NULL"
  if {$form eq "pair"} {
    set inner_name ${name}_eco_inner
    if {[$swap_block findNet $inner_name] ne "NULL"} {
      utl::error FLW 954 "net $inner_name exists already"
    }
    set inner [odb::dbNet_create $swap_block $inner_name]
    $inner setSigType SIGNAL
  }
  set first_inst [swap_place_cell $name $first_master $x $y $orient $first_pins $nets $inner]
  $first_inst setDoNotTouch $dont_touch
  incr rebuilt

  if {$form eq "pair"} {
    set second_name ${name}_eco
    if {[$swap_block findInst $second_name] ne "NULL"} {
      utl::error FLW 955 "instance $second_name exists already"
    }
    set second_master [swap_master $second]
    set second_x [expr {$x + [$first_master getWidth]}]
    swap_place_cell $second_name $second_master $second_x $y $orient $second_pins $nets $inner
    dict incr added $second
    incr paired
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts [format "swap_banned: %d banned instances, %d swapped in place, %d rebuilt, %d pairs" \
  [llength $targets] $swapped $rebuilt $paired]
puts [format "  %-30s %8s" "removed master" "count"]
foreach master [lsort [dict keys $removed]] {
  puts [format "  %-30s %8d" $master [dict get $removed $master]]
}
puts [format "  %-30s %8s" "added master" "count"]
foreach master [lsort [dict keys $added]] {
  puts [format "  %-30s %8d" $master [dict get $added $master]]
}
