# ------------------------------------------------------------------
# chain_procs.tcl
# Procedures shared by the scan stitching steps
# ------------------------------------------------------------------

# Clock port behind a flop's clock pin, through buffers and clock gates
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] && $clock_pin ne "NULL"} {
      set iterm $clock_pin
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first stage of a synchronizer may not end a chain: its output is
# then seen at a port and the crossing check fails.
proc scan_sync_first_stage {inst} {
  if {![regexp {^(.*u_sync[^./]*)[./]} [$inst getName] -> prefix]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    set other [$load getInst]
    if {$other ne $inst && [[$load getMTerm] getName] eq "D" &&
        [string first $prefix [$other getName]] == 0} {
      return 1
    }
  }
  return 0
}

proc scan_output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# Chain order for the scan shift check, one block per chain
proc scan_write_report {path report} {
  file mkdir [file dirname $path]
  set out [open $path w]
  puts $out [format "%-6s %-8s %8s %8s  %s" chain clock flops inverts "first / last"]
  foreach entry $report {
    lassign $entry bit clock order
    set length [llength $order]
    puts $out [format "%-6s %-8s %8d %8s  %s / %s" $bit $clock $length \
      [expr {$length % 2 ? "yes" : "no"}] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    utl::info FLW 926 "scan chain $bit on $clock: $length flops"
  }
  foreach entry $report {
    lassign $entry bit clock order
    puts $out "\nchain $bit scan_in\[$bit\] -> scan_out\[$bit\]"
    foreach inst $order {
      puts $out "  [$inst getName]"
    }
  }
  close $out
}
