# ------------------------------------------------------------------
# early_gates.tcl
# Clock gates taken one tree level earlier
# ------------------------------------------------------------------

# The column input registers take the 591 ps input delay, so their
# window between setup at SS and hold at FF is 215 ps less the derates'
# spread on the whole insertion delay, which no common path credits on a
# port path. At 833 ps, hold cells that close it at FF cost about twice
# their delay at SS and leave setup short. Their clock gate is taken
# one buffer further up the tree instead, so the registers behind it are
# clocked one stage early. That gives hold at FF about two thirds of the
# stage and costs setup at SS the whole stage, and the registers stay
# within 5% of the period of the mean arrival that the port budgets and
# the port skew limit count from. Both modes are timed on the result.

set block [ord::get_db_block]

foreach name $::env(FAST_EARLY_GATES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "no clock gate $name"
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    utl::error FLW 971 "$name has no driven clock net"
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 972 "$name is driven by [[$buffer getMaster] getName], not a tree buffer"
  }
  set upper ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set upper [$iterm getNet]
    }
  }
  $clock_pin disconnect
  $clock_pin connect $upper
  utl::info FLW 973 "$name moved from [$leaf getName] to [$upper getName], ahead of [$buffer getName]"

}

