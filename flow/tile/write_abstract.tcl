# Tile abstract view

read_db $::env(RESULTS_DIR)/$::env(TILE_VIEW_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set full "$::env(TILE_VIEW).full"
write_abstract_lef -bloat_occupied_layers $full

# open the M6 bands
# The abstract blocks every used layer over the whole die. Replace the M6 blockage by
# the stretches between the tile's own M6 routing blockages, so the top can route there.
set m6 [[[ord::get_db] getTech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
if {[llength $bands] == 0} {
  utl::error FLW 930 "abstract: the tile has no M6 bands"
}
set x0 [format %.3f [expr {[$die xMin] / double($dbu)}]]
set x1 [format %.3f [expr {[$die xMax] / double($dbu)}]]
set bottom [$die yMin]
set rects {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band low high
  if {$low > $bottom} {
    lappend rects "     RECT  $x0 [format %.3f [expr {$bottom / double($dbu)}]] $x1 [format %.3f [expr {$low / double($dbu)}]] ;"
  }
  set bottom $high
}
if {$bottom < [$die yMax]} {
  lappend rects "     RECT  $x0 [format %.3f [expr {$bottom / double($dbu)}]] $x1 [format %.3f [expr {[$die yMax] / double($dbu)}]] ;"
}

set input [open $full r]
set text [read $input]
close $input
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  utl::error FLW 931 "abstract: no OBS section in $full"
}
set pins [string range $text 0 [expr {$start - 1}]]
set blockages [string range $text $start end]
set count [regsub {(\n\s*LAYER M6 ;\n)\s*RECT[^;]*;} $blockages "\\1[join $rects \n]" blockages]
if {$count != 1} {
  utl::error FLW 932 "abstract: no single M6 blockage found in $full"
}
set text "$pins$blockages"
set output [open $::env(TILE_VIEW) w]
puts -nonewline $output $text
close $output
file delete $full
puts "abstract: wrote $::env(TILE_VIEW) with [llength $bands] M6 bands open"
