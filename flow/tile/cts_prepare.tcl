# ------------------------------------------------------------------
# cts_prepare.tcl
# Clock wire estimate and SRAM clock pins
# ------------------------------------------------------------------

# The tree is routed on the upper layers, which have under half the
# resistance that the platform assumes for clock wires.
set_wire_rc -clock -layer $::env(TILE_CLOCK_LAYER)

# Router settings of the tree and the repairs
source $::env(TILE_CTS_HOOK)

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off here
# and joined to the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
puts "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
