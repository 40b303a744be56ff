# Bit-sliced register placement

# The window registers stand in 16 column slices across the south part of the core, in
# eta order, each slice holding its 9 rows of 10 bits stacked upward in row and bit order.
# Each lane's pipeline registers stand in a vertical stripe above the window, lanes in
# order from west to east. The lanes take the seed columns in turn (lane l tests seed
# columns l, l + LANES and so on, one in each slot), so the stripes follow lane order
# rather than one seed column each. Inside a stripe the stages are stacked upward from
# stage 1, each in a band sized by its bit count and filled in name and bit order. Every
# register is fixed before global placement.

# ORFS sources this hook inside a procedure, so the state that the procedures below share is global.
global tile_rows occupied row_height site_width dbu

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set window_top [expr {[$core yMin] + int($::env(TILE_WINDOW_FRACTION) * [$core dy])}]

# collect the rows and what already occupies them
set tile_rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  lappend tile_rows [list [lindex $origin 1] [lindex $origin 0] $row]
}
set tile_rows [lsort -integer -index 0 $tile_rows]
set row_height [[[lindex $tile_rows 0 2] getSite] getHeight]
set site_width [[[lindex $tile_rows 0 2] getSite] getWidth]
array unset occupied
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
}

# find a free spot near x in a row, inside the slice
proc slice_spot {row_y x width low high} {
  global occupied site_width
  set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
  foreach direction {1 -1} {
    set try $x
    while {$try >= $low && $try + $width <= $high} {
      set clash 0
      if {[info exists occupied($row_y)]} {
        foreach span $occupied($row_y) {
          if {$try < [lindex $span 1] && $try + $width > [lindex $span 0]} {
            set clash 1
            break
          }
        }
      }
      if {!$clash} {
        return $try
      }
      incr try [expr {$direction * $site_width}]
    }
  }
  return -1
}

# fix a list of registers inside a box, bottom row first, in list order
proc slice_fill {insts x0 y0 x1 y1 label} {
  global tile_rows occupied row_height site_width dbu
  set rows {}
  foreach entry $tile_rows {
    lassign $entry y row_x row
    if {$y >= $y0 && $y + $row_height <= $y1} {
      lappend rows $entry
    }
  }
  set count [llength $insts]
  if {$count == 0} return
  if {[llength $rows] == 0} {
    utl::error FLW 920 "slices: $label has no rows"
  }
  set per_row [expr {int(ceil(double($count) / [llength $rows]))}]
  set used [expr {int(ceil(double($count) / $per_row))}]
  set row_step [expr {double([llength $rows]) / $used}]
  set slot [expr {double($x1 - $x0) / $per_row}]
  set index 0
  foreach inst $insts {
    set entry [lindex $rows [expr {int(floor(($index / $per_row) * $row_step))}]]
    lassign $entry y row_x row
    set width [[$inst getMaster] getWidth]
    set want [expr {int($x0 + (($index % $per_row) + 0.5) * $slot - $width / 2)}]
    set low [expr {$row_x + int(ceil(double($x0 - $row_x) / $site_width)) * $site_width}]
    set x [slice_spot $y $want $width $low $x1]
    if {$x < 0} {
      utl::error FLW 921 "slices: no room for [$inst getName] in $label"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend occupied($y) [list $x [expr {$x + $width}]]
    incr index
  }
  puts "slices: $label holds $count registers, $per_row a row, in\
 [format %.2f [expr {$x0 / double($dbu)}]]-[format %.2f [expr {$x1 / double($dbu)}]] x\
 [format %.2f [expr {$y0 / double($dbu)}]]-[format %.2f [expr {$y1 / double($dbu)}]] um"
}

# find the window and lane registers by name
array unset window
array unset lane
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_window[./\\]+window(?:_q)?(\\?\[.*)$} $name -> tail]} {
    # Synthesis names the storage after the module's output port, and flattens it
    # with row 0, column 0 in the highest word.
    set index [regexp -all -inline {[0-9]+} $tail]
    if {[llength $index] == 3} {
      lassign $index phi column bit
    } elseif {[llength $index] == 1} {
      set word [expr {[lindex $index 0] / 10}]
      set bit [expr {[lindex $index 0] % 10}]
      set phi [expr {8 - $word / 16}]
      set column [expr {15 - $word % 16}]
    } else {
      utl::error FLW 922 "slices: cannot read row, column and bit from $name"
    }
    lappend window($column) [list [expr {$phi * 10 + $bit}] $inst]
  } elseif {[regexp {g_lane\\?\[([0-9]+)\\?\][./\\]+u_lane[./\\]+stage([0-9]+)_([A-Za-z0-9_]+?)_q(.*)$} $name -> number stage what tail]} {
    lappend lane($number,$stage) [list "$what$tail" $inst]
    if {[lsearch $lanes $number] < 0} {
      lappend lanes $number
    }
  }
}
set columns [array size window]
if {$columns == 0} {
  utl::error FLW 923 "slices: no window registers found"
}
if {[llength $lanes] == 0} {
  utl::error FLW 924 "slices: no lane pipeline registers found"
}
set lanes [lsort -integer $lanes]

# place the window slices
set slice_width [expr {[$core dx] / double($columns)}]
for {set column 0} {$column < $columns} {incr column} {
  set insts [lmap entry [lsort -integer -index 0 $window($column)] {lindex $entry 1}]
  slice_fill $insts [expr {int([$core xMin] + $column * $slice_width)}] [$core yMin] \
    [expr {int([$core xMin] + ($column + 1) * $slice_width)}] $window_top "window column $column"
}

# place the lane stripes
set stripe_width [expr {[$core dx] / double([llength $lanes])}]
foreach number $lanes {
  set x0 [expr {int([$core xMin] + $number * $stripe_width)}]
  set x1 [expr {int([$core xMin] + ($number + 1) * $stripe_width)}]
  set stages [lsort -integer [lmap key [array names lane "$number,*"] {lindex [split $key ,] 1}]]
  set total 0
  foreach stage $stages {
    incr total [llength $lane($number,$stage)]
  }
  set y $window_top
  set height [expr {[$core yMax] - $window_top}]
  foreach stage $stages {
    set next [expr {$y + int(double($height) * [llength $lane($number,$stage)] / $total)}]
    set next [expr {$next - ($next - [$core yMin]) % $row_height}]
    if {$stage == [lindex $stages end]} {
      set next [$core yMax]
    }
    set insts [lmap entry [lsort -dictionary -index 0 $lane($number,$stage)] {lindex $entry 1}]
    slice_fill $insts $x0 $y $x1 $next "lane $number stage $stage"
    set y $next
  }
}
