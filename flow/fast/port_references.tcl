# ------------------------------------------------------------------
# port_references.tcl
# Port delays from each corner's own reference register
# ------------------------------------------------------------------

# Sign-off times each corner in a session of its own, and counts the
# port delays from the register nearest that corner's mean clock
# arrival. In one session with both corners, the layout tool takes one
# reference register for both, which read the column inputs' setup
# 14 ps below sign-off's (Run 031). The constraints are read again here
# with the slow corner's reference for the longest delays and the fast
# corner's for the shortest, as the two sessions of sign-off take them.

set ::references [dict create]
foreach clock [list $::env(FAST_CORE_CLOCK) $::env(FAST_REGISTER_CLOCK)] {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set best ""
    set best_gap Inf
    dict for {pin time} $pins {
      set gap [expr {abs($time - $mean)}]
      if {$gap < $best_gap} {
        set best $pin
        set best_gap $gap
      }
    }
    dict set ::references $clock $corner $best
    utl::info FLW 981 [format "%s at %s: reference %s, %.1f ps from the mean %.1f ps" \
      $clock $corner [get_full_name $best] $best_gap $mean]
  }
}

proc port_delay_reference {command arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set clock [get_name [lindex [get_clocks $clock] 0]]
  if {$index >= 0 && [dict exists $::references $clock]} {
    set corner ""
    if {"-max" in $arguments} {
      set corner $::env(FAST_SLOW_CORNER)
    } elseif {"-min" in $arguments} {
      set corner $::env(FAST_FAST_CORNER)
    }
    if {$corner ne ""} {
      set pin [dict get $::references $clock $corner]
      set arguments [lreplace $arguments [expr {$index + 1}] [expr {$index + 1}] $pin]
    }
  }
  uplevel 1 [list port_reference_$command {*}$arguments]
}

rename set_input_delay port_reference_set_input_delay
rename set_output_delay port_reference_set_output_delay
proc set_input_delay {args} {
  port_delay_reference set_input_delay $args
}
proc set_output_delay {args} {
  port_delay_reference set_output_delay $args
}
source $::env(TOP_SDC_FILE)
rename set_input_delay {}
rename set_output_delay {}
rename port_reference_set_input_delay set_input_delay
rename port_reference_set_output_delay set_output_delay
