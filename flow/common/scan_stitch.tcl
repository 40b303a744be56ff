# Scan chain stitching by location

# SCAN_CHAIN_GROUPS holds four entries for each group of chains: the clock port, the
# first chain, the number of chains, and the part of the core that they take (all, or
# the south or north half). The group's flops are cut into equal vertical strips,
# one for each chain, and each strip is walked in columns that run alternately away from
# and back towards the edge with the chain's ports, so that a chain starts and ends near
# its pins. SDFH has only QN, so every flop inverts the shifted data.
global scan_root_cache first_stages partners domain_flops
array unset scan_root_cache

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set column_width [expr {int($::env(SCAN_COLUMN_WIDTH) * $dbu)}]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# follow a clock pin back to its port through buffers, inverters and clock gates
proc scan_clock_root {net} {
  global scan_root_cache
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[info exists scan_root_cache($key)]} {
    return $scan_root_cache($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set root [scan_clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set scan_root_cache($key) $root
  return $root
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "scan stitch: no port $name"
  }
  return $bterm
}

proc scan_port_position {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  utl::error FLW 931 "scan stitch: port [$bterm getName] is not placed"
}

# put a buffer between a scan port and the chain
# The flow buffers the ports before the chains exist, so the stitch gives each scan port
# a buffer of its own: sign-off wants a buffer at every port that switches. The buffer
# stands at the port's pin, and legalization moves it into a row. It is not marked
# dont_touch, because hold repair then fails (RSZ-3009) on the port's net.
# For an input, it is driven from the port's net and drives a new net, which is returned.
# For an output, it is driven from the chain's last net and drives the port's net.
proc scan_port_buffer {bterm in_net name out_name {out_net ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 941 "scan stitch: no cell $::env(SCAN_PORT_BUFFER) for the port buffers"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$out_net eq ""} {
    set out_net [odb::dbNet_create $block $out_name]
  }
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  set core [$block getCoreArea]
  lassign [scan_port_position $bterm] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $out_net
}

# pair each synchronizer's first stage with the other flop of its instance
# Synthesis names the second stage after the synchronizer's output, so the pair is
# found by the instance path. The second stage takes the first stage's position, so
# that both fall into one strip and one column.
array unset first_stages
array unset partners
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend scan_flops $inst
  set name [$inst getName]
  set at [string first stage1_q $name]
  if {$at > 0} {
    set first_stages([string range $name 0 [expr {$at - 1}]]) $inst
  }
}
foreach inst $scan_flops {
  set name [$inst getName]
  foreach prefix [array names first_stages] {
    if {[string first $prefix $name] == 0 && $inst ne $first_stages($prefix)} {
      if {[info exists partners($first_stages($prefix))]} {
        utl::error FLW 936 "scan stitch: the synchronizer $prefix has more than two flops"
      }
      set partners($first_stages($prefix)) $inst
    }
  }
}
foreach prefix [array names first_stages] {
  if {![info exists partners($first_stages($prefix))]} {
    utl::error FLW 937 "scan stitch: the synchronizer $prefix has no second stage"
  }
}

# sort the flops by clock domain
array unset domain_flops
set total 0
foreach inst $scan_flops {
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  set place_inst $inst
  foreach {first second} [array get partners] {
    if {$second eq $inst} {
      set place_inst $first
    }
  }
  lassign [scan_center $place_inst] x y
  lappend domain_flops($root) [list $inst $x $y]
  incr total
}
puts "scan stitch: $total scan flops"

