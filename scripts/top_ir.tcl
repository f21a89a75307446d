# ------------------------------------------------------------------
# top_ir.tcl
# Static IR drop estimate of the routed top
# ------------------------------------------------------------------

read_db $::env(IR_ODB)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
source $::env(IR_SUPPLY_RC)

# Each tile at the power of its own sign-off run, since its timing view
# carries no power
set tile_watts [expr {$::env(IR_TILE_MW) / 1000.0}]
set tiles 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "cpart_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_watts
    incr tiles
  }
}
if {$tiles != 8} {
  error "found $tiles tile instances, not 8"
}

# Feed points of each rail from the sign-off sources
set volts $::env(IR_VOLTS)
set limit $::env(IR_LIMIT_PCT)
set sources [open $::env(IR_SOURCES)]
set text [read $sources]
close $sources

set status PASS
foreach rail {VDD VSS} {
  set start [string first "sources.$rail = \[" $text]
  if {$start < 0} {
    error "no sources.$rail in $::env(IR_SOURCES)"
  }
  set body [string range $text $start [string first "\n\]" $text $start]]
  set points [regexp -all -inline {\[\s*"M9",\s*([0-9.]+),\s*([0-9.]+)\s*\]} $body]
  set vsrc [file join $::env(IR_OUT) $rail.vsrc]
  set out [open $vsrc w]
  set count 0
  foreach {match x y} $points {
    puts $out "$x, $y, $::env(IR_SOURCE_UM), [expr {$rail eq "VDD" ? $volts : 0.0}]"
    incr count
  }
  close $out
  if {$count == 0} {
    error "no M9 point for $rail"
  }

  set voltages [file join $::env(IR_OUT) $rail.voltages.csv]
  analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $voltages

  # Worst pin voltage against the ideal rail
  set csv [open $voltages]
  gets $csv
  set worst 0.0
  set pins 0
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} {
      error "unparsed line in $voltages: $line"
    }
    set drop [expr {$rail eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
    }
    incr pins
  }
  close $csv
  if {$pins == 0} {
    error "no pin voltage in $voltages"
  }
  set pct [expr {100.0 * $worst / $volts}]
  set verdict [expr {$pct <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status FAIL
  }
  puts [format "%-4s  top IR drop %s %.2f%% (%.2f mV) at %d pins from %d points, limit %.1f%%" \
          $verdict $rail $pct [expr {1000.0 * $worst}] $pins $count $limit]
}
puts "$status  top IR drop estimate"
