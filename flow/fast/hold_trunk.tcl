# ------------------------------------------------------------------
# hold_trunk.tcl
# Input trunks kept out of hold repair
# ------------------------------------------------------------------

# The page_valid trunk feeds the FIFO entry clock gates, which need
# every picosecond of setup, and the write pointer, which needs hold.
# Hold repair once sized its port buffer down for the pointer (1.1 GHz
# tile, Run 023). While hold is repaired, the trunk's nets and buffers
# from the port to the first net that branches are held, so hold cells
# go on the branches. Setup repair still sees the whole trunk.

proc trunk_objects {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 960 "no port $port_name for the held trunk"
  }
  set nets {}
  set insts {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    lappend nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    lappend insts $inst
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  return [list $nets $insts]
}

proc hold_trunk {state} {
  foreach port $::env(HOLD_TRUNK_PORTS) {
    lassign [trunk_objects $port] nets insts
    foreach object [concat $nets $insts] {
      $object setDoNotTouch $state
    }
    if {$state} {
      utl::info FLW 961 "$port trunk held: [llength $nets] nets, [llength $insts] buffers"
    }
  }
}

if {[info commands trunk_repair_timing_helper] eq ""} {
  rename repair_timing_helper trunk_repair_timing_helper
  proc repair_timing_helper {args} {
    if {"-setup" in $args} {
      trunk_repair_timing_helper {*}$args
      return
    }
    if {"-hold" ni $args} {
      trunk_repair_timing_helper -setup {*}$args
    }
    set options [lsearch -all -inline -not -exact $args -hold]
    hold_trunk 1
    trunk_repair_timing_helper -hold {*}$options
    hold_trunk 0
  }
}
