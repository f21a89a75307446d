# ------------------------------------------------------------------
# stitch_chains.tcl
# Scan chains stitched by placed location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] chain_procs.tcl]

# ------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------

set flops_by_clock [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 920 "no clock port found behind [$inst getName]"
  }
  dict lappend flops_by_clock $root $inst
}
if {$unplaced > 0} {
  utl::error FLW 921 "$unplaced scan flops are not placed yet"
}

# Each chain is BIT:CLOCK, on scan_in[BIT] and scan_out[BIT], and takes
# its share of the flops behind that clock port.
set chains_by_clock [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] bit clock
  dict lappend chains_by_clock $clock $bit
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 922 "flops on $clock but no chain for it in SCAN_CHAINS"
  }
}

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------

# Bands of a few rows are walked in alternate directions, up the west
# half of a strip and back down its east half, so that a chain starts and
# ends near the pins on the south edge.
proc scan_serpentine {flops band upward} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_location $inst] x y
    lappend keyed [list $inst $x [expr {int($y / $band)}]]
  }
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 2}]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  set order {}
  set east 1
  foreach b $bands {
    set members [lsearch -all -inline -index 2 -integer $keyed $b]
    set members [lsort -real -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend order [lindex $item 0]
    }
    set east [expr {!$east}]
  }
  return $order
}


set band [expr {round(2.16 * $dbu)}]
set chains [dict create]
dict for {clock bits} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 923 "chain on $clock but no flops on it"
  }
  set flops [dict get $flops_by_clock $clock]
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[scan_location $inst]}]]
  set count  [llength $sorted]
  set strips [llength $bits]
  for {set s 0} {$s < $strips} {incr s} {
    set first [expr {($s * $count) / $strips}]
    set last  [expr {(($s + 1) * $count) / $strips - 1}]
    set strip [lrange $sorted $first $last]
    set middle [expr {[llength $strip] / 2}]
    set west [lmap item [lrange $strip 0 [expr {$middle - 1}]] {lindex $item 0}]
    set east [lmap item [lrange $strip $middle end] {lindex $item 0}]
    set order [concat [scan_serpentine $west $band 1] [scan_serpentine $east $band 0]]
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [scan_sync_first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] $end-1 [lindex $order end]]
      incr end -1
    }
    dict set chains [lindex [lsort -integer $bits] $s] [list $clock $order]
  }
}

# ------------------------------------------------------------------
# Connect
# ------------------------------------------------------------------

# Removes the tie cell, and any single-input cells behind it, that drive
# a tied port, leaving a tie that still has other loads in place.
proc scan_remove_constant {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      utl::error FLW 925 "$port already has a load, [[$iterm getInst] getName]"
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$inst getITerms]] > 0} {
        set used 0
        foreach pin [$inst getITerms] {
          if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
    } elseif {[llength $inputs] == 1} {
      set upstream [[lindex $inputs 0] getNet]
      odb::dbInst_destroy $inst
      if {$upstream ne "NULL" && [llength [$upstream getBTerms]] == 0} {
        set loads 0
        foreach pin [$upstream getITerms] {
          if {![$pin isOutputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          scan_remove_constant $upstream $port
          odb::dbNet_destroy $upstream
        }
      }
    } else {
      utl::error FLW 927 "$port is driven by logic, [$inst getName]"
    }
  }
}

set buffer_master [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set report {}
dict for {bit chain} $chains {
  lassign $chain clock order
  set in_port  [$block findBTerm "scan_in\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 924 "scan_in\[$bit\] or scan_out\[$bit\] is missing"
  }

  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $in_port connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_output_net $block $inst]
  }

  # The port is tied low in the RTL. Its constant driver goes, and a
  # buffer beside the last flop drives the port, so that no functional
  # net takes it.
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$bit\]"]
    $out_port connect $out_net
  }
  scan_remove_constant $out_net "scan_out\[$bit\]"
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  lassign [scan_location [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $previous
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
  lappend report [list $bit $clock $order]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

scan_write_report $::env(SCAN_REPORT) $report
