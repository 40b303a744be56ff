# Tile floorplan

source $::env(COMMON_FLOW)/scan_swap.tcl

# Free the scan enable for the rest of the flow, so that its net is buffered and the
# shift paths get hold repair. The sign-off modes hold it constant.
unset_case_analysis [get_ports scan_enable]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "floorplan: die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um,\
 core [expr {[$core dx] / double($dbu)}] x [expr {[$core dy] / double($dbu)}] um"

# reserve the M6 bands
# Each band is a ninth of the core height and sits in the middle of its third, so the
# three leave a third of the M6 tracks to the top's row bus and candidate returns.
set m6 [$tech findLayer M6]
set third [expr {[$core dy] / 3}]
set band [expr {[$core dy] / 9}]
for {set k 0} {$k < $::env(TILE_M6_BANDS)} {incr k} {
  set y0 [expr {[$core yMin] + $k * $third + $band}]
  odb::dbObstruction_create $block $m6 [$die xMin] $y0 [$die xMax] [expr {$y0 + $band}]
  puts "floorplan: M6 band $k from [expr {$y0 / double($dbu)}] to [expr {($y0 + $band) / double($dbu)}] um"
}

# sort ports by name and bit
proc tile_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend found [list $name $bit]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# spread a list of pins along one edge
proc tile_edge {names side layer} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set corner [expr {2.0 * $dbu}]
  set x0 [expr {[$die xMin] + $corner}]
  set step [expr {([$die dx] - 2 * $corner) / double([llength $names])}]
  set y [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]
  set index 0
  foreach name $names {
    set x [expr {($x0 + ($index + 0.5) * $step) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$y / double($dbu)}]] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
  puts "floorplan: [llength $names] pins on the $side edge, [format %.3f [expr {$step / $dbu}]] um apart"
}

# order the south edge
# The row slice follows the window's columns in eta order, column j under slice j. The
# other south pins fill the gaps between columns: the chain input at the west end, the
# cone offsets, the row strobes, clock and reset in the middle, the annulus offsets, and
# the chain output at the east end.
set others [concat \
  [tile_ports chain_in_valid] [tile_ports chain_in_data*] \
  [tile_ports offset_valid] [tile_ports offset_parity] \
  [lrange [tile_ports offset_data*] 0 47] \
  [tile_ports row_valid] [tile_ports row_first] [tile_ports row_parity] [tile_ports rst_n] [tile_ports clk] \
  [lrange [tile_ports offset_data*] 48 end] \
  [tile_ports chain_out_valid] [tile_ports chain_out_data*]]
set row [tile_ports row_data*]
set columns [expr {[llength $row] / 10}]
set chunk [expr {double([llength $others]) / ($columns + 1)}]
set south {}
for {set j 0} {$j <= $columns} {incr j} {
  lappend south {*}[lrange $others [expr {round($j * $chunk)}] [expr {round(($j + 1) * $chunk) - 1}]]
  if {$j < $columns} {
    lappend south {*}[lrange $row [expr {10 * $j}] [expr {10 * $j + 9}]]
  }
}

# order the north edge
set north [concat \
  [tile_ports config_valid] [tile_ports config_parity] \
  [tile_ports config_seed_threshold*] [tile_ports config_cone_threshold_1*] \
  [tile_ports config_cone_threshold_2*] [tile_ports config_iso_fraction*] \
  [tile_ports tile_index*] [tile_ports scan_enable]]
foreach scan_in [tile_ports scan_in*] scan_out [tile_ports scan_out*] {
  lappend north {*}[concat $scan_in $scan_out]
}

# refuse ports that have no side
set sided [concat $south $north]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $sided [$bterm getName]] < 0} {
    utl::error FLW 910 "floorplan: port [$bterm getName] has no edge assigned"
  }
}

# place the pins
tile_edge $south south M5
tile_edge $north north M5
