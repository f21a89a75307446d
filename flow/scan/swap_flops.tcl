# ------------------------------------------------------------------
# swap_flops.tcl
# Plain flops to scan flops, enable on scan_en
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Every DFFHQN of drive N and flavour V becomes SDFHxN of flavour V under
# its own name, with D, CLK and QN on their old nets. The masters differ
# in pin count, so the flop is rebuilt rather than swapped in place. SI
# stays open until the chains are stitched after the first placement.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    if {[regexp {^DFF} $master]} {
      lappend left "[$inst getName] ($master)"
    }
    continue
  }
  set target [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  if {$target eq "NULL"} {
    utl::error FLW 911 "no scan twin for [$inst getName] ($master)"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $target $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

# A flop that has no scan twin would leave a hole in the chains.
if {[llength $left] > 0} {
  utl::error FLW 912 "flops without a scan twin: [lrange $left 0 9]"
}
utl::info FLW 913 "$swapped flops swapped to scan flops"
