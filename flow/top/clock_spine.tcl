# Top clock distribution

# The clk tree is built at fixed places from the floorplan before the tree builder
# runs. A trunk brings clk from its port to the root at the middle of the band's top
# edge, and a spine of matched segments under the tile row splits it three times, to
# one tap per tile column. Each tap clocks its tile's pin directly. Behind the tap,
# every local tree of the band registers under that tile, every clock gate and every
# SRAM has a chain of delay buffers of its own that stands in for the tile's insertion
# delay. The clk registers of the north strip hang on chains at the root, and axi_clk
# takes a trunk of its own beside clk's to chains there as well. The tree builder
# builds only the local trees (the nets in CTS_ARGS), and clock_trim.tcl picks each
# chain's length from the timed tree.

source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spine_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "clock spine: no master $name"
  }
  return $master
}

proc spine_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# place a cell centred on a point, in database units
proc spine_cell {master_name name x y} {
  set master [spine_master $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set left [expr {round($x - [$master getWidth] / 2.0)}]
  set bottom [expr {int($y / $row) * $row}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $inst
}

# a buffer from an input net, returning its output net
proc spine_buffer {master_name name x y input} {
  set inst [spine_cell $master_name $name $x $y]
  [$inst findITerm A] connect $input
  set output [spine_net "${name}_out"]
  [$inst findITerm Y] connect $output
  return $output
}

# take the SRAM clock pins off
# The tree builder would put them on one macro tree with the tiles. Each SRAM is hung
# on its column's chain after the tree is built.
set ::top_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "clock spine: [$inst getName] has no clock"
  }
  lappend ::top_sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "clock spine: [llength $::top_sram_clocks] SRAM clock pins taken off"

# find the tiles, their clock pins and the band's top edge
set tiles {}
set tile_floor ""
set tile_roof ""
set sram_top ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "tau_tile"} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend tiles [list $x $inst]
    if {$tile_floor eq "" || [$box yMin] < $tile_floor} { set tile_floor [$box yMin] }
    if {$tile_roof eq "" || [$box yMax] > $tile_roof} { set tile_roof [$box yMax] }
  } elseif {$master eq "fakeram_256x128"} {
    if {$sram_top eq "" || [$box yMax] > $sram_top} { set sram_top [$box yMax] }
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8 || $sram_top eq ""} {
  utl::error FLW 951 "clock spine: found [llength $tiles] tiles and no SRAM row"
}
set spine_y [expr {($sram_top + $tile_floor) / 2}]
set ::top_spine_y $spine_y
set tap_x [lmap entry $tiles {lindex $entry 0}]
puts [format "clock spine: spine at y %.2f um, taps at x %s um" [top_um $spine_y] \
  [join [lmap x $tap_x {format %.2f [top_um $x]}] " "]]

# sort the clk sinks into branches
# A band register belongs to the column whose tap is nearest, and a register above
# the middle of the tile row to the strip. A clock gate goes with its registers.
set clk_net [$block findNet clk]
if {$clk_net eq "NULL"} {
  utl::error FLW 952 "clock spine: no net clk"
}
set strip_line [expr {($tile_floor + $tile_roof) / 2}]
proc spine_branch {x y} {
  if {$y > $::spine_strip_line} {
    return strip
  }
  set best 0
  for {set t 1} {$t < 8} {incr t} {
    if {abs($x - [lindex $::spine_tap_x $t]) < abs($x - [lindex $::spine_tap_x $best])} {
      set best $t
    }
  }
  return "col$best"
}
set ::spine_strip_line $strip_line
set ::spine_tap_x $tap_x

set free {}
set gates {}
set tile_pins {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "tau_tile"} {
    lappend tile_pins $iterm
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    lassign [$iterm getAvgXY] found x y
    dict lappend free [spine_branch $x $y] $iterm
  } else {
    utl::error FLW 953 "clock spine: clk reaches [$inst getName] ($master), which is neither a register, a gate nor a tile"
  }
}

