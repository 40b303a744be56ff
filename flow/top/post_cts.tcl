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

# find the leaf clock nets that reach flops straight from the clk port, with no clock gate
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[llength [$net getBTerms]] > 0} continue
  if {[top_clock_source $net] ne "clk"} continue
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  lappend leaves [list $x $y $net $inst]
}
puts "post-cts: [llength $leaves] flops on free-running clk leaves"

# hang each SRAM clock pin on the leaf net of the nearest free-running flop of its
# original clock
foreach entry $::top_sram_clocks {
  lassign $entry sram clock_name
  set pin [$sram findITerm clk]
  set box [$sram getBBox]
  set sram_x [$box xMin]
  set sram_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net flop
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "post-cts: no leaf clock net for [$sram getName]"
  }
  $pin connect [lindex $best 2]
  puts [format "post-cts: %s clock on %s beside %s, %.1f um away" [$sram getName] \
    [[lindex $best 2] getName] [[lindex $best 3] getName] [expr {$best_distance / double($dbu)}]]
}

# delay the axi_clk root to the clk arrival
# The AXI strip's tree is much smaller than the core tree, so its flops would be clocked
# early against the clk flops they exchange data with. Buffers at the root make up the
# difference of the mean arrivals at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(TAU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

set axi_port [$block findBTerm axi_clk]
set root_net [$axi_port getNet]
set added 0
for {set step 0} {$step < 20} {incr step} {
  set core_arrival [top_mean_arrival clk]
  set axi_arrival [top_mean_arrival axi_clk]
  set gap [expr {$core_arrival - $axi_arrival}]
  puts [format "post-cts: mean arrival clk %.1f ps, axi_clk %.1f ps" $core_arrival $axi_arrival]
  if {$gap < $::env(TOP_AXI_ROOT_STEP)} break
  insert_buffer -buffer_cell $::env(TOP_AXI_ROOT_BUFFER) -net [$root_net getName] \
    -buffer_name axi_clk_delay_$step -net_name axi_clk_delayed_$step
  incr added
  estimate_parasitics -placement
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