set stitched 0
set chains 0
set dead_nets {}
foreach {clock first count region} $::env(SCAN_CHAIN_GROUPS) {
  if {![info exists domain_flops($clock)]} {
    utl::error FLW 932 "scan stitch: no scan flop is clocked from $clock"
  }

  # take the group's flops from its clock domain
  set flops {}
  set rest {}
  foreach entry $domain_flops($clock) {
    set y [lindex $entry 2]
    switch $region {
      all { set mine 1 }
      south { set mine [expr {$y < $core_middle}] }
      north { set mine [expr {$y >= $core_middle}] }
      default { utl::error FLW 938 "scan stitch: unknown region $region" }
    }
    if {$mine} {
      lappend flops $entry
    } else {
      lappend rest $entry
    }
  }
  if {[llength $rest] > 0} {
    set domain_flops($clock) $rest
  } else {
    unset domain_flops($clock)
  }
  set flops [lsort -integer -index 1 $flops]
  set size [llength $flops]
  if {$size == 0} {
    utl::error FLW 939 "scan stitch: no flop of $clock in the $region part"
  }

  # order the chains' ports from west to east
  set ports {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set scan_in [scan_port "scan_in\[$chain\]"]
    lassign [scan_port_position $scan_in] port_x port_y
    lappend ports [list $chain $port_x $port_y]
  }
  set ports [lsort -integer -index 1 $ports]

  # cut the domain into strips of equal count, one for each chain
  for {set strip 0} {$strip < $count} {incr strip} {
    lassign [lindex $ports $strip] chain port_x port_y
    set low [expr {($strip * $size) / $count}]
    set high [expr {(($strip + 1) * $size) / $count - 1}]
    set members [lrange $flops $low $high]
    set length [llength $members]
    if {$length > $chain_limit} {
      utl::error FLW 933 "scan stitch: chain $chain would hold $length flops, over $chain_limit"
    }

    # walk the strip in columns, starting at the ports' edge
    set width [expr {[lindex $members end 1] - [lindex $members 0 1]}]
    set columns [expr {2 * max(1, int(round($width / double(2 * $column_width))))}]
    set from_north [expr {$port_y > $core_middle}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $members [expr {($column * $length) / $columns}] [expr {(($column + 1) * $length) / $columns - 1}]]
      set downward [expr {($column % 2 == 0) == $from_north}]
      if {$downward} {
        set part [lsort -integer -decreasing -index 2 $part]
      } else {
        set part [lsort -integer -increasing -index 2 $part]
      }
      foreach entry $part {
        lappend order [lindex $entry 0]
      }
    }

    # keep each synchronizer's second stage right behind its first
    foreach inst $order {
      if {![info exists partners($inst)]} continue
      set partner $partners($inst)
      if {[lsearch -exact $order $partner] < 0} {
        utl::error FLW 934 "scan stitch: [$inst getName] has no second stage in its chain"
      }
      set order [lsearch -all -inline -not -exact $order $partner]
      set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $partner]
    }

    # connect scan_in through its port buffer to the first SI and each QN to the next SI
    set scan_in [scan_port "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_net_$chain"]
      $scan_in connect $net
    }
    set net [scan_port_buffer $scan_in $net "scan_in_buffer_$chain" "scan_in_buffered_$chain"]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # drive scan_out from the last QN through its port buffer
    set scan_out [scan_port "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      lappend dead_nets $old
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $scan_out connect $out_net
    scan_port_buffer $scan_out $net "scan_out_buffer_$chain" "" $out_net
    puts "scan stitch: chain $chain on $clock holds $length flops, [expr {$columns}] columns,\
 from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr stitched $length
    incr chains
  }
}

# every scan flop must be on a chain
foreach root [array names domain_flops] {
  utl::error FLW 935 "scan stitch: [llength $domain_flops($root)] scan flops clocked from '$root' belong to no chain group"
}

# remove the tie cells that drove the open scan outputs
# The nets are taken in the order of their database ids. Sorting the object handles
# themselves ordered them by memory address, so the freed database slots, which later
# stages fill in order, differed between runs of the same stage (run record Build
# repeatability).
set dead_nets [lmap entry [lsort -integer -unique -index 0 [lmap net $dead_nets {list [$net getId] $net}]] {lindex $entry 1}]
set removed 0
foreach net $dead_nets {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $net
}
puts "scan stitch: $stitched flops on chains, $removed tie cells removed, [expr {2 * $chains}] port buffers"
