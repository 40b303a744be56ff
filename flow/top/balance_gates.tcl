# Clock gate branch balancing

# The tree builder hangs the clock gates on its macro tree together with the tiles,
# whose clock pins it clocks early by their insertion delay. The registers behind a
# gate then run ahead of the free-running ones. Delay buffers in front of each gate's
# clock pin bring the mean arrival of its registers to that of the free-running
# registers of its clock, measured at the slow corner with placement parasitics.
# Expects the clock tree to be built and timed with propagated clocks.

# registers below a clock net, through buffers and inverters
proc balance_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $sinks
}

# the port that drives a clock net through buffers and inverters, or "" behind a gate
proc balance_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc balance_arrival {inst pin} {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if {$sta_pin eq ""} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
  foreach clock {clk axi_clk} {
    if {[dict exists $arrivals $clock slow]} {
      return [expr {[dict get $arrivals $clock slow] * 1e12}]
    }
  }
  return ""
}

proc balance_mean {insts} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach inst $insts {
    set arrival [balance_arrival $inst CLK]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# free-running registers of each clock port, and the gates
sta::worst_slack_cmd max
set block [ord::get_db_block]
array unset balance_free
set balance_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend balance_gates $inst
    continue
  }
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  set source [balance_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} continue
  lappend balance_free($source) $inst
}
array unset balance_reference
foreach port [array names balance_free] {
  set balance_reference($port) [balance_mean $balance_free($port)]
  puts [format "balance: %d free-running registers of %s, mean arrival %.1f ps" \
    [llength $balance_free($port)] $port $balance_reference($port)]
}

# measure each gate's registers
set step $::env(TOP_GATE_BALANCE_STEP)
set entries {}
foreach gate $balance_gates {
  set name [$gate getName]
  set port [balance_source [[$gate findITerm CLK] getNet]]
  if {![info exists balance_reference($port)]} {
    puts "balance: $name is clocked from '$port', which has no free-running register; left alone"
    continue
  }
  set sinks [balance_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} continue
  lappend entries [list $gate $port $sinks]
}

# add delay buffers in front of a gate's clock pin
proc balance_delay {gate count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$gate getName]
  set tag [regsub -all {[^A-Za-z0-9]+} $name _]
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set k 0} {$k < $count} {incr k} {
    set index [incr ::balance_added_at($name)]
    insert_buffer -buffer_cell $::env(TOP_AXI_ROOT_BUFFER) -net [[[$gate findITerm CLK] getNet] getName] \
      -load_pins [list "$name/CLK"] -location $location \
      -buffer_name ${tag}_clock_delay_$index -net_name ${tag}_clock_delayed_$index
  }
}

# The delay of one buffer in a chain is measured on the earliest gate from its second
# buffer, since the first also takes the wire off the pin. All chains are then sized
# from it, short of their targets, and corrected together, because timing the top
# again takes about a minute.
array unset ::balance_added_at
foreach entry $entries {
  set ::balance_added_at([[lindex $entry 0] getName]) 0
}
for {set round 0} {$round < 4} {incr round} {
  set early {}
  foreach entry $entries {
    lassign $entry gate port sinks
    set mean [balance_mean $sinks]
    set gap [expr {$balance_reference($port) - $mean}]
    if {$round == 0 || $gap > $step} {
      puts [format "balance: round %d, %s, %d registers of %s, mean arrival %.1f ps, %.1f ps early, %d delay buffers" \
        $round [$gate getName] [llength $sinks] $port $mean $gap $::balance_added_at([$gate getName])]
    }
    if {$gap > $step} {
      lappend early [list $gap $gate $sinks $mean]
    }
  }
  if {[llength $early] == 0} break
  set early [lsort -real -decreasing -index 0 $early]
  if {![info exists ::top_chain_delay]} {
    lassign [lindex $early 0] gap gate sinks mean
    balance_delay $gate 1
    estimate_parasitics -placement
    set before [balance_mean $sinks]
    balance_delay $gate 1
    estimate_parasitics -placement
    set ::top_chain_delay [expr {max(5.0, [balance_mean $sinks] - $before)}]
    puts [format "balance: one delay buffer in a chain adds %.1f ps" $::top_chain_delay]
    continue
  }
  foreach item $early {
    lassign $item gap gate sinks mean
    set room [expr {$::env(TOP_GATE_BALANCE_LIMIT) - $::balance_added_at([$gate getName])}]
    set count [expr {min($room, max(1, int($gap / $::top_chain_delay)))}]
    if {$count > 0} {
      balance_delay $gate $count
    }
  }
  estimate_parasitics -placement
}
set balance_added 0
foreach name [array names ::balance_added_at] {
  incr balance_added $::balance_added_at($name)
}
foreach entry $entries {
  lassign $entry gate port sinks
  puts [format "balance: %s, mean arrival %.1f ps against %.1f ps, %d delay buffers" [$gate getName] \
    [balance_mean $sinks] $balance_reference($port) $::balance_added_at([$gate getName])]
}
puts "balance: $balance_added delay buffers in front of [llength $entries] clock gates"

