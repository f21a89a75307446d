# ------------------------------------------------------------------
# stitch_by_leaf.tcl
# Scan chains stitched again in clock tree order
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

source [file join [file dirname [info script]] chain_procs.tcl]

# ------------------------------------------------------------------
# Clock tree walk
# ------------------------------------------------------------------

# Flops clocked by a net, and the nets of the tree cells that it drives
proc leaf_loads {net} {
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match SDFH* [$master getName]]} {
      lappend flops $inst
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend nets [$pin getNet]
      }
    }
  }
  return [list $flops $nets]
}

proc leaf_centre {net} {
  set key [$net getName]
  if {[dict exists $::leaf_centres $key]} {
    return [dict get $::leaf_centres $key]
  }
  lassign [leaf_loads $net] flops nets
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $flops {
    lassign [scan_location $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach child $nets {
    lassign [leaf_centre $child] x y n
    set sum_x [expr {$sum_x + $x * $n}]
    set sum_y [expr {$sum_y + $y * $n}]
    incr count $n
  }
  set centre [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count] : [list 0 0 0]}]
  dict set ::leaf_centres $key $centre
  return $centre
}

proc distance {from x y} {
  expr {abs([lindex $from 0] - $x) + abs([lindex $from 1] - $y)}
}

# Depth first through the tree, nearest branch first. The flops of one
# leaf net follow each other, nearest first, so that a chain leaves a
# leaf only once and then for a branch close by in the tree.
proc leaf_walk {net} {
  lassign [leaf_loads $net] flops nets
  while {[llength $flops] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach inst $flops {
      lassign [scan_location $inst] x y
      set d [distance $::leaf_cursor $x $y]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend ::leaf_order $inst
    set ::leaf_cursor [scan_location $inst]
  }
  set nets [lmap child $nets {expr {[lindex [leaf_centre $child] 2] > 0 ? $child : [continue]}}]
  while {[llength $nets] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach child $nets {
      lassign [leaf_centre $child] x y
      set d [distance $::leaf_cursor $x $y]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set child [lindex $nets $best]
    set nets [lreplace $nets $best $best]
    leaf_walk $child
  }
}

# ------------------------------------------------------------------
# Chains of each clock
# ------------------------------------------------------------------

set chains_by_clock [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] bit clock
  dict lappend chains_by_clock $clock $bit
}

# Spare flops are held, with their clock tied off, and join no chain
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      utl::error FLW 930 "no clock port found behind [$inst getName]"
    }
    dict lappend flops_by_clock $root $inst
  }
}

# The net that scan_in feeds, behind any port buffer
proc chain_head_net {block bit} {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 931 "scan_in\[$bit\] is missing or open"
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set next ""
    foreach pin [[[lindex $loads 0] getInst] getITerms] {
      if {[$pin isOutputSignal]} {
        set next [$pin getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  utl::error FLW 932 "no scan input found behind scan_in\[$bit\]"
}

# The input that the last flop drives, ahead of the port's buffers. The
# scan output buffer of the first stitching may have been merged into
# the port buffer by then, or the port path may share a buffer of the
# functional logic. The walk stops below the first net with other loads,
# so that no functional cell is rewired.
proc chain_tail_pin {block bit} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 934 "scan_out\[$bit\] is missing or open"
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[string match SDF* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      break
    }
    set input [lindex $inputs 0]
    set upstream_net [$input getNet]
    set upstream [$upstream_net getFirstOutput]
    set loads [lmap pin [$upstream_net getITerms] {expr {[$pin isOutputSignal] ? [continue] : $pin}}]
    if {$upstream eq "NULL" || $upstream eq "" ||
        [string match SDF* [[[$upstream getInst] getMaster] getName]] ||
        [llength $loads] > 1 || [llength [$upstream_net getBTerms]] > 0} {
      return $input
    }
    set net $upstream_net
  }
  utl::error FLW 936 "no buffer found ahead of scan_out\[$bit\]"
}

set chains [dict create]
set ::leaf_centres [dict create]
dict for {clock bits} $chains_by_clock {
  set bits [lsort -integer $bits]
  set port [$block findBTerm $clock]
  set ::leaf_order {}
  set first_port [$block findBTerm "scan_in\[[lindex $bits 0]\]"]
  set box [$first_port getBBox]
  set ::leaf_cursor [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  leaf_walk [$port getNet]

  set expected [lsort [lmap inst [dict get $flops_by_clock $clock] {$inst getName}]]
  set walked [lsort -unique [lmap inst $::leaf_order {$inst getName}]]
  if {$expected ne $walked || [llength $walked] != [llength $::leaf_order]} {
    utl::error FLW 933 "the tree of $clock reaches [llength $walked] of [llength $expected] scan flops"
  }

  set count [llength $::leaf_order]
  set strips [llength $bits]
  for {set s 0} {$s < $strips} {incr s} {
    set order [lrange $::leaf_order [expr {($s * $count) / $strips}] [expr {(($s + 1) * $count) / $strips - 1}]]
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [scan_sync_first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] $end-1 [lindex $order end]]
      incr end -1
    }
    dict set chains [lindex $bits $s] [list $clock $order]
  }
}