# clone the clock gates that span several branches
# Each branch with at least TOP_GATE_CLONE_MIN of a gate's registers gets a gate of its
# own for them, with the same enables, so that they hang on their own column's tap.
set gate_entries {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [spine_branch $x $y] $iterm
  }
  set order [lsort -decreasing -integer -index 1 [lmap {branch pins} $groups {list $branch [llength $pins]}]]
  set home [lindex $order 0 0]
  lappend gate_entries [list $gate $home $gated]
  foreach entry [lrange $order 1 end] {
    lassign $entry branch count
    if {$count < $::env(TOP_GATE_CLONE_MIN)} continue
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$branch"]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [spine_net "[$gated getName]_$branch"]
    [$clone findITerm GCLK] connect $net
    foreach iterm [dict get $groups $branch] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend gate_entries [list $clone $branch $net]
  }
}
puts "clock spine: [llength $gates] clk gates, [expr {[llength $gate_entries] - [llength $gates]}] clones"

# clear the clk net
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}

# build the trunk from the port to the root
# Buffers stand every TOP_TRUNK_STEP um from the port inwards and then along the band's
# top edge to the root. axi_clk gets a trunk of the same kind beside it.
proc spine_trunk {net prefix end_x end_y} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set inset [top_dbu 2.0]
  set step [top_dbu $::env(TOP_TRUNK_STEP)]
  set box [[lindex [$net getBTerms] 0] getBBox]
  set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
  set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
  if {abs($port_y - [$die yMax]) < 2 * $inset || abs($port_y - [$die yMin]) < 2 * $inset} {
    set corner [list $port_x $end_y]
  } else {
    set corner [list $end_x $port_y]
  }
  set points [list [list $port_x $port_y]]
  foreach {from to} [list [list $port_x $port_y] $corner $corner [list $end_x $end_y]] {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $step))}]
    for {set k 1} {$k <= $count} {incr k} {
      lappend points [list [expr {round($x0 + ($x1 - $x0) * $k / double($count))}] \
        [expr {round($y0 + ($y1 - $y0) * $k / double($count))}]]
    }
  }
  set index 0
  foreach point $points {
    lassign $point x y
    set net [spine_buffer $::env(TOP_SPINE_BUFFER) ${prefix}_$index $x $y $net]
    incr index
  }
  puts "clock spine: $prefix of $index buffers from ([format %.1f [top_um $port_x]], [format %.1f [top_um $port_y]]) um"
  return $net
}
set buffer $::env(TOP_SPINE_BUFFER)
set die [$block getDieArea]
set inset [top_dbu 2.0]
set root_x [expr {([lindex $tap_x 3] + [lindex $tap_x 4]) / 2}]
set root_net [spine_trunk $clk_net clk_trunk $root_x $spine_y]

# build the spine
# Root, two mid repeaters, two first-level and four second-level nodes and the eight
# taps, so that every tap is the same wire length from the root.
set level1 [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1] + [lindex $tap_x 2] + [lindex $tap_x 3]) / 4}] \
  [expr {([lindex $tap_x 4] + [lindex $tap_x 5] + [lindex $tap_x 6] + [lindex $tap_x 7]) / 4}]]
set tap_nets {}
foreach half {0 1} {
  set x1 [lindex $level1 $half]
  set mid [spine_buffer $buffer clk_spine_mid_$half [expr {($root_x + $x1) / 2}] $spine_y $root_net]
  set first [spine_buffer $buffer clk_spine_first_$half $x1 $spine_y $mid]
  foreach pair {0 1} {
    set t [expr {4 * $half + 2 * $pair}]
    set x2 [expr {([lindex $tap_x $t] + [lindex $tap_x [expr {$t + 1}]]) / 2}]
    set second [spine_buffer $buffer clk_spine_second_$half$pair $x2 $spine_y $first]
    foreach side {0 1} {
      set column [expr {$t + $side}]
      set tap [spine_buffer $::env(TOP_TAP_BUFFER) clk_tap_$column [lindex $tap_x $column] $spine_y $second]
      lappend tap_nets $tap
    }
  }
}

# hang each tile's clock pin on its tap
foreach entry $tiles column {0 1 2 3 4 5 6 7} {
  set pin [[lindex $entry 1] findITerm clk]
  $pin connect [lindex $tap_nets $column]
}