# Port registers
#
# Sign-off holds the registers on port paths to within 30 ps of their clock's mean
# arrival, and the register tree spreads its leaves over more than 150 ps across the
# die. Each leaf's port registers that lie further than the step from the mean are
# moved: early ones behind delay buffers of their own on the same leaf, late ones onto
# a new buffer fed from the nearest tree buffer of their branch that arrives early
# enough, padded with delay buffers.

# the clock port of a clock net, through buffers, inverters and clock gates
proc balance_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the clock gate or port that a clock net belongs to
proc balance_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc balance_is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# registers on port paths
# The netlist is walked through combinational cells from each data input forwards and
# from each output backwards, up to the first register or macro.
proc balance_walk {net forward registers_name visited_name} {
  upvar $registers_name registers $visited_name visited
  set key "$forward [$net getName]"
  if {[info exists visited($key)]} return
  set visited($key) 1
  foreach iterm [$net getITerms] {
    if {$forward == [$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[balance_is_register $inst]} {
      if {[[$iterm getMTerm] getName] in {D SI Q QN}} {
        lappend registers $inst
      }
      continue
    }
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
      if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
        balance_walk [$other getNet] $forward registers visited
      }
    }
  }
}

set port_registers {}
array unset visited
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk axi_clk rst_n axi_rst_n scan_enable}} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  balance_walk $net [expr {[$bterm getIoType] eq "INPUT"}] port_registers visited
}
set port_registers [lsort -unique $port_registers]
puts "balance: [llength $port_registers] registers on port paths"

# group them by leaf net
array unset port_groups
foreach inst $port_registers {
  set leaf [[$inst findITerm CLK] getNet]
  lappend port_groups([$leaf getName]) $inst
}

# clock buffers by branch, with their output arrival
sta::worst_slack_cmd max
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [balance_root $out] eq ""} continue
  set arrival [balance_arrival $inst Y]
  if {$arrival eq ""} continue
  lassign [[$inst findITerm Y] getAvgXY] found x y
  lappend taps [list [balance_branch $out] $arrival $x $y $out]
}
puts "balance: [llength $taps] clock buffers to hang late port registers on"

# the instance that drives a pin's net
proc balance_driver {inst pin} {
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc balance_pins {insts} {
  set pins {}
  foreach inst $insts {
    lappend pins "[$inst getName]/CLK"
  }
  return $pins
}

# move the early groups behind delay buffers
set port_step $::env(TOP_PORT_BALANCE_STEP)
set padded {}
set moved 0
set port_added 0
set late {}
foreach leaf [lsort [array names port_groups]] {
  set insts $port_groups($leaf)
  set port [balance_root [$block findNet $leaf]]
  if {![info exists balance_reference($port)]} continue
  set target $balance_reference($port)
  set mean [balance_mean $insts]
  if {$mean eq ""} continue
  set gap [expr {$target - $mean}]
  if {abs($gap) <= $port_step} continue
  puts [format "balance: %d port registers on %s at %.1f ps against %.1f ps" [llength $insts] $leaf $mean $target]
  if {$gap < 0} {
    lappend late [list $leaf $insts $port $target]
    continue
  }
  if {![info exists ::top_chain_delay]} {
    set ::top_chain_delay $::env(TOP_CHAIN_DELAY_GUESS)
  }
  set count [expr {max(1, int($gap / $::top_chain_delay))}]
  set first [lindex $insts 0]
  lassign [[$first findITerm CLK] getAvgXY] found x y
  set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  set tag [regsub -all {[^A-Za-z0-9]+} $leaf _]
  set loads [balance_pins $insts]
  set head ""
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $::env(TOP_AXI_ROOT_BUFFER) -net $leaf -load_pins $loads -location $location \
      -buffer_name ${tag}_port_delay_$k -net_name ${tag}_port_delayed_$k
    set head [expr {$head eq "" ? [balance_driver $first CLK] : [balance_driver $head A]}]
    set loads [list "[$head getName]/A"]
  }
  incr port_added $count
  incr moved [llength $insts]
}
estimate_parasitics -placement

