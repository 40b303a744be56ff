# Top clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# follow a clock net up through buffers and inverters to its port, or to a clock gate
proc top_clock_source {net} {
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
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# clock arrival of clk at a pin at the slow corner, in ps, midway between early and late
proc top_arrival {inst pin} {
  sta::worst_slack_cmd max
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if {$sta_pin eq ""} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} {
    return ""
  }
  return [expr {[dict get $arrivals clk slow] * 1e12}]
}

# find the flop that drives a net, through buffers and inverters that repair added
proc top_driving_flop {net} {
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

# time the tree as built
set ::clock_tree_built 1
read_sdc $::env(TAU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# bring the clock gates' registers to the free-running ones
source $::env(TOP_FLOW)/balance_gates.tcl

# collect the free-running clock buffers of clk with their output arrival
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [top_clock_source $net] ne "clk"} continue
  set arrival [top_arrival $inst Y]
  if {$arrival eq ""} continue
  lassign [[$inst findITerm Y] getAvgXY] found x y
  lappend taps [list $arrival $x $y $net]
}
puts "post-cts: [llength $taps] free-running clk buffers to hang the SRAM clocks on"
if {[llength $taps] == 0} {
  utl::error FLW 941 "post-cts: no free-running clock buffer of clk"
}

# hang each SRAM clock pin on a free-running buffer
# The registers that drive an SRAM's inputs sit behind clock gates, whose branches the
# tree balances only coarsely against the free-running ones. Each SRAM is to be clocked
# the set lead ahead of the mean arrival at those registers, so that the tree and not
# delay cells meets its input hold. It takes the nearest buffer whose arrival at the
# SRAM's own pin is not later than that target, trying the nearest few in turn, because
# a long wire from a distant leaf adds more delay than the tree saves. Buffers are then
# added in front of its pin until its arrival reaches the target.
set lead $::env(TOP_SRAM_CLOCK_LEAD)
set step $::env(TOP_AXI_ROOT_STEP)
foreach entry $::top_sram_clocks {
  lassign $entry sram clock_name
  set name [$sram getName]
  set total 0.0
  set count 0
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set flop [top_driving_flop $net]
    if {$flop eq ""} continue
    set arrival [top_arrival $flop CLK]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 943 "post-cts: no register drives $name"
  }
  set target [expr {$total / $count - $lead}]

  # try the nearest early buffers
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set candidates {}
  foreach tap $taps {
    lassign $tap arrival x y net
    if {$arrival > $target + $step} continue
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $arrival]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 944 "post-cts: no clock buffer of clk arrives before $name needs it"
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$::env(TOP_SRAM_CLOCK_TRIES) - 1}]] {
    lassign $candidate distance net arrival
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
    set now [top_arrival $sram clk]
    if {$now eq ""} {
      utl::error FLW 945 "post-cts: no clock arrival at $name/clk"
    }
    puts [format "post-cts: %s on %s, %.1f um away, arrives at %.1f ps against a target of %.1f ps" \
      $name [$net getName] [expr {$distance / double($dbu)}] $now $target]
    if {$best eq "" || $now < [lindex $best 2] || $now <= $target + $step} {
      set best [list $net $distance $now]
    }
    if {$now <= $target + $step} break
  }
  lassign $best net distance now
  $pin disconnect
  $pin connect $net
  estimate_parasitics -placement
  set now [top_arrival $sram clk]

  # add delay buffers in front of the pin up to the target
  # The delay of one buffer in a chain is measured once, from the second buffer of the
  # first chain, because the first buffer also takes the wire off the pin. The chain is
  # then sized from it, short of the target, and corrected once, since timing the
  # design again takes about a minute.
  set tag [regsub -all {[^0-9]} [lindex [split $name .] 1] ""]
  set added 0
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  for {set round 0} {$round < 4 && $now < $target - $step} {incr round} {
    if {![info exists ::top_chain_delay]} {
      set batch 1
    } else {
      set batch [expr {max(1, int(($target - $now) / $::top_chain_delay))}]
    }
    set batch [expr {min($batch, $::env(TOP_SRAM_CLOCK_LIMIT) - $added)}]
    if {$batch <= 0} break
    set before $now
    for {set k 0} {$k < $batch} {incr k} {
      insert_buffer -buffer_cell $::env(TOP_AXI_ROOT_BUFFER) -net [[$pin getNet] getName] \
        -load_pins [list "$name/clk"] -location $location \
        -buffer_name sram${tag}_clock_delay_$added -net_name sram${tag}_clock_delayed_$added
      incr added
    }
    estimate_parasitics -placement
    set now [top_arrival $sram clk]
    if {$now eq ""} {
      utl::error FLW 945 "post-cts: no clock arrival at $name/clk"
    }
    if {![info exists ::top_chain_delay] && $added >= 2} {
      set ::top_chain_delay [expr {max(5.0, $now - $before)}]
      puts [format "post-cts: one delay buffer in a chain adds %.1f ps" $::top_chain_delay]
    }
  }
  puts [format "post-cts: %s clock from %s, %d delay buffers, %.1f ps at its pin, target %.1f ps from %d input registers" \
    $name [$net getName] $added $now $target $count]
}

# delay the axi_clk root to the clk arrival
# The AXI strip's tree is much smaller than the core tree, so its flops would be clocked
# early against the clk flops they exchange data with. Buffers at the root make up the
# difference of the mean arrivals at the slow corner.
proc top_mean_arrival {clock} {
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    dict for {corner seconds} $corners {
      if {$corner ne "slow"} continue
      set total [expr {$total + $seconds}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 942 "post-cts: no register of $clock at the slow corner"
  }
  return [expr {$total / $count * 1e12}]
}

# The chain is sized from the delay of one buffer that the SRAM chains measured, short
# of the gap, and corrected once.
set root_net [[$block findBTerm axi_clk] getNet]
set added 0
set core_arrival [top_mean_arrival clk]
set axi_arrival [top_mean_arrival axi_clk]
puts [format "post-cts: mean arrival clk %.1f ps, axi_clk %.1f ps" $core_arrival $axi_arrival]
if {![info exists ::top_chain_delay]} {
  set ::top_chain_delay 20.0
}
for {set round 0} {$round < 3 && $core_arrival - $axi_arrival >= $::env(TOP_AXI_ROOT_STEP)} {incr round} {
  set batch [expr {max(1, int(($core_arrival - $axi_arrival) / $::top_chain_delay))}]
  set batch [expr {min($batch, $::env(TOP_AXI_ROOT_LIMIT) - $added)}]
  if {$batch <= 0} break
  for {set k 0} {$k < $batch} {incr k} {
    insert_buffer -buffer_cell $::env(TOP_AXI_ROOT_BUFFER) -net [$root_net getName] \
      -buffer_name axi_clk_delay_$added -net_name axi_clk_delayed_$added
    incr added
  }
  estimate_parasitics -placement
  set core_arrival [top_mean_arrival clk]
  set axi_arrival [top_mean_arrival axi_clk]
  puts [format "post-cts: mean arrival clk %.1f ps, axi_clk %.1f ps after %d delay buffers" $core_arrival $axi_arrival $added]
}
puts "post-cts: $added delay buffers at the axi_clk root"
detailed_placement

# repair timing with the tree in place
# The flow times scan_enable for hold only. The functional mode holds it constant and
# the shift mode times its setup at the 10 ns shift period, so its setup at the core
# period would only cost repair effort on every scan flop's SE pin.
read_sdc $::env(TAU_SDC)
catch {unset_case_analysis [get_ports scan_enable]}
set_false_path -setup -from [get_ports scan_enable]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# legalize the repair buffers and join them to the grid
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
