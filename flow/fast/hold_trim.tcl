# ------------------------------------------------------------------
# hold_trim.tcl
# Hold cells of the column inputs trimmed where setup misses
# ------------------------------------------------------------------

# The hold repair pads in whole delay cells, and the setup repair after
# it does not take them down, so a column input can keep 14 ps of hold
# at FF while it misses setup at SS by under 1 ps (Run 031). Where a
# flop misses the setup target and has more hold than the trim target,
# the largest delay cell ahead of its D pin takes the next smaller one,
# which gives back about 10 ps at SS and 6 ps at FF.

set db    [ord::get_db]
set block [ord::get_db_block]
set sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
set trimmed 0

proc path_slack {pin delay corner} {
  set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if {$path eq ""} {
    return Inf
  }
  return [get_property $path slack]
}

foreach pattern $::env(FAST_SLVT_FLOPS) {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/D"]
    set setup [path_slack $pin max $::env(FAST_SLOW_CORNER)]
    set hold  [path_slack $pin min $::env(FAST_FAST_CORNER)]
    if {$setup >= $::env(FAST_TRIM_SETUP) || $hold <= $::env(FAST_TRIM_HOLD)} {
      continue
    }

    # Delay cells on the single-load chain ahead of D, the largest first
    set best ""
    set best_rank 99
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      set rank [lsearch -exact $sizes [lindex [split $master _] 0]]
      if {$rank < 0 || [llength [$net getITerms]] != 2} {
        break
      }
      if {$rank < $best_rank && $rank < [llength $sizes] - 1} {
        set best $cell
        set best_rank $rank
      }
      set net ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "" || $net eq "NULL"} {
        break
      }
    }
    if {$best eq ""} {
      continue
    }
    set name [[$best getMaster] getName]
    set smaller [regsub {^HB[0-9]xp67} $name [lindex $sizes [expr {$best_rank + 1}]]]
    $best swapMaster [$db findMaster $smaller]
    utl::info FLW 982 [format "%s: setup %.1f ps, hold %.1f ps, %s from %s to %s" \
      [$inst getName] $setup $hold [$best getName] $name $smaller]
    incr trimmed
  }
}
utl::info FLW 983 "$trimmed delay cells trimmed on the column inputs"