# hang the late groups on earlier clock buffers of their branch
# Each group first gets a leaf buffer on the nearest clock buffer of its branch that
# arrives at least the lead ahead of the mean; all groups are then timed once and
# padded with delay buffers.
set dbu [$block getDbUnitsPerMicron]
set hung {}
foreach entry $late {
  lassign $entry leaf insts port target
  set branch [balance_branch [$block findNet $leaf]]
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $insts]}]
  set center_y [expr {$sum_y / [llength $insts]}]
  set candidates {}
  foreach tap $taps {
    lassign $tap tap_branch arrival x y net
    if {$tap_branch ne $branch || [$net getName] eq $leaf} continue
    if {$arrival > $target - $::env(TOP_PORT_TAP_LEAD)} continue
    if {$arrival < $target - $::env(TOP_PORT_TAP_LEAD) - $::env(TOP_PORT_TAP_WINDOW)} continue
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance > $::env(TOP_PORT_TAP_REACH) * $dbu} continue
    lappend candidates [list $distance $net $arrival]
  }
  if {[llength $candidates] == 0} {
    puts "balance: no clock buffer of $branch arrives early enough for the port registers on $leaf; left alone"
    continue
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] distance net arrival
  set tag [regsub -all {[^A-Za-z0-9]+} $leaf _]
  foreach inst $insts {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  estimate_parasitics -placement
  set location [list [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
  insert_buffer -buffer_cell $::env(TOP_PORT_LEAF_BUFFER) -net [$net getName] -load_pins [balance_pins $insts] \
    -location $location -buffer_name ${tag}_port_leaf -net_name ${tag}_port_leaf_net
  set leaf_buffer [balance_driver [lindex $insts 0] CLK]
  lappend hung [list $leaf $insts $target $net $tag $location $distance $leaf_buffer]
  incr port_added
  incr moved [llength $insts]
}
estimate_parasitics -placement

foreach entry $hung {
  lassign $entry leaf insts target net tag location distance leaf_buffer
  set mean [balance_mean $insts]
  if {$mean eq ""} {
    utl::error FLW 946 "balance: no clock arrival at the port registers moved from $leaf to [$net getName]"
  }
  set count [expr {$mean < $target - $port_step ? max(1, int(($target - $mean) / $::top_chain_delay)) : 0}]
  set head $leaf_buffer
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $::env(TOP_AXI_ROOT_BUFFER) -net [$net getName] -load_pins [list "[$head getName]/A"] \
      -location $location -buffer_name ${tag}_port_delay_$k -net_name ${tag}_port_delayed_$k
    set head [balance_driver $head A]
  }
  incr port_added $count
  lappend padded [list $leaf $insts $target $net $count $distance $head $tag $location]
}
estimate_parasitics -placement

# correct the chains once
set corrected 0
foreach entry $padded {
  lassign $entry leaf insts target net count distance head tag location
  set mean [balance_mean $insts]
  if {$mean >= $target - $port_step} continue
  set more [expr {max(1, int(($target - $mean) / $::top_chain_delay))}]
  for {set k $count} {$k < $count + $more} {incr k} {
    insert_buffer -buffer_cell $::env(TOP_AXI_ROOT_BUFFER) -net [$net getName] -load_pins [list "[$head getName]/A"] \
      -location $location -buffer_name ${tag}_port_delay_$k -net_name ${tag}_port_delayed_$k
    set head [balance_driver $head A]
  }
  incr port_added $more
  incr corrected
}
if {$corrected > 0} {
  estimate_parasitics -placement
}
foreach entry $padded {
  lassign $entry leaf insts target net count distance
  puts [format "balance: %d port registers from %s onto %s, %.1f um away, %d delay buffers, now %.1f ps against %.1f ps" \
    [llength $insts] $leaf [$net getName] [expr {$distance / double($dbu)}] $count [balance_mean $insts] $target]
}
puts "balance: $moved port registers moved, $port_added buffers added"
