# Broken top floorplan for the floorplan check

# Swap tiles 2 and 3, turn SRAM 1 and move a tower pin to the north edge, so that
# scripts/top_check_floorplan.py must fail on the database written here.
read_db $::env(TOP_GOOD_ODB)
set block [ord::get_db_block]

# swap two tiles
set tile2 [$block findInst {g_tile\[2\].u_tile}]
set tile3 [$block findInst {g_tile\[3\].u_tile}]
set location2 [$tile2 getLocation]
set location3 [$tile3 getLocation]
foreach inst [list $tile2 $tile3] { $inst setPlacementStatus PLACED }
$tile2 setLocation {*}$location3
$tile3 setLocation {*}$location2
puts "mutation: tiles 2 and 3 swapped"

# turn an SRAM
foreach inst [$block getInsts] {
  if {[string match {*g_sram\\\[1\\\]*u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R270
    puts "mutation: [$inst getName] turned to R270"
  }
}

# move a tower pin north
set die [$block getDieArea]
set bterm [$block findBTerm {tower_data[5]}]
foreach pin [$bterm getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  set x [expr {[$die xMax] / 3}]
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 192}] [expr {$x + 24}] [$die yMax]
}
puts "mutation: tower_data\[5\] moved to the north edge"

write_db $::env(TOP_BAD_ODB)
puts "mutation: wrote $::env(TOP_BAD_ODB)"
