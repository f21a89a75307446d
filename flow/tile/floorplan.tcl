# ------------------------------------------------------------------
# floorplan.tcl
# Tile macros, pins and keep-outs
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_box [$block getCoreArea]
set core_x0  [expr {[$core_box xMin] / double($dbu)}]
set core_y0  [expr {[$core_box yMin] / double($dbu)}]
set core_x1  [expr {[$core_box xMax] / double($dbu)}]
set core_y1  [expr {[$core_box yMax] / double($dbu)}]
set die_box  [$block getDieArea]
set die_x1   [expr {[$die_box xMax] / double($dbu)}]

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

source [file join $::env(TILE_FLOW_DIR) .. scan swap_flops.tcl]

# ------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------

set sram_master "fakeram_256x64"
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(u_dict|u_pbuf)[./\\]+u_ram_(even|odd)} $name -> owner parity]} {
    utl::error FLW 901 "unexpected $sram_master instance $name"
  }
  dict set srams $owner.$parity $inst
}
if {[dict size $srams] != 4} {
  utl::error FLW 902 "found [dict size $srams] of the four SRAMs"
}

set sram_master_db [[dict get $srams u_dict.even] getMaster]
set sram_width  [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set channel     $::env(TILE_SRAM_CHANNEL)

# The macro's pins sit 0.060 um above its origin and the M4 tracks start
# at 0.012, so the origin goes on the 0.048 um grid to keep every pin on a
# track. The core's north edge is chosen to make that exact.
set sram_y [expr {$core_y1 - $sram_height}]
if {abs($sram_y / 0.048 - round($sram_y / 0.048)) > 1e-6} {
  utl::error FLW 903 "SRAM row at y=$sram_y um is off the M4 track grid"
}

# Pins are on the west edge in R0 and on the east edge in MY, so each
# pair faces its pins into the channel between them.
set placement [list \
  u_dict.even MY $core_x0 \
  u_dict.odd  R0 [expr {$core_x0 + $sram_width + $channel}] \
  u_pbuf.even MY [expr {$core_x1 - 2 * $sram_width - $channel}] \
  u_pbuf.odd  R0 [expr {$core_x1 - $sram_width}]]

foreach {key orient x} $placement {
  set inst [dict get $srams $key]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# Hard blockages as wide as the row halo keep cells off the SRAM edges,
# so the M4 pin escapes stay clear.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach key [dict keys $srams] {
  set box [[dict get $srams $key] getBBox]
  set x0 [expr {max([$box xMin] - round($halo_x * $dbu), [$core_box xMin])}]
  set y0 [expr {max([$box yMin] - round($halo_y * $dbu), [$core_box yMin])}]
  set x1 [expr {min([$box xMax] + round($halo_x * $dbu), [$core_box xMax])}]
  set y1 [expr {min([$box yMax] + round($halo_y * $dbu), [$core_box yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West to east, as the page bus and the line chain run along the spine.
set west_pins [concat \
  [bus_bits scan_in 4] scan_en [bus_bits scan_out 4] rst_n \
  page_valid page_first page_last [bus_bits page_desc 64] \
  [bus_bits page_data 256] page_credit code_error length_error]
set east_pins [concat \
  line_ready line_valid [bus_bits line_part 5] [bus_bits line_bits 10] \
  [bus_bits line_data 512]]

set pin_layer  M5
set pin_pitch  0.048
set pin_offset 0.012
set half_gap   2.0

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name ne "clk" && $name ni $west_pins && $name ni $east_pins} {
    utl::error FLW 904 "port $name has no place in the pin plan"
  }
}

proc place_pin_row {pins x0 x1 layer pitch offset} {
  set count  [llength $pins]
  set tracks [expr {int(($x1 - $x0) / $pitch / $count)}]
  if {$tracks < 2} {
    utl::error FLW 905 "[llength $pins] pins do not fit between $x0 and $x1 um"
  }
  set step  [expr {$tracks * $pitch}]
  set start [expr {($x0 + $x1 - ($count - 1) * $step) / 2.0}]
  set start [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
  set x $start
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x 0] \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set middle [expr {$die_x1 / 2.0}]
place_pin_row $west_pins [expr {$core_x0 + 1.0}] [expr {$middle - $half_gap}] \
  $pin_layer $pin_pitch $pin_offset
place_pin_row $east_pins [expr {$middle + $half_gap}] [expr {$core_x1 - 1.0}] \
  $pin_layer $pin_pitch $pin_offset

# The clock enters at the middle of the spine edge, so the tree root is
# central to both SRAM pairs.
set clk_x [expr {$pin_offset + round(($middle - $pin_offset) / $pin_pitch) * $pin_pitch}]
place_pin -pin_name clk -layer $pin_layer -location [list $clk_x 0] \
  -force_to_die_boundary
