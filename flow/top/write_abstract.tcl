# Top abstract view

read_db $::env(TOP_VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEW)

# report the supply pins
# The mesh runs to M9, where an integrator connects the bumps, so the abstract must
# carry VDD and VSS there.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 940 "abstract: the top has no $name pin"
  }
  set shapes [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr shapes [[$box getTechLayer] getName]
    }
  }
  puts "abstract: $name ([$bterm getSigType]) with [join [lmap {layer count} $shapes {format "%d shapes on %s" $count $layer}] {, }]"
}
puts "abstract: wrote $::env(TOP_VIEW)"