# ------------------------------------------------------------------
# Connect
# ------------------------------------------------------------------

# Cells left without a load once the old links are gone: port and
# repair buffers on the old scan nets
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return 0
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return 0
  }
  set inst [$driver getInst]
  set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $inputs] != 1 || [string match SDF* [[$inst getMaster] getName]]} {
    return 0
  }
  set upstream [[lindex $inputs 0] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set removed 1
  if {$upstream ne "NULL"} {
    incr removed [remove_unloaded $upstream]
  }
  return $removed
}

# Driver of every load pin but the scan inputs. The stitching may change
# only the scan inputs and the pins ahead of the scan outputs.
proc functional_drivers {block} {
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
    }
    foreach port [$net getBTerms] {
      append driver " [$port getName]"
    }
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal] && [[$pin getMTerm] getName] ne "SI"} {
        dict set drivers "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $driver
      }
    }
  }
  return $drivers
}
set drivers_before [functional_drivers $block]

# Ends of every chain, found before any link moves
set heads [dict create]
set tails [dict create]
foreach bit [dict keys $chains] {
  dict set heads $bit [chain_head_net $block $bit]
  dict set tails $bit [chain_tail_pin $block $bit]
}

set old_nets [dict create]
set report {}
set same_leaf 0
set crossing 0
dict for {bit chain} $chains {
  lassign $chain clock order
  set previous [dict get $heads $bit]
  set previous_clock ""
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL" && [$si getNet] ne $previous} {
      dict set old_nets [[$si getNet] getName] [$si getNet]
    }
    $si disconnect
    $si connect $previous
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_clock ne ""} {
      if {$leaf eq $previous_clock} {
        incr same_leaf
      } else {
        incr crossing
      }
    }
    set previous_clock $leaf
    set previous [scan_output_net $block $inst]
  }

  set tail [dict get $tails $bit]
  if {[$tail getNet] ne "NULL" && [$tail getNet] ne $previous} {
    dict set old_nets [[$tail getNet] getName] [$tail getNet]
  }
  $tail disconnect
  $tail connect $previous
  lappend report [list $bit $clock $order]
}

set removed 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_unloaded $net]
  }
}
set tail_pins [lmap tail [dict values $tails] {
  string cat [[$tail getInst] getName] / [[$tail getMTerm] getName]
}]
set drivers_after [functional_drivers $block]
foreach tail [dict values $tails] {
  foreach pin [[$tail getInst] getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
      set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$sinks != 1} {
        utl::error FLW 938 "[[$tail getInst] getName] moved to a new scan end drives $sinks loads"
      }
    }
  }
}
dict for {pin driver} $drivers_before {
  if {$pin in $tail_pins || ![dict exists $drivers_after $pin]} {
    continue
  }
  if {[dict get $drivers_after $pin] ne $driver} {
    utl::error FLW 937 "the stitching moved $pin from $driver to [dict get $drivers_after $pin]"
  }
}
utl::info FLW 935 "scan links on one leaf net $same_leaf, across leaf nets $crossing, $removed old scan buffers removed"

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

scan_write_report $::env(SCAN_REPORT) $report
