# Top clock leaves

# split wide leaves and move leaf drivers to their registers
# The tree builder puts a leaf's driver at a point of its own topology, which near the
# SRAMs lay up to 34 um from the registers it drives, and the far registers saw up to
# 99 ps of slew at TT (third full pass). Moving each driver to the middle of its
# registers (fourth full pass) left 12 clock pins over 60 ps at TT: their leaves
# reached 25 to 57 um, some with registers on both sides of an SRAM, and a driver
# whose middle fell inside an SRAM was legalized to the SRAM's edge, away from its
# registers. Leaves with a dummy load were not moved at all, and one of them drove 10
# registers from across SRAM 1, 57 um away (110 ps at TT, the worst pin).
#
# So a leaf is first split by the macros: registers on the two sides of an SRAM go to
# parts of their own. Then a leaf whose registers span more than TOP_LEAF_SPAN (half perimeter of their box,
# um) is split, along its longer side, at the widest gap between neighbouring
# registers where that gap is a third of the span or more (an SRAM between them), or
# else at the median; the halves are split again the same way, up to
# TOP_LEAF_PARTS parts. Each new part gets a copy of the leaf's driver on the same
# input net, so all parts keep the same depth in the tree. Then every driver farther
# than TOP_LEAF_REACH from its registers' medoid (the register nearest to all the
# others, which always stands in a row beside them) is moved there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(TOP_LEAF_REACH) * $dbu}]
set span [expr {$::env(TOP_LEAF_SPAN) * $dbu}]
set max_parts $::env(TOP_LEAF_PARTS)

# half perimeter of the box around points {x y iterm}
proc leaf_hpwl {points} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# split points into at most `parts` groups of a span of at most `span`
proc leaf_split {points span parts} {
  if {$parts < 2 || [llength $points] < 4 || [leaf_hpwl $points] <= $span} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set count [llength $sorted]
  # the widest gap with two registers or more on each side
  set cut [expr {$count / 2}]
  set widest 0
  for {set i 2} {$i <= $count - 2} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set at $i
    }
  }
  if {$widest * 3 >= [leaf_hpwl $points]} {
    set cut $at
  }
  set first [lrange $sorted 0 [expr {$cut - 1}]]
  set second [lrange $sorted $cut end]
  set share [expr {$parts / 2}]
  concat [leaf_split $first $span [expr {$parts - $share}]] [leaf_split $second $span $share]
}

# the macros' boxes: registers on the two sides of one never share a leaf
# In the sixth full pass a part of three registers, too few to be split, had one
# register west of SRAM 1 and two east of it (x = 158.3 to 180.8 um); its driver stood
# at the SRAM's west edge and the wire ran round the SRAM, 84 um tall in a band of
# 90 um, and the far clock pin read 69.2 ps of slew at TT against 60.
set barriers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend barriers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
}

# points grouped by their side of each macro that their rows pass
proc leaf_sides {points barriers} {
  set groups [dict create]
  foreach p $points {
    lassign $p x y
    set key ""
    foreach barrier $barriers {
      lassign $barrier middle bottom top
      if {$y < $bottom || $y > $top} {
        append key -
      } elseif {$x < $middle} {
        append key w
      } else {
        append key e
      }
    }
    dict lappend groups $key $p
  }
  return [dict values $groups]
}

# the register nearest to all the others
proc leaf_medoid {points} {
  set best ""
  set best_sum 0
  foreach p $points {
    lassign $p x y
    set sum 0
    foreach q $points {
      set sum [expr {$sum + abs([lindex $q 0] - $x) + abs([lindex $q 1] - $y)}]
    }
    if {$best eq "" || $sum < $best_sum} {
      set best [list $x $y]
      set best_sum $sum
    }
  }
  return $best
}

# mean arrival (ps, slow corner, placement parasitics) at the clock pins of points
proc leaf_arrival {points} {
  set sum 0.0
  foreach p $points {
    set inst [[lindex $p 2] getInst]
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
      utl::error FLW 966 "clock leaves: no pin [$inst getName]/CLK"
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $points]}]
}

# the leaves: nets of a buffer that drives registers' clock pins only, and perhaps a
# dummy load (clkload*) that the tree builder added to even out the leaves' loads; a
# dummy load stays on the leaf's first part and moves with its driver
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set points {}
  set dummies {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
      continue
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      incr others
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  if {$driver eq "" || $others > 0 || [llength $points] == 0} continue
  if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
  lappend leaves [list $net $driver $points $dummies]
}

