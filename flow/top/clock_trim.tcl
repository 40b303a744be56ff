# Top clock chain trimming

# Expects the distribution of clock_spine.tcl with its local trees built, the SDC read
# and clocks propagated. Every local tree, clock gate and SRAM is moved to the chain node
# that brings its registers to the tiles' registers, at the slow corner with placement
# parasitics. The tiles' registers are taken at their clock pin's arrival plus the
# middle of the insertion delay that the tile's slow view gives.

set block [ord::get_db_block]

proc trim_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    utl::error FLW 960 "clock trim: no pin $pin_name"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    utl::error FLW 961 "clock trim: no clock arrival at $pin_name"
  }
  return $value
}

proc trim_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock pins of the registers below a net, through the tree's buffers
proc trim_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend pins "[$inst getName]/CLK"
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $pins
}

proc trim_nodes {chain} {
  return [lindex [dict get $::top_chains $chain] 2]
}

proc trim_node_arrivals {chain} {
  set arrivals {}
  foreach net [trim_nodes $chain] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq ""} {
      lappend arrivals 0.0
    } else {
      lappend arrivals [trim_arrival $driver]
    }
  }
  return $arrivals
}

# the input pin that joins a clock pin to its chain, past wire buffers that the tree
# builder's repair put in between, and its node
proc trim_attachment {iterm chain} {
  set nodes [trim_nodes $chain]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    set node [lsearch -exact $nodes $net]
    if {$node >= 0} {
      return [list $iterm $node]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set iterm [$driver findITerm A]
  }
  utl::error FLW 964 "clock trim: [[$iterm getInst] getName] is on [[$iterm getNet] getName], no node of chain $chain"
}

# move a pin to the node that brings its registers to the target
proc trim_move {iterm chain arrivals latency target} {
  set nodes [trim_nodes $chain]
  set best 0
  for {set k 1} {$k < [llength $arrivals]} {incr k} {
    if {abs([lindex $arrivals $k] + $latency - $target) < abs([lindex $arrivals $best] + $latency - $target)} {
      set best $k
    }
  }
  if {$best == [llength $arrivals] - 1 && [lindex $arrivals $best] + $latency < $target - 20} {
    utl::warn FLW 962 "clock trim: chain $chain is too short for [[$iterm getInst] getName]"
  }
  $iterm disconnect
  $iterm connect [lindex $nodes $best]
  return [list $best [expr {[lindex $arrivals $best] + $latency}]]
}

# the tiles' insertion delay from their slow view
set file [open $::env(TOP_TILE_SLOW_LIB)]
set text [read $file]
close $file
set insertion {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 963 "clock trim: no $kind in $::env(TOP_TILE_SLOW_LIB)"
  }
  lappend insertion $value
}
set tile_insertion [expr {[trim_mean $insertion] * $::env(TOP_TILE_INSERTION_DERATE)}]
puts [format "clock trim: tile insertion delay %.1f to %.1f ps, taken as %.1f ps" {*}$insertion $tile_insertion]

# trim twice, since a load's move changes its node's delay a little
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set tile_arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tau_tile"} {
      lappend tile_arrivals [trim_arrival "[$inst getName]/clk"]
    }
  }
  set target [expr {[trim_mean $tile_arrivals] + $tile_insertion}]
  puts [format "clock trim: round %d, tile pins %.1f to %.1f ps, target %.1f ps" $round \
    [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] $target]
  foreach consumer $::top_consumers {
    lassign $consumer inst input output chain sizes
    set arrivals [trim_node_arrivals $chain]
    lassign [trim_attachment [$inst findITerm $input] $chain] pin node
    set sinks [lmap name [trim_sinks [[$inst findITerm $output] getNet]] {trim_arrival $name}]
    set latency [expr {[trim_mean $sinks] - [lindex $arrivals $node]}]
    lassign [trim_move $pin $chain $arrivals $latency $target] moved expected
    puts [format "clock trim: %-44s %4d registers, node %2d to %2d, mean %.1f ps, expected %.1f ps" \
      [$inst getName] [llength $sinks] $node $moved [trim_mean $sinks] $expected]
  }
}

# size the local trees' root buffers and the clock gates
# One chain step is 23 to 26 ps at SS, so the size of the cell that starts each local
# tree is picked from a few that together span about one step. All roots and gates
# take one size at a time, and each then keeps the size that brought its registers
# nearest to the target.
proc trim_error {consumer output target} {
  set sinks [lmap name [trim_sinks [[$consumer findITerm $output] getNet]] {trim_arrival $name}]
  return [expr {abs([trim_mean $sinks] - $target)}]
}
set best {}
for {set k 0} {$k < [llength $::env(TOP_ROOT_SIZES)]} {incr k} {
  foreach consumer $::top_consumers {
    lassign $consumer inst input output chain sizes
    set size [lindex $sizes [expr {min($k, [llength $sizes] - 1)}]]
    $inst swapMaster [spine_master $size]
  }
  estimate_parasitics -placement
  foreach consumer $::top_consumers {
    lassign $consumer inst input output chain sizes
    set error [trim_error $inst $output $target]
    set name [$inst getName]
    if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
      dict set best $name [list [[$inst getMaster] getName] $error]
    }
  }
}
foreach consumer $::top_consumers {
  lassign $consumer inst input output chain sizes
  lassign [dict get $best [$inst getName]] size error
  $inst swapMaster [spine_master $size]
  puts [format "clock trim: %-48s %-22s %5.1f ps from the target" [$inst getName] $size $error]
}
estimate_parasitics -placement

