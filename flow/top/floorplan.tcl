# ------------------------------------------------------------------
# floorplan.tcl
# Tile rows, spine and edge columns of the top
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set west       $::env(TOP_WEST_COLUMN)
set channel    $::env(TOP_CHANNEL)
set spine      $::env(TOP_SPINE)

# ---------------------------- scan flops ----------------------------

source [file join $::env(TOP_FLOW_DIR) .. scan swap_flops.tcl]

# ------------------------------ tiles -------------------------------

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set tiles [$inst getName] $inst
  }
}
for {set index 0} {$index < 8} {incr index} {
  if {![dict exists $tiles u_tile$index]} {
    utl::error FLW 801 "Block instance u_tile$index is missing from the netlist."
  }
}
if {[dict size $tiles] != 8} {
  utl::error FLW 802 "Expected 8 block instances, found [dict size $tiles]."
}

set master      [[dict get $tiles u_tile0] getMaster]
set tile_width  [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]

set south_y [expr {$core_south}]
set north_y [expr {$core_north - $tile_height}]
if {abs($north_y - $south_y - $tile_height - $spine) > 0.01} {
  utl::error FLW 803 "Core height does not hold two tiles and a $spine um spine."
}

# North row west to east in R0, south row in MX so that the one
# abstract's south-edge pins face the spine from both sides.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west + $column * ($tile_width + $channel)}]
  place_macro -macro_name u_tile$column -location [list $x $north_y] -orientation R0
  place_macro -macro_name u_tile[expr {$column + 4}] -location [list $x $south_y] -orientation MX
}

# ------------------------------- rows -------------------------------

# Beside the tile rows only the edge columns keep rows. Row pieces in
# the channels would be too short for a cell between their end caps.
set halo_x    $::env(MACRO_ROWS_HALO_X)
set halo_y    $::env(MACRO_ROWS_HALO_Y)
set cut_west  [expr {round(($west - $halo_x) * $dbu)}]
set cut_east  [expr {round(($west + 4 * $tile_width + 3 * $channel + $halo_x) * $dbu)}]
set south_band [list [expr {round($south_y * $dbu)}] \
                     [expr {round(($south_y + $tile_height + $halo_y) * $dbu)}]]
set north_band [list [expr {round(($north_y - $halo_y) * $dbu)}] \
                     [expr {round($core_north * $dbu)}]]

foreach row [$block getRows] {
  set box  [$row getBBox]
  set low  [$box yMin]
  set high [$box yMax]
  set in_band 0
  foreach band [list $south_band $north_band] {
    if {$low < [lindex $band 1] && $high > [lindex $band 0]} {
      set in_band 1
    }
  }
  if {!$in_band} {
    continue
  }

  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  set origin     [$row getOrigin]
  set orient     [$row getOrient]
  set west_sites [expr {($cut_west - [lindex $origin 0]) / $site_width}]
  set east_x     [expr {[lindex $origin 0] + int(ceil(double($cut_east - [lindex $origin 0]) / $site_width)) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x [lindex $origin 1] \
      $orient HORIZONTAL $east_sites $site_width
  }
}

# ---------------------------- blockages -----------------------------

# Tile rows and the channels between tiles take no top cells, which
# leaves the spine and the two edge columns to the top logic.
set row_west [expr {$west}]
set row_east [expr {$west + 4 * $tile_width + 3 * $channel}]
create_blockage -region [list $row_west $south_y $row_east [expr {$south_y + $tile_height}]]
create_blockage -region [list $row_west $north_y $row_east $core_north]

# The strips between the tile rows and the die edge are too narrow for
# routing, and a wire there would run along the die edge over the tiles.
set tech [[ord::get_db] getTech]
set die_top [$die yMax]
set strips [list [list 0 [$core yMin]] [list [$core yMax] $die_top]]
for {set index 0} {$index < 8} {incr index} {
  set box [[dict get $tiles u_tile$index] getBBox]
  foreach strip $strips {
    foreach name {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $name] \
        [$box xMin] [lindex $strip 0] [$box xMax] [lindex $strip 1]
    }
  }
}

# ------------------------------ fences ------------------------------

# The column input registers stand beside the west pins and the line
# output registers beside the east pins. The placer keeps all other
# cells out of a fence.
proc fence_unit {block name pattern box} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 805 "No instance matches $pattern for fence $name."
  }
  utl::info FLW 806 "Fence $name holds $count instances."
}

# Both columns hold their registers in a band that reaches past the
# spine by TOP_EDGE_REACH on either side, where the pins of the two
# edges stand too, so that the buses turn into the spine over a short
# length of the column.
set reach      $::env(TOP_EDGE_REACH)
set spine_low  [expr {round(($south_y + $tile_height + $halo_y) * $dbu)}]
set spine_high [expr {round(($north_y - $halo_y) * $dbu)}]
set fence_low  [expr {$spine_low - round($reach * $dbu)}]
set fence_high [expr {$spine_high + round($reach * $dbu)}]
set west_edge  [expr {round(($west - $halo_x) * $dbu)}]
set east_edge  [expr {round(($west + 4 * $tile_width + 3 * $channel + $halo_x) * $dbu)}]
fence_unit $block column_input u_col_in.* \
  [list [$core xMin] $fence_low $west_edge $fence_high]
fence_unit $block line_output u_line_out.* \
  [list $east_edge $fence_low [$core xMax] $fence_high]

# The register port stands at the north edge of the spine, under the
# middle channel of the north row where its pins and both clocks enter.
# Its fence is kept small because it closes that piece of the spine.
set middle     [expr {$west + 2 * $tile_width + 1.5 * $channel}]
set port_west  [expr {round(($middle - 10.0) * $dbu)}]
set port_east  [expr {round(($middle + 10.0) * $dbu)}]
set port_low   [expr {$spine_high - round(15.0 * $dbu)}]
fence_unit $block register_port u_reg_port.* [list $port_west $port_low $port_east $spine_high]

utl::info FLW 804 [format "Die %.3f x %.3f um, tiles %.3f x %.3f um, spine %.3f um, channels %.3f um." \
  $die_width $die_height $tile_width $tile_height $spine $channel]
