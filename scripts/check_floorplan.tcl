# ------------------------------------------------------------------
# check_floorplan.tcl
# Tile and top layouts against their floorplan and scan targets
# ------------------------------------------------------------------

# Run by openroad on a DEF of one level. CHECK_LEVEL is tile (the
# default) or top, CHECK_STAGE is floorplan or placed; chains are
# checked from the placed stage on.

set stage  $::env(CHECK_STAGE)
set config $::env(CHECK_CONFIG)
set level  [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "tile"}]
if {$level ni {tile top}} {
  error "CHECK_LEVEL is tile or top, not $level"
}

# ---------------------------- targets -----------------------------

# Tile
set start_utilization {51.5 54.5}
set placed_ceiling    60.0
set aspect_range      {1.5 1.7}
set channel_least     12.0
set clock_from_middle 5.0
set sram_master       fakeram_256x64

# Top
set tile_master       cpart_tile
set channel_most      12.0
set spine_range       {45.0 55.0}
set feed_pitch        10.0

switch $level {
  tile {
    set chain_count  4
    set signal_layer M6
    set supply_layer M6
  }
  top {
    set chain_count  8
    set signal_layer M7
    set supply_layer M9
  }
}

# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

# Settings as the flow reads them, from the lines of config.mk
proc setting {text name} {
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $text -> value]} {
    error "config.mk sets no $name"
  }
  return $value
}
set handle [open $config]
set config_text [read $handle]
close $handle
set max_layer   [setting $config_text MAX_ROUTING_LAYER]
set halo_x      [setting $config_text MACRO_ROWS_HALO_X]
set halo_y      [setting $config_text MACRO_ROWS_HALO_Y]
set chain_specs [setting $config_text SCAN_CHAINS]

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set middle     [expr {[$die xMin] + [$die dx] / 2}]
set max_level  [[$tech findLayer $max_layer] getRoutingLevel]

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}