# hang each SRAM on its column's chain
# An SRAM is clocked TOP_SRAM_CLOCK_LEAD ps ahead of the registers that drive its
# inputs, for its input hold. A buffer beside the chain drives the pin.
proc trim_driving_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_goals {}
foreach entry $::top_sram_clocks {
  lassign $entry sram clock_name
  set name [$sram getName]
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set flop [trim_driving_flop $net]
    if {$flop ne ""} {
      lappend inputs [trim_arrival "[$flop getName]/CLK"]
    }
  }
  if {[llength $inputs] == 0} {
    utl::error FLW 943 "clock trim: no register drives $name"
  }
  set goal [expr {[trim_mean $inputs] - $::env(TOP_SRAM_CLOCK_LEAD)}]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set branch [spine_branch $pin_x $pin_y]
  lassign [dict get $::top_branch_starts $branch] x start
  set y [spine_chain_row $branch]
  set chain [spine_chain $start $x $y $::env(TOP_CHAIN_LENGTH)]
  set tag [regsub -all {[^0-9]} [lindex [split $name .] 1] ""]
  # The driver stands just outside the SRAM's edge beside its clock pin, so that the
  # chain node drives the long wire to it and the driver only the pin (25 fF). Beside
  # the chain, a BUFx4 took 104 ps of slew to an SRAM 34 um away (third full pass).
  set box [$sram getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set driver_x [expr {[$box xMin] - $::env(TOP_SRAM_CLOCK_GAP) * [$block getDbUnitsPerMicron]}]
  } else {
    set driver_x [expr {[$box xMax] + $::env(TOP_SRAM_CLOCK_GAP) * [$block getDbUnitsPerMicron]}]
  }
  set driver [spine_cell $::env(TOP_SRAM_CLOCK_BUFFER) sram${tag}_clock $driver_x $pin_y]
  [$driver findITerm A] connect [lindex [trim_nodes $chain] $::env(TOP_CHAIN_GUESS)]
  set out [spine_net sram${tag}_clock_out]
  [$driver findITerm Y] connect $out
  $pin connect $out
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set arrivals [trim_node_arrivals $chain]
    lassign [trim_attachment [$driver findITerm A] $chain] input node
    set latency [expr {[trim_arrival "$name/clk"] - [lindex $arrivals $node]}]
    lassign [trim_move $input $chain $arrivals $latency $goal] moved expected
  }
  # The nearest node can leave the SRAM up to half a chain step after its goal, and a
  # late SRAM clock is what its input hold pays for: in the sixth full pass SRAM 3 came
  # 11.8 ps late, a lead of 28 ps, and its write data missed hold at FF by 0.18 ps once
  # routed. So the node before is taken when the nearest is late.
  if {$expected > $goal && $moved > 0} {
    incr moved -1
    $input disconnect
    $input connect [lindex [trim_nodes $chain] $moved]
  }
  estimate_parasitics -placement
  puts [format "clock trim: %s on a %s chain, node %d, clock %.1f ps against %.1f ps from %d input registers" \
    $name $branch $moved [trim_arrival "$name/clk"] $goal [llength $inputs]]
  lappend sram_goals [list $name $driver $goal]
}

# size the SRAMs' drivers
# Then each driver takes, of TOP_ROOT_SIZES, the size that brings the SRAM's clock
# nearest to its goal without passing it, or the earliest if all pass it.
set sram_best {}
foreach size $::env(TOP_ROOT_SIZES) {
  foreach entry $sram_goals {
    [lindex $entry 1] swapMaster [spine_master $size]
  }
  estimate_parasitics -placement
  foreach entry $sram_goals {
    lassign $entry name driver goal
    set early [expr {$goal - [trim_arrival "$name/clk"]}]
    if {![dict exists $sram_best $name]} {
      dict set sram_best $name [list $size $early]
      continue
    }
    set best_early [lindex [dict get $sram_best $name] 1]
    if {($early >= 0 && ($best_early < 0 || $early < $best_early)) || ($early < 0 && $best_early < 0 && $early > $best_early)} {
      dict set sram_best $name [list $size $early]
    }
  }
}
foreach entry $sram_goals {
  lassign $entry name driver goal
  lassign [dict get $sram_best $name] size early
  $driver swapMaster [spine_master $size]
  puts [format "clock trim: %-48s %-22s %5.1f ps ahead of its goal" $name $size $early]
}
estimate_parasitics -placement

# remove the chain nodes that no one uses
set removed 0
set kept 0
dict for {chain entry} $::top_chains {
  lassign $entry x y nodes
  set last 0
  for {set k 0} {$k < [llength $nodes]} {incr k} {
    foreach iterm [[lindex $nodes $k] getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![string match "clk_chain_${chain}_*" [[$iterm getInst] getName]]} {
        set last $k
      }
    }
  }
  for {set k [expr {[llength $nodes] - 1}]} {$k > $last} {incr k -1} {
    set net [lindex $nodes $k]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
        break
      }
    }
    odb::dbNet_destroy $net
    incr removed
  }
  incr kept $last
  dict set ::top_chains $chain [list $x $y [lrange $nodes 0 $last]]
}
puts "clock trim: $kept chain buffers kept, $removed unused ones removed"
estimate_parasitics -placement