# private delay chains
# Every local tree root, clock gate and SRAM gets a chain of its own from its branch's
# tap, so that moving one along its chain leaves the others' delays alone. The chains
# stand beside the tap. clock_trim.tcl moves each load to the node that matches its
# registers to the tiles' registers and removes the nodes beyond it.
set ::top_chains {}
set ::top_consumers {}
proc spine_chain {start x y length} {
  set id [dict size $::top_chains]
  set pitch [top_dbu 0.54]
  set nodes [list $start]
  set net $start
  for {set k 1} {$k <= $length} {incr k} {
    set net [spine_buffer $::env(TOP_CHAIN_BUFFER) clk_chain_${id}_$k [expr {$x + ($k - $length / 2) * $pitch}] $y $net]
    lappend nodes $net
  }
  dict set ::top_chains $id [list $x $y $nodes]
  return $id
}

set starts {}
for {set column 0} {$column < 8} {incr column} {
  dict set starts col$column [list [lindex $tap_x $column] [lindex $tap_nets $column]]
}
dict set starts strip [list $root_x $root_net]
set ::top_branch_starts $starts
set length $::env(TOP_CHAIN_LENGTH)
set guess $::env(TOP_CHAIN_GUESS)
set rows_used {}

# chain rows beside a tap, alternating below and above the spine
proc spine_chain_row {branch} {
  set count [expr {[dict exists $::spine_rows_used $branch] ? [dict get $::spine_rows_used $branch] : 0}]
  dict set ::spine_rows_used $branch [expr {$count + 1}]
  set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set offset [expr {($count / 2 + 1) * $row * ($count % 2 ? 1 : -1)}]
  return [expr {$::top_spine_y + $offset}]
}
set ::spine_rows_used {}

# start each branch's local tree from a chain
# A root buffer of its own keeps the chain out of the tree builder's net.
set tree_nets {}
foreach branch [dict keys $free] {
  lassign [dict get $starts $branch] x start
  set y [spine_chain_row $branch]
  set chain [spine_chain $start $x $y $length]
  set net [spine_buffer $::env(TOP_TAP_BUFFER) clk_branch_$branch $x $y \
    [lindex [dict get $::top_chains $chain] 2 $guess]]
  foreach iterm [dict get $free $branch] {
    $iterm connect $net
  }
  lappend ::top_consumers [list [$block findInst clk_branch_$branch] A Y $chain $::env(TOP_ROOT_SIZES)]
  lappend tree_nets [$net getName]
}

# hang each clock gate on a chain, placed at its end
foreach entry $gate_entries {
  lassign $entry gate branch gated
  lassign [dict get $starts $branch] x start
  set y [spine_chain_row $branch]
  set chain [spine_chain $start $x $y $length]
  [$gate findITerm CLK] connect [lindex [dict get $::top_chains $chain] 2 [expr {max(0, $guess - 1)}]]
  set left [expr {round($x + ($length / 2 + 1) * [top_dbu 0.54])}]
  $gate setLocation $left [expr {int($y / $row_height) * $row_height}]
  $gate setPlacementStatus PLACED
  lappend ::top_consumers [list $gate CLK GCLK $chain $::env(TOP_GATE_SIZES)]
  lappend tree_nets [$gated getName]
}

# the axi_clk distribution
# axi_clk takes a trunk like clk's down the same channel, then a chain and a local tree
# like the strip's, so that both clocks' paths to the strip are built alike and track
# each other from SS to FF. post_cts.tcl picks its chain node as for the branches.
set axi_net [$block findNet axi_clk]
set axi_sinks {}
foreach iterm [$axi_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    utl::error FLW 954 "clock spine: axi_clk reaches [[$iterm getInst] getName] ($master), which is not a register"
  }
  lappend axi_sinks $iterm
  $iterm disconnect
}
set axi_root [spine_trunk $axi_net axi_trunk $root_x [expr {$spine_y + 2 * $row_height}]]
set y [spine_chain_row strip]
set chain [spine_chain $axi_root $root_x $y $length]
set net [spine_buffer $::env(TOP_TAP_BUFFER) axi_branch $root_x $y \
  [lindex [dict get $::top_chains $chain] 2 $guess]]
foreach iterm $axi_sinks {
  $iterm connect $net
}
lappend ::top_consumers [list [$block findInst axi_branch] A Y $chain $::env(TOP_ROOT_SIZES)]
lappend tree_nets [$net getName]

# build only the local trees
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(TOP_LEAF_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_LEAF_CLUSTER_DIAMETER) \
  -clk_nets [join $tree_nets " "]]
puts "clock spine: [llength $tree_nets] local trees and [dict size $::top_chains] chains"
