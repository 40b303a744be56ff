# Top floorplan geometry

# Every position is in database units. The tiles fill the die between the edge
# margins, and their pitch is a whole number of 0.432 um steps, which is on both the
# site grid and the M5 track grid.

proc top_dbu {microns} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {round($microns * $dbu)}]
}

proc top_um {units} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {$units / double($dbu)}]
}

proc top_snap {value step} {
  return [expr {int(round(double($value) / $step)) * $step}]
}

proc top_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 920 "floorplan: no master $name"
  }
  return $master
}

# tile t, from 0 at the west: {x0 y0 x1 y1}
proc top_tile_box {t} {
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  set tile [top_master tau_tile]
  set margin [top_dbu $::env(TOP_EDGE_MARGIN)]
  set strip [top_dbu $::env(TOP_STRIP_HEIGHT)]
  set row [top_dbu 0.270]
  set pitch [expr {([$die dx] - 2 * $margin - [$tile getWidth]) / 7}]
  set x0 [expr {[$die xMin] + $margin + $t * $pitch}]
  set y0 [expr {([$core yMax] - $strip - [$tile getHeight] - [$core yMin]) / $row * $row + [$core yMin]}]
  return [list $x0 $y0 [expr {$x0 + [$tile getWidth]}] [expr {$y0 + [$tile getHeight]}]]
}

# SRAM k, from 0 at the west, upright: {x0 y0 x1 y1}
# SRAM k holds towers 12.8k to 12.8k + 12.8, so it is centred under the k-th fifth of
# the tile row and stands on the south edge. Its y is rounded up to the 0.048 um grid,
# which puts its M4 pins on the M4 tracks.
proc top_sram_box {k} {
  set sram [top_master fakeram_256x128]
  set west [lindex [top_tile_box 0] 0]
  set east [lindex [top_tile_box 7] 2]
  set centre [expr {$west + (2 * $k + 1) * ($east - $west) / 10.0}]
  set x0 [top_snap [expr {$centre - [$sram getWidth] / 2.0}] [top_dbu 0.432]]
  set track [top_dbu 0.048]
  set y0 [expr {([[[ord::get_db_block] getCoreArea] yMin] + $track - 1) / $track * $track}]
  return [list $x0 $y0 [expr {$x0 + [$sram getWidth]}] [expr {$y0 + [$sram getHeight]}]]
}