# SRAMs of the tile, tiles of the top, and standard cells
set cell_area  0.0
set macro_area 0.0
set srams {}
set tiles [dict create]
# A tie cell whose only load is a scan output port
proc scan_tie {inst} {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set net [$pin getNet]
      set ports [lmap port [$net getBTerms] {$port getName}]
      if {[llength [$net getITerms]] != 1 || [llength $ports] != 1 ||
          ![string match scan_out* [lindex $ports 0]]} {
        return 0
      }
      return 1
    }
  }
  return 0
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tile_master} {
    dict set tiles [$inst getName] $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

if {$level eq "tile"} {
  # ------------------------------------------------------------------
  # Outline and utilization
  # ------------------------------------------------------------------

  set aspect [expr {$die_width / $die_height}]
  verdict outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "die %.2f x %.2f um, %.2f:1" $die_width $die_height $aspect]
  if {$stage eq "floorplan"} {
    lassign $start_utilization low high
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
      [format "%.1f%% of %.0f um2 at the start, target %s to %s%%" $utilization $core_area $low $high]
  } else {
    verdict utilization [expr {$utilization <= $placed_ceiling}] \
      [format "%.1f%% of %.0f um2 placed, ceiling %.0f%%" $utilization $core_area $placed_ceiling]
  }

  # ------------------------------------------------------------------
  # SRAMs
  # ------------------------------------------------------------------

  verdict sram-count [expr {[llength $srams] == 4}] "[llength $srams] of $sram_master"

  # A macro's pins are on its west edge in R0 and on its east edge in MY.
  set pairs [dict create]
  foreach inst $srams {
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set name   [$inst getName]
    set flush  [expr {[$box yMax] == [$core yMax]}]
    verdict sram-north $flush [format "%s top at %.3f, core top %.3f" $name [um [$box yMax]] [um [$core yMax]]]
    set on_track [expr {[$box yMin] % round(0.048 * $dbu) == 0}]
    verdict sram-track $on_track [format "%s origin y %.3f on the 0.048 um M4 grid" $name [um [$box yMin]]]
    if {$orient eq "R0"} {
      set face west
    } elseif {$orient eq "MY"} {
      set face east
    } else {
      set face none
    }
    verdict sram-orient [expr {$face ne "none"}] "$name $orient, pins face $face"
    if {[regexp {u_dict} $name]} {
      dict lappend pairs u_dict [list $inst $face]
      verdict sram-side [expr {[$box xMax] <= $middle}] "$name in the west half"
    } elseif {[regexp {u_pbuf} $name]} {
      dict lappend pairs u_pbuf [list $inst $face]
      verdict sram-side [expr {[$box xMin] >= $middle}] "$name in the east half"
    } else {
      verdict sram-owner 0 "$name belongs to neither pair"
    }
  }

  dict for {owner members} $pairs {
    if {[llength $members] != 2} {
      verdict sram-pair 0 "$owner has [llength $members] SRAMs"
      continue
    }
    set members [lsort -command {apply {{a b} {
      expr {[[[lindex $a 0] getBBox] xMin] - [[[lindex $b 0] getBBox] xMin]}
    }}} $members]
    lassign [lindex $members 0] west west_face
    lassign [lindex $members 1] east east_face
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    verdict sram-pair [expr {$west_face eq "east" && $east_face eq "west" && $channel >= $channel_least}] \
      [format "%s faces its pins into a %.2f um channel (least %.1f)" $owner $channel $channel_least]
  }

  # ------------------------------------------------------------------
  # Keep-outs
  # ------------------------------------------------------------------

  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
  }
  foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - round($halo_x * $dbu), [$core xMin])}]
    set y0 [expr {max([$box yMin] - round($halo_y * $dbu), [$core yMin])}]
    set x1 [expr {min([$box xMax] + round($halo_x * $dbu), [$core xMax])}]
    set y1 [expr {min([$box yMax] + round($halo_y * $dbu), [$core yMax])}]
    set covered 0
    foreach other $blockages {
      if {[$other xMin] <= $x0 && [$other yMin] <= $y0 && [$other xMax] >= $x1 && [$other yMax] >= $y1} {
        set covered 1
      }
    }
    set intruders {}
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
        lappend intruders [$cell getName]
      }
    }
    verdict keep-out [expr {$covered && [llength $intruders] == 0}] \
      [format "%s halo %.1f x %.1f um, blockage %s, %d cells inside %s" [$inst getName] $halo_x $halo_y \
        [expr {$covered ? "present" : "missing"}] [llength $intruders] [lrange $intruders 0 2]]
  }

  # ------------------------------------------------------------------
  # Pins
  # ------------------------------------------------------------------

  set misplaced {}
  set wrong_half {}
  set positions [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend misplaced "$name (unplaced)"
      continue
    }
    if {[$box yMin] != [$die yMin]} {
      lappend misplaced $name
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict set positions $name $x
    if {[regexp {^(page_|rst_n|scan_|code_error|length_error)} $name] && $x >= $middle} {
      lappend wrong_half $name
    }
    if {[regexp {^line_} $name] && $x <= $middle} {
      lappend wrong_half $name
    }
  }
  verdict pin-edge [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] signal pins off the south edge [lrange $misplaced 0 4]"
  verdict pin-half [expr {[llength $wrong_half] == 0}] \
    "[llength $wrong_half] pins in the wrong half [lrange $wrong_half 0 4]"
  if {[dict exists $positions clk]} {
    set clock_offset [um [expr {abs([dict get $positions clk] - $middle)}]]
    verdict pin-clock [expr {$clock_offset <= $clock_from_middle}] \
      [format "clk %.2f um from the middle of the edge" $clock_offset]
  } else {
    verdict pin-clock 0 "no clk pin"
  }

  # Buses run west to east in bit order, as the spine does
  foreach bus {page_desc page_data line_part line_bits line_data scan_in scan_out} {
    set last -1
    set ordered 1
    set bits 0
    for {set i 0} {[dict exists $positions "$bus\[$i\]"]} {incr i} {
      set x [dict get $positions "$bus\[$i\]"]
      if {$x <= $last} {
        set ordered 0
      }
      set last $x
      incr bits
    }
    verdict pin-order [expr {$ordered && $bits > 0}] "$bus\[[expr {$bits - 1}]:0\] west to east"
  }

} else {
  # ------------------------------------------------------------------
  # Tiles
  # ------------------------------------------------------------------

  # North row u_tile0 to u_tile3 in R0 on the core's north edge, south row
  # u_tile4 to u_tile7 in MX on its south edge, each row west to east.
  set names [lsort -dictionary [dict keys $tiles]]
  verdict tile-count [expr {$names eq {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}}] \
    "[llength $names] of $tile_master: $names"

  set rows [dict create north {} south {}]
  foreach name $names {
    set inst [dict get $tiles $name]
    set box  [$inst getBBox]
    set index [string range $name 6 end]
    set row [expr {$index < 4 ? "north" : "south"}]
    set want [expr {$row eq "north" ? "R0" : "MX"}]
    set edge [expr {$row eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    verdict tile-orient [expr {[$inst getOrient] eq $want && $edge}] \
      [format "%s %s on the %s edge of the core, want %s" $name [$inst getOrient] \
        [expr {$edge ? $row : "wrong"}] $want]
    dict lappend rows $row $inst
  }

  foreach row {north south} {
    set previous ""
    foreach inst [dict get $rows $row] {
      if {$previous ne ""} {
        set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
        verdict channel [expr {$gap > 0 && $gap <= $channel_most}] \
          [format "%s to %s %.3f um, at most %.1f" [$previous getName] [$inst getName] $gap $channel_most]
      }
      set previous $inst
    }
  }

  set aligned 1
  foreach north [dict get $rows north] south [dict get $rows south] {
    if {$north eq "" || $south eq "" || [[$north getBBox] xMin] != [[$south getBBox] xMin]} {
      set aligned 0
    }
  }
  verdict tile-columns $aligned "north and south tiles share their columns"

  # ------------------------------------------------------------------
  # Spine and edge columns
  # ------------------------------------------------------------------

  set spine_setting [setting $config_text TOP_SPINE]
  set north_low  [tcl::mathfunc::min {*}[lmap inst [dict get $rows north] {[$inst getBBox] yMin}]]
  set south_high [tcl::mathfunc::max {*}[lmap inst [dict get $rows south] {[$inst getBBox] yMax}]]
  set spine [um [expr {$north_low - $south_high}]]
  lassign $spine_range low high
  verdict spine [expr {abs($spine - $spine_setting) < 0.01 && $spine >= $low && $spine <= $high}] \
    [format "%.3f um between the rows, TOP_SPINE %s, plan %s to %s um" $spine $spine_setting $low $high]

  set west_tile   [[lindex [dict get $rows north] 0] getBBox]
  set east_tile   [[lindex [dict get $rows north] end] getBBox]
  set west_column [um [expr {[$west_tile xMin] - [$die xMin]}]]
  set east_column [um [expr {[$die xMax] - [$east_tile xMax]}]]
  verdict edge-columns [expr {abs($west_column - [setting $config_text TOP_WEST_COLUMN]) < 0.01 &&
                              abs($east_column - [setting $config_text TOP_EAST_COLUMN]) < 0.01}] \
    [format "west %.3f um, east %.3f um, die %.3f x %.3f um" $west_column $east_column $die_width $die_height]

  # ------------------------------------------------------------------
  # Keep-outs and fences
  # ------------------------------------------------------------------

  # The tile rows and their channels take no standard cell
  set row_boxes {}
  foreach row {north south} {
    set boxes [lmap inst [dict get $rows $row] {$inst getBBox}]
    lappend row_boxes [list [[lindex $boxes 0] xMin] [[lindex $boxes 0] yMin] \
                            [[lindex $boxes end] xMax] [[lindex $boxes end] yMax]]
  }
  # The floorplan ties a scan output low beside its pin, below the
  # south tile row, until the chains are stitched and take the tie away.
  set intruders {}
  foreach cell $cells {
    if {$stage eq "floorplan" && [scan_tie $cell]} {
      continue
    }
    set box [$cell getBBox]
    foreach row_box $row_boxes {
      lassign $row_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders [$cell getName]
      }
    }
  }
  verdict keep-out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells over the tile rows [lrange $intruders 0 2]"

  # Column input registers in the west column, line output registers in
  # the east one
  if {$stage ne "floorplan"} {
    set west_limit [[lindex [dict get $rows north] 0] getBBox]
    set east_limit [[lindex [dict get $rows north] end] getBBox]
    set strays {}
    set counted 0
    foreach cell $cells {
      set name [$cell getName]
      set box  [$cell getBBox]
      if {[string match u_col_in.* $name]} {
        incr counted
        if {[$box xMax] > [$west_limit xMin]} {
          lappend strays $name
        }
      } elseif {[string match u_line_out.* $name]} {
        incr counted
        if {[$box xMin] < [$east_limit xMax]} {
          lappend strays $name
        }
      }
    }
    verdict edge-registers [expr {$counted > 0 && [llength $strays] == 0}] \
      "[llength $strays] of $counted column input and line output cells outside their column [lrange $strays 0 2]"
  }

  # ------------------------------------------------------------------
  # Pins
  # ------------------------------------------------------------------

  # The middle channel of the north row, where the register port, both
  # clocks and the core reset enter
  set middle_west [[dict get $tiles u_tile1] getBBox]
  set middle_east [[dict get $tiles u_tile2] getBBox]
  set south_boxes [lmap inst [dict get $rows south] {$inst getBBox}]

  set wrong {}
  set unplaced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
      incr unplaced
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set on_west  [expr {[$box xMin] == [$die xMin]}]
    set on_east  [expr {[$box xMax] == [$die xMax]}]
    set on_north [expr {[$box yMax] == [$die yMax]}]
    set on_south [expr {[$box yMin] == [$die yMin]}]
    set in_middle [expr {$x > [$middle_west xMax] && $x < [$middle_east xMin]}]
    if {[regexp {^col_} $name]} {
      set ok $on_west
    } elseif {[regexp {^line_} $name]} {
      set ok $on_east
    } elseif {[regexp {^(reg_|clk$|rst_n$)} $name]} {
      set ok [expr {$on_north && $in_middle}]
    } elseif {[regexp {^scan_} $name]} {
      set ok $on_south
      foreach tile_box $south_boxes {
        if {$x > [$tile_box xMin] && $x < [$tile_box xMax]} {
          set ok 0
        }
      }
    } else {
      set ok 0
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  if {$stage eq "floorplan"} {
    verdict pin-sides 1 "pins are placed with the cells, $unplaced unplaced yet"
  } else {
    verdict pin-sides [expr {[llength $wrong] == 0 && $unplaced == 0}] \
      "[llength $wrong] pins off their side [lrange $wrong 0 4], $unplaced unplaced"
  }

  # ------------------------------------------------------------------
  # Supply mesh
  # ------------------------------------------------------------------

  # M8 and M9 hold the supply mesh and nothing else, and every tile has
  # M7 straps of each rail at the feed pitch over it.
  proc strap_centres {block net_name layer_name} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
          lappend centres [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                                [expr {([$sbox yMin] + [$sbox yMax]) / 2}] $sbox]
        }
      }
    }
    return $centres
  }

  foreach supply {VDD VSS} {
    set m8 [llength [strap_centres $block $supply M8]]
    set m9 [llength [strap_centres $block $supply M9]]
    verdict supply-mesh [expr {$m8 > 0 && $m9 > 0}] "$supply has $m8 straps on M8 and $m9 on M9"

    set m7 [strap_centres $block $supply M7]
    set short {}
    foreach name $names {
      set box [[dict get $tiles $name] getBBox]
      set xs {}
      foreach strap $m7 {
        lassign $strap x y sbox
        if {$x > [$box xMin] && $x < [$box xMax] && [$sbox yMin] <= [$box yMin] + round(10 * $dbu) &&
            [$sbox yMax] >= [$box yMax] - round(10 * $dbu)} {
          lappend xs $x
        }
      }
      set xs [lsort -integer -unique $xs]
      set want [expr {int([um [$box getDX]] / $feed_pitch)}]
      set steady [expr {[llength $xs] >= $want}]
      for {set i 1} {$i < [llength $xs]} {incr i} {
        if {abs([um [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]] - $feed_pitch) > 0.01} {
          set steady 0
        }
      }
      if {!$steady} {
        lappend short "$name ([llength $xs])"
      }
    }
    verdict tile-feed [expr {[llength $short] == 0}] \
      "$supply M7 straps every $feed_pitch um over each tile, short: [expr {$short eq {} ? {none} : $short}]"
  }

}

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

