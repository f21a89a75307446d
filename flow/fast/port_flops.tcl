# ------------------------------------------------------------------
# port_flops.tcl
# SLVT flops on the column input pins
# ------------------------------------------------------------------

# The column input flops close setup at SS and hold at FF with no ps to
# spare (Run 031). The SLVT scan flop of the same size takes about 6 ps
# less setup time at SS, which widens that window, so these flops are
# swapped to it before timing repair.

set db    [ord::get_db]
set block [ord::get_db_block]
set count 0

foreach pattern $::env(FAST_SLVT_FLOPS) {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(SDFH.*_ASAP7_75t_)L$} $name -> stem]} {
      continue
    }
    set master [$db findMaster ${stem}SL]
    if {$master eq "NULL"} {
      utl::error FLW 975 "no SLVT twin of $name"
    }
    $inst swapMaster $master
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 976 "no LVT flop matches $::env(FAST_SLVT_FLOPS)"
}
utl::info FLW 977 "$count column input flops swapped to SLVT"
