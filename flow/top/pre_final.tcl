# Final report settings

# The platform gives M8 and M9 no resistance, which stops the drop analysis on the
# mesh. Take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# clear the row slivers beside the tile row
# The tiles' row halo leaves rows of two sites between tile 7 and the core's edge. No
# VSS strap reaches them, so their rails and the tap, fill and decap cells in them
# float (PSM-0069). They hold no logic and are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# The final stage's settings leave out the row halo, so a sliver is taken from the
# tile's edge, and it reaches two rows above and below the tile.
set halo_y [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set limit [expr {3 * $dbu}]
set slivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tau_tile"} continue
  set box [$inst getBBox]
  if {[$core xMax] > [$box xMax] && [$core xMax] - [$box xMax] < $limit} {
    lappend slivers [list [$box xMax] [$core xMax] [$box yMin] [$box yMax]]
  }
  if {[$box xMin] > [$core xMin] && [$box xMin] - [$core xMin] < $limit} {
    lappend slivers [list [$core xMin] [$box xMin] [$box yMin] [$box yMax]]
  }
}
set removed_cells 0
set removed_rails 0
foreach sliver $slivers {
  lassign $sliver x0 x1 y0 y1

  # find the supply nets whose rails no via from M2 up reaches there
  set unfed {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set fed 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M2"} continue
        if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
          set fed 1
        }
      }
    }
    if {!$fed} {
      lappend unfed $net
    }
  }
  if {[llength $unfed] == 0} continue

  set low_y [expr {$y0 - $halo_y}]
  set high_y [expr {$y1 + $halo_y}]
  set slack [expr {$dbu / 20}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $low_y || [$box yMax] > $high_y} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      utl::error FLW 947 "pre-final: [$inst getName] ($master) stands in a row sliver beside a tile"
    }
    odb::dbInst_destroy $inst
    incr removed_cells
  }
  foreach net $unfed {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "M1"} continue
        } elseif {[[$sbox getTechLayer] getName] ni {M1 M2}} {
          continue
        }
        if {[$sbox xMin] < $x0 - $slack || [$sbox xMax] > $x1 + $slack} continue
        if {[$sbox yMin] < $low_y || [$sbox yMax] > $high_y} continue
        odb::dbSBox_destroy $sbox
        incr removed_rails
      }
    }
  }
}
puts "pre-final: [llength $slivers] row slivers beside the tiles, $removed_cells cells and $removed_rails rail pieces removed from the unfed ones"
