# ------------------------------------------------------------------
# clock_latency.tcl
# Tile clock latency at its port registers, one corner
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(ABSTRACT_STAGE)
load_design $stage.odb ${stage}_views.sdc
read_spef [file join $::env(RESULTS_DIR) $stage.spef]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Register clock pins behind data pins, clock gates left out
proc register_clocks {pins} {
  set found [dict create]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock] $clock
    }
  }
  return [dict values $found]
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Port registers
set inputs  [get_ports -filter "direction == input && name != clk && name !~ scan_*"]
set outputs [get_ports -filter "direction == output && name !~ scan_*"]
set port_clocks [concat \
  [register_clocks [get_fanout -from $inputs -endpoints_only -flat]] \
  [register_clocks [get_fanin -to $outputs -startpoints_only -flat]]]
set port_clocks [get_pins [lsort -unique [lmap pin $port_clocks {get_full_name $pin}]]]

# Every register
set all_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
    lappend all_clocks $pin
  }
}

if {[llength $port_clocks] == 0 || [llength $all_clocks] == 0} {
  puts "ERROR: no registers found"
  exit 1
}

set port_arrivals [lmap pin $port_clocks {get_property $pin arrival_max_rise}]
set all_arrivals  [lmap pin $all_clocks {get_property $pin arrival_max_rise}]
set port_mean [mean_of $port_arrivals]
set port_earliest [tcl::mathfunc::min {*}$port_arrivals]
set port_latest   [tcl::mathfunc::max {*}$port_arrivals]
set all_mean  [mean_of $all_arrivals]
set latest    [tcl::mathfunc::max {*}$all_arrivals]

set out [open $::env(LATENCY_FILE) w]
puts $out [format "corner %s port_registers %d port_earliest_ps %.2f port_mean_ps %.2f port_latest_ps %.2f" \
  $::env(ABSTRACT_CORNER) [llength $port_clocks] $port_earliest $port_mean $port_latest]
puts $out [format "registers %d mean_ps %.2f latest_ps %.2f" [llength $all_clocks] $all_mean $latest]
close $out
