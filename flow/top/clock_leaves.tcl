# Top clock leaves

# move leaf drivers to their registers
# The tree builder puts a leaf's driver at a point of its own topology, which near the
# SRAMs lay up to 34 um from the registers it drives, and the far registers saw up to
# 99 ps of slew at TT (third full pass). A driver farther than TOP_LEAF_REACH from the
# median of its registers is moved there, so that the long wire carries one input
# instead of the leaf's load.

set block [ord::get_db_block]
set reach [expr {$::env(TOP_LEAF_REACH) * [$block getDbUnitsPerMicron]}]
set moved 0
set leaves 0
set farthest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set xs {}
  set ys {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr others
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "" || $others > 0 || [llength $xs] == 0} continue
  if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
  incr leaves
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  set x [lindex $xs $middle]
  set y [lindex $ys $middle]
  lassign [$driver getLocation] left bottom
  set master [$driver getMaster]
  set distance [expr {abs($left + [$master getWidth] / 2 - $x) + abs($bottom + [$master getHeight] / 2 - $y)}]
  if {$distance <= $reach} continue
  set farthest [expr {max($farthest, $distance)}]
  $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $driver setPlacementStatus PLACED
  incr moved
}

# legalize them ahead of the chain trim
puts [format "clock leaves: %d of %d leaf drivers moved to their registers, the farthest from %.1f um" \
  $moved $leaves [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
detailed_placement