# split the wide ones
set split 0
set across 0
set parts {}
set copies 0
set drivers {}
foreach leaf $leaves {
  lassign $leaf net driver points dummies
  set groups {}
  set sides [leaf_sides $points $barriers]
  if {[llength $sides] > 1} {
    incr across
  }
  foreach side $sides {
    set groups [concat $groups [leaf_split $side $span $max_parts]]
  }
  lappend drivers [list $driver [lindex $groups 0] $dummies]
  if {[llength $groups] == 1} continue
  incr split
  set before [leaf_arrival $points]
  lappend parts [list $driver [lindex $groups 0] $before]
  set input [[$driver findITerm A] getNet]
  set part 0
  foreach group [lrange $groups 1 end] {
    incr part
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_part$part"]
    set wire [odb::dbNet_create $block "[$net getName]_part$part"]
    $wire setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $wire setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $wire
    foreach p $group {
      set iterm [lindex $p 2]
      $iterm disconnect
      $iterm connect $wire
    }
    lappend drivers [list $copy $group {}]
    lappend parts [list $copy $group $before]
    incr copies
  }
}

# move the drivers to their registers
set moved 0
set farthest 0
foreach entry $drivers {
  lassign $entry driver points dummies
  lassign [leaf_medoid $points] x y
  set master [$driver getMaster]
  set placed [expr {[$driver getPlacementStatus] ne "NONE" && [$driver getPlacementStatus] ne "UNPLACED"}]
  lassign [$driver getLocation] left bottom
  set distance [expr {abs($left + [$master getWidth] / 2 - $x) + abs($bottom + [$master getHeight] / 2 - $y)}]
  if {$placed && $distance <= $reach} continue
  if {$placed} {
    set farthest [expr {max($farthest, $distance)}]
  }
  foreach inst [concat [list $driver] $dummies] {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  incr moved
}

# legalize them ahead of the chain trim
puts [format "clock leaves: %d of %d leaves split into %d more parts over %.0f um or across a macro (%d across); %d of %d leaf drivers moved to their registers, the farthest from %.1f um" \
  $split [llength $leaves] $copies [expr {$span / double($dbu)}] $across $moved [llength $drivers] [expr {$farthest / double($dbu)}]]
global_connect
detailed_placement

# keep each part of a split leaf at the leaf's arrival
# A part's driver takes its input from the net that fed the whole leaf, so a part with
# few, near registers comes out early. In the seventh pass's first tree a part of four
# registers west of SRAM 1 came 63 ps ahead of the clk registers' mean, against 44.55:
# its leaf's 16 siblings, BUFx24 cells on one net, saw 180 ps of input slew and it saw
# 51. So each part that comes more than half a step ahead of the arrival that its
# leaf had before the split gets TOP_CHAIN_BUFFER cells in front of its driver, one
# for each TOP_LEAF_STEP (ps), added one round at a time.
proc leaf_delay_cell {block master name driver} {
  set cell [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  set input [$driver findITerm A]
  set feed [$input getNet]
  [$cell findITerm A] connect $feed
  $input disconnect
  $input connect $net
  [$cell findITerm Y] connect $net
  lassign [$driver getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
set step $::env(TOP_LEAF_STEP)
set delay_master [[ord::get_db] findMaster $::env(TOP_CHAIN_BUFFER)]
set delayed 0
set delays 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set added 0
  set worst 0.0
  foreach part $parts {
    lassign $part driver points before
    set early [expr {$before - [leaf_arrival $points]}]
    set worst [expr {max($worst, abs($early))}]
    set count [expr {int(floor(($early + $step / 2.0) / $step))}]
    if {$count < 1} continue
    if {[string first _delay [[[$driver findITerm A] getNet] getName]] < 0} {
      incr delayed
    }
    for {set k 0} {$k < $count} {incr k} {
      incr delays
      leaf_delay_cell $block $delay_master "[$driver getName]_delay$delays" $driver
      incr added
    }
  }
  puts [format "clock leaves: round %d, %d parts, farthest %.1f ps from their leaf's arrival, %d delay cells added" \
    $round [llength $parts] $worst $added]
  if {$added == 0} break
  global_connect
  detailed_placement
}
puts "clock leaves: $delays delay cells ahead of $delayed parts"
