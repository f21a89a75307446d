# ------------------------------------------------------------------
# pdn_vias.tcl
# SRAM supply vias with an odd M4 pad height
# ------------------------------------------------------------------

# The grid fills each SRAM supply bar's crossing with M4, 0.096 um high,
# and the SRAM has no layout to merge it with, so the pad alone breaks
# M4.W.3 (no even multiple of the 0.024 um width). Each such via is
# swapped for one with the same cut and a pad of 0.072 um.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m4    [$tech findLayer M4]
set even_heights {}
for {set k 2} {$k <= 20} {incr k 2} {
  lappend even_heights [expr {round(0.024 * $k * $dbu)}]
}

proc layer_box {via layer} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      return $box
    }
  }
  return ""
}

set replacements [dict create]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || $via eq ""} {
        continue
      }
      set pad [layer_box $via $m4]
      if {$pad eq "" || [$pad getDY] ni $even_heights} {
        continue
      }
      set name [$via getName]
      if {![dict exists $replacements $name]} {
        set odd [odb::dbVia_create $block ${name}_odd]
        set half [expr {round(0.036 * $dbu)}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq $m4} {
            odb::dbBox_create $odd $layer [$box xMin] [expr {-$half}] [$box xMax] $half
          } else {
            odb::dbBox_create $odd $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
        dict set replacements $name $odd
      }
      lassign [$sbox getViaXY] x y
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [dict get $replacements $name] $x $y $shape
      incr count
    }
  }
}
puts "pdn_vias: $count SRAM supply vias given an M4 pad of 0.072 um"