set too_high {}
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {[$bterm getSigType] ni {POWER GROUND} && $box ne "" &&
      [[$box getTechLayer] getRoutingLevel] > $max_level} {
    lappend too_high [$bterm getName]
  }
}
verdict layer-setting [expr {$max_layer eq $signal_layer}] "MAX_ROUTING_LAYER $max_layer"
verdict layer-pins [expr {[llength $too_high] == 0}] "[llength $too_high] signal pins above $max_layer"

set wires_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer_name [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
    if {[[$tech findLayer $layer_name] getRoutingLevel] > $max_level} {
      incr wires_high
    }
  }
}
verdict layer-wires [expr {$wires_high == 0}] "$wires_high signal nets with wires above $max_layer"

foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict supply-pins [expr {$layers eq $supply_layer}] "$supply pins on [expr {$layers eq {} ? {no layer} : $layers}]"
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

proc single_input {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1 &&
      [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return [lindex $outputs 0]
  }
  return ""
}

# Loads of a net seen through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [lsearch -exact $seen $current] >= 0} {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [single_input $inst]
      if {$output ne ""} {
        lappend queue [$output getNet]
      } else {
        lappend found [list [[$iterm getMTerm] getName] $inst]
      }
    }
  }
  return $found
}

# The first stage of a synchronizer feeds the D pin of another flop of
# the same u_sync instance.
proc sync_first_stage {inst} {
  if {![regexp {^(.*u_sync[^./]*)[./]} [$inst getName] -> prefix]} {
    return 0
  }
  foreach load [scan_loads [[$inst findITerm QN] getNet]] {
    lassign $load pin other
    if {$pin eq "D" && [string first $prefix [$other getName]] == 0} {
      return 1
    }
  }
  return 0
}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } elseif {[single_input $driver] ne ""} {
      set iterm ""
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set iterm $pin
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

if {$stage ne "floorplan"} {
  set scan_flops {}
  set ungated {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
      if {[string match SDFH* $master]} {
        lappend scan_flops $inst
      }
      set enable [$inst findITerm SE]
      if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        lappend ungated [$inst getName]
      }
    } elseif {[regexp {^DFF|^SDFL} $master]} {
      verdict scan-flops 0 "[$inst getName] is a $master, not a scan flop"
    }
  }

  # Every SE pin must sit on the scan_en tree
  set enable_pins 0
  foreach load [scan_loads [[$block findBTerm scan_en] getNet]] {
    lassign $load pin inst
    if {$pin eq "SE"} {
      incr enable_pins
    }
  }
  set expected_enable 0
  foreach inst $cells {
    if {[$inst findITerm SE] ne "NULL"} {
      incr expected_enable
    }
  }
  verdict scan-enable [expr {$enable_pins == $expected_enable && [llength $ungated] == 0}] \
    "$enable_pins of $expected_enable SE pins on the scan_en tree"

  set lengths {}
  set lengths_by_clock [dict create]
  set visited 0
  foreach spec $chain_specs {
    lassign [split $spec :] bit chain_clock
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set last ""
    set ports {}
    set clocks {}
    while {1} {
      set next ""
      set ports {}
      foreach load [scan_loads $net] {
        lassign $load pin inst
        if {$pin eq "SI"} {
          set next $inst
        } elseif {$pin eq "port"} {
          lappend ports $inst
        }
      }
      if {$next eq "" || $length > [llength $scan_flops]} {
        break
      }
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
      lappend clocks [clock_port $next]
    }
    lappend lengths $length
    dict lappend lengths_by_clock $chain_clock $length
    set clocks [lsort -unique $clocks]
    verdict scan-clock [expr {$clocks eq $chain_clock}] \
      "chain $bit on [expr {$clocks eq {} ? {no clock} : $clocks}], declared $chain_clock"
    incr visited $length
    set sync_end [expr {$last ne "" && [sync_first_stage $last]}]
    set ended [expr {"scan_out\[$bit\]" in $ports}]
    verdict scan-chain [expr {$length > 0 && $ended && !$sync_end}] \
      "scan_in\[$bit\] to [expr {$ended ? "scan_out\[$bit\]" : "no scan_out"}] through $length flops"
  }
  verdict scan-count [expr {[llength $lengths] == $chain_count}] "[llength $lengths] chains, target $chain_count"

  # Chains of one clock are balanced among themselves
  set spread 0
  set detail {}
  dict for {chain_clock clock_lengths} $lengths_by_clock {
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths])}]
    lappend detail "$chain_clock $clock_lengths"
  }
  if {[dict size $lengths_by_clock] == 1} {
    set detail "lengths $lengths"
  } else {
    set detail "lengths [join $detail {; }]"
  }
  verdict scan-balance [expr {$spread <= 1}] $detail
  verdict scan-cover [expr {$visited == [llength $scan_flops]}] \
    "$visited of [llength $scan_flops] scan flops on chains"

  # The tiles' own chains pass the top on scan_in and scan_out[4t+3:4t]
  if {$level eq "top"} {
    set broken {}
    dict for {name inst} $tiles {
      set index [string range $name 6 end]
      for {set i 0} {$i < 4} {incr i} {
        set bit [expr {4 * $index + $i}]
        set reached 0
        foreach load [scan_loads [[$block findBTerm "scan_in\[$bit\]"] getNet]] {
          lassign $load pin other
          if {$pin eq "scan_in\[$i\]" && $other eq $inst} {
            set reached 1
          }
        }
        set returned 0
        foreach load [scan_loads [[$inst findITerm "scan_out\[$i\]"] getNet]] {
          lassign $load pin other
          if {$pin eq "port" && $other eq "scan_out\[$bit\]"} {
            set returned 1
          }
        }
        if {!$reached || !$returned} {
          lappend broken "$name chain $i"
        }
      }
    }
    verdict scan-tiles [expr {[llength $broken] == 0 && [dict size $tiles] == 8}] \
      "[expr {32 - [llength $broken]}] of 32 tile chains on scan_in and scan_out\[31:0\] [lrange $broken 0 3]"
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
  puts "FAIL  $failures checks on $::env(CHECK_DEF)"
  exit 1
}
puts "PASS  all checks on $::env(CHECK_DEF)"
exit 0
