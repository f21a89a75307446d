# ------------------------------------------------------------------
# pins.tcl
# Pin sides of the top, from the placed tiles
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc tile_box {block dbu name} {
  set box [[$block findInst $name] getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_property $port name]
  }
  return $names
}

# --------------------------- edge stretches -------------------------

# No pin may sit over a tile, where M1 to M6 are closed from the tile to
# the die edge. Pins keep half a micron off the tile edges. The flow
# hands PLACE_PINS_ARGS to its pin placement right after this hook.
set clearance 0.5
set excluded {}
for {set index 0} {$index < 8} {incr index} {
  lassign [tile_box $block $dbu u_tile$index] x_min y_min x_max y_max
  set edge [expr {$index < 4 ? "top" : "bottom"}]
  lappend excluded -exclude [format "%s:%.3f-%.3f" $edge \
    [expr {$x_min - $clearance}] [expr {$x_max + $clearance}]]
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]

# Middle channel of the north row, between u_tile1 and u_tile2
set middle_west [expr {[lindex [tile_box $block $dbu u_tile1] 2] + $clearance}]
set middle_east [expr {[lindex [tile_box $block $dbu u_tile2] 0] - $clearance}]
set middle      [expr {($middle_west + $middle_east) / 2}]

# ------------------------------ sides -------------------------------

# Column and line pins share the band of the edge column fences
set band_low  [expr {[lindex [tile_box $block $dbu u_tile4] 3] - $::env(TOP_EDGE_REACH)}]
set band_high [expr {[lindex [tile_box $block $dbu u_tile0] 1] + $::env(TOP_EDGE_REACH)}]
set band      [format "%.3f-%.3f" $band_low $band_high]

set_io_pin_constraint -pin_names [port_names col_*] -region left:$band
set_io_pin_constraint -pin_names [port_names line_*] -region right:$band
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:*

set register_port [lsearch -all -inline -not -exact [port_names reg_*] reg_clk]
set_io_pin_constraint -pin_names $register_port \
  -region [format "top:%.3f-%.3f" $middle_west $middle_east]

# Clocks and core reset in the middle of that channel, so that the
# root of each tree sits at the middle of the spine
set_io_pin_constraint -pin_names {clk reg_clk rst_n} \
  -region [format "top:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
