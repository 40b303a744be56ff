# Top picture outlines

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set out [open $::env(TOP_BOXES) w]

# write one line per outline: kind and corners in database units
proc top_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
top_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "tau_tile"} {
    top_box $out tile [$inst getBBox]
  } elseif {[$master isBlock]} {
    top_box $out sram [$inst getBBox]
  } elseif {[$master getType] eq "CORE"} {
    top_box $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    top_box $out pin [$pin getBBox]
  }
}
close $out
puts "picture: wrote $::env(TOP_BOXES)"
