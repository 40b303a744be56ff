# Top ECO: timing and flavor swaps

source [file join [file dirname [info script]] eco_lib.tcl]
set results $::env(RESULTS_DIR)

# keep the routed database as it came from the fill step
file copy -force $results/6_1_fill.odb $results/6_1_fill_pre_eco.odb
file copy -force $results/6_1_fill.sdc $results/6_1_fill_pre_eco.sdc
eco_load 6_1_fill_pre_eco.odb 6_1_fill_pre_eco.sdc
set block [ord::get_db_block]
eco_step_done load

# time the routed top on its extraction
# The database is not written in this session. The SPEF, the figures and the swaps
# go to the objects folder for eco_apply.tcl and eco_check.tcl.
eco_extract $::env(OBJECTS_DIR)/6_eco_pre.spef
eco_step_done extraction

set before [eco_figures before]
eco_save before $before
eco_step_done "timing before"

# hold at the tiles' inputs, as flat timing reads it
# The tile's fast view gives its inputs more hold than its netlist has at the top: in
# build B of 588ca5f flat timing read +1.5 ps at FF from scan_in[175] into tile 7 where
# sign-off, through the view, read +12.6 ps, and on a release 1.1 attempt (run x9)
# -0.2 ps from scan_in[35] into tile 0 where the view gave about +10 ps. So the swaps
# below see ECO_TILE_HOLD_EXTRA ps (12 unless set) more hold asked at every tile input,
# as clock uncertainty on the tiles' clock pins in this session only, on top of the
# SDC's hold uncertainty (ECO_HOLD_UNCERTAINTY, 8 ps unless set); the figures written
# at the end are taken without it.
set tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tau_tile"} {
    lappend tile_clock_pins [get_pins "[$inst getName]/clk"]
  }
}
set tile_hold_extra [expr {[env_var_exists_and_non_empty ECO_TILE_HOLD_EXTRA] ? $::env(ECO_TILE_HOLD_EXTRA) : 12.0}]
set hold_uncertainty [expr {[env_var_exists_and_non_empty ECO_HOLD_UNCERTAINTY] ? $::env(ECO_HOLD_UNCERTAINTY) : 8.0}]
if {[llength $tile_clock_pins] > 0 && $tile_hold_extra > 0} {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $tile_hold_extra}] $tile_clock_pins
  puts [format "eco: %d tile clock pins ask %.1f ps more hold for the swaps" [llength $tile_clock_pins] $tile_hold_extra]
}

# swap cells between threshold voltage flavors
# The flavors of a cell share its footprint and pins, so a swap changes neither
# placement nor wires, and the extracted parasitics still hold. Incremental routing on
# the database costs a detailed route, so the flavors go first: the cells of a failing
# setup path become faster, those of a failing hold path slower where setup allows, and
# the driver of a pin over its slew limit faster. eco_apply.tcl repairs what is left.
set faster {R L L SL SL SL}
set slower {SL L L R R R}
proc eco_swap {inst order} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(R|L|SL)$} $master -> base flavor]} {
    return 0
  }
  set next [dict get $order $flavor]
  if {$next eq $flavor} {
    return 0
  }
  set twin [[ord::get_db] findMaster "${base}_$next"]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  dict set ::eco_swaps [$inst getName] "$master ${base}_$next"
  return 1
}

# the data path cells of a path, without its registers and macros
proc eco_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master] || [[$inst getMaster] isBlock]} continue
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}
set ::eco_swaps {}

# the hold shortfall below a target: the sum of target less slack over the endpoints
# below it (ps)
proc eco_hold_shortfall {target} {
  set sum 0.0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    set sum [expr {$sum + $target - [get_property $path slack]}]
  }
  return $sum
}
set hold_target [expr {[env_var_exists_and_non_empty ECO_HOLD_TARGET] ? $::env(ECO_HOLD_TARGET) : 0.0}]

# balance the clock crossing by the flavor of the axi_clk chain
# The chains were trimmed with placement parasitics, and extraction moved the axi_clk
# registers about 30 ps against their clk partners at SS in the third full pass. Here
# the crossing is measured on the extraction: each direction's offset is the mean
# arrival of the capturing registers minus that of the launching ones (as in make
# check-clocks), late arrivals at SS. Moving axi_clk later by d changes the two offsets
# by -d and +d, so the chain buffers that feed axi_branch are swapped one at a time, from
# the chain's end, to the flavor that moves axi_clk the right way, as long as the worse
# offset shrinks.
proc eco_crossing_offsets {} {
  set offsets {}
  if {[llength [get_clocks -quiet {clk axi_clk}]] != 2} {
    return {}
  }
  foreach {from to} {axi_clk clk clk axi_clk} {
    # Read the paths' ends before any arrival, whose search frees the paths.
    set ends {launches {} captures {}}
    foreach delay {max min} {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1] {
        foreach {side list} {startpoint launches endpoint captures} {
          dict lappend ends $list [get_full_name [get_cells -of_objects [get_property $path $side]]]
        }
      }
    }
    set launches {}
    set captures {}
    foreach list {launches captures} {
      foreach name [lsort -unique [dict get $ends $list]] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq "" || [string match ICG* [get_property [get_cells $name] ref_name]]} continue
        dict set $list $name [get_property $pin arrival_max_rise]
      }
    }
    if {[dict size $launches] == 0 || [dict size $captures] == 0} {
      return {}
    }
    set launch [expr {[tcl::mathop::+ {*}[dict values $launches]] / double([dict size $launches])}]
    set capture [expr {[tcl::mathop::+ {*}[dict values $captures]] / double([dict size $captures])}]
    lappend offsets [expr {$capture - $launch}]
  }
  return $offsets
}

proc eco_axi_chain {} {
  set cells {}
  set inst [[ord::get_db_block] findInst axi_branch]
  if {$inst eq "NULL"} {
    return {}
  }
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_chain_* [$driver getName]]} break
    lappend cells $driver
    set inst $driver
  }
  return $cells
}

# balance the clk local trees by the flavor of their chains
# The trim places each local tree with placement parasitics, and on the extraction of
# the fourth full pass the north strip's tree came out 45 ps early. A tree whose
# registers' mean late arrival at SS lies more than ECO_TREE_SLACK ps from that of all
# clk registers gets the buffers of its own chain swapped, from the chain's end, to the
# flavor that moves it towards the mean, while each swap brings it nearer.
proc eco_chain_of {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clk_chain_(\d+)_\d+$} [$driver getName] -> chain]} {
      return [list $chain $driver]
    }
    set inst $driver
  }
  return ""
}

proc eco_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set trees {}
set chain_ends {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set found [eco_chain_of [sta::sta_to_db_inst $cell]]
  if {$found eq ""} continue
  lassign $found chain last
  dict lappend trees $chain $pin
  dict set chain_ends $chain $last
}
set tree_slack [expr {[env_var_exists_and_non_empty ECO_TREE_SLACK] ? $::env(ECO_TREE_SLACK) : 15.0}]
if {[dict size $trees] > 0} {
  set target [eco_mean_arrival [concat {*}[dict values $trees]]]
  set moved 0
  set shortfall [eco_hold_shortfall $hold_target]
  dict for {chain pins} $trees {
    set offset [expr {[eco_mean_arrival $pins] - $target}]
    if {abs($offset) <= $tree_slack} continue
    set start $offset
    set tree_swaps {}
    set order [expr {$offset < 0 ? $slower : $faster}]
    set inst [dict get $chain_ends $chain]
    while {$inst ne "" && [string match "clk_chain_${chain}_*" [$inst getName]]} {
      set master [$inst getMaster]
      if {[eco_swap $inst $order]} {
        set next [expr {[eco_mean_arrival $pins] - $target}]
        if {abs($next) >= abs($offset)} {
          $inst swapMaster $master
          dict unset ::eco_swaps [$inst getName]
          break
        }
        set offset $next
        lappend tree_swaps [list $inst $master]
        if {abs($offset) <= $tree_slack} break
      }
      set input [[$inst findITerm A] getNet]
      set inst ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
    }
    # This balance runs after the last hold repair, so a tree moved later takes hold
    # from the paths into it that the repair left at its margin: in a release 1.1
    # attempt a tree moved 15.8 ps later at SS left three paths into it 6.6 ps short at
    # FF, on cells of the slowest flavor already. A tree's swaps are undone when they
    # add to the hold shortfall below ECO_HOLD_TARGET.
    if {[llength $tree_swaps] > 0} {
      set next_shortfall [eco_hold_shortfall $hold_target]
      if {$next_shortfall > $shortfall + 0.05} {
        foreach entry $tree_swaps {
          lassign $entry inst master
          $inst swapMaster $master
          dict unset ::eco_swaps [$inst getName]
        }
        puts [format "eco: tree of chain %s, %d registers, %+.1f ps from the clk mean, left there: the swaps took its hold shortfall from %.1f to %.1f ps" \
          $chain [llength $pins] $start $shortfall $next_shortfall]
        continue
      }
      set shortfall $next_shortfall
      incr moved [llength $tree_swaps]
    }
    puts [format "eco: tree of chain %s, %d registers, %+.1f ps from the clk mean, now %+.1f ps" \
      $chain [llength $pins] $start $offset]
  }
  puts "eco: $moved chain cells swapped to balance the clk local trees"
}

# balance single clk leaves by the flavor of their own cells
# A leaf is a clock net that drives registers only. Its own cells are its driver and
# the buffers above it whose output feeds nothing else, such as the delay cells that
# clock_leaves.tcl puts ahead of a part of a split leaf. In the seventh pass those two
# cells, placed for a part that the placement parasitics put 63 ps early, left its four
# registers 52.2 ps after the clk registers' mean once routed (limit 44.55), while every
# local tree lay within ECO_TREE_SLACK. A leaf whose registers' mean lies more than
# ECO_LEAF_SLACK ps (30 unless set) from that of all clk registers gets its own cells
# swapped, from the driver up, while each swap brings it nearer.
proc eco_leaf_cells {driver} {
  set cells [list $driver]
  set inst $driver
  for {set depth 0} {$depth < 8} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    set above ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set above [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$above eq "" || $sinks != 1 || ![regexp {^BUF} [[$above getMaster] getName]]} break
    if {[string match clk_chain_* [$above getName]]} break
    lappend cells $above
    set inst $above
  }
  return $cells
}

set leaf_slack [expr {[env_var_exists_and_non_empty ECO_LEAF_SLACK] ? $::env(ECO_LEAF_SLACK) : 30.0}]
set leaves {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict lappend leaves [[$iterm getNet] getName] $pin
}
if {[dict size $leaves] > 0} {
  set all_pins [concat {*}[dict values $leaves]]
  set moved 0
  set target [eco_mean_arrival $all_pins]
  dict for {name pins} $leaves {
    set offset [expr {[eco_mean_arrival $pins] - $target}]
    if {abs($offset) <= $leaf_slack} continue
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set start $offset
    set order [expr {$offset < 0 ? $slower : $faster}]
    foreach inst [eco_leaf_cells $driver] {
      set master [$inst getMaster]
      if {![eco_swap $inst $order]} continue
      set next [expr {[eco_mean_arrival $pins] - $target}]
      if {abs($next) >= abs($offset)} {
        $inst swapMaster $master
        dict unset ::eco_swaps [$inst getName]
        break
      }
      set offset $next
      incr moved
      if {abs($offset) <= $leaf_slack} break
    }
    puts [format "eco: leaf %s, %d registers, %+.1f ps from the clk mean, now %+.1f ps" \
      $name [llength $pins] $start $offset]
  }
  puts "eco: $moved leaf cells swapped to balance single clk leaves"
}

set offsets [eco_crossing_offsets]
if {[llength $offsets] == 2} {
  lassign $offsets to_clk to_axi
  set worst [expr {max(abs($to_clk), abs($to_axi))}]
  puts [format "eco: crossing at SS, clk registers %+.1f ps against axi_clk ones, axi_clk %+.1f ps against clk ones" $to_clk $to_axi]
  set order [expr {$to_clk > $to_axi ? $slower : $faster}]
  set moved 0
  foreach inst [eco_axi_chain] {
    set master [$inst getMaster]
    if {![eco_swap $inst $order]} continue
    lassign [eco_crossing_offsets] next_clk next_axi
    set next [expr {max(abs($next_clk), abs($next_axi))}]
    if {$next >= $worst} {
      $inst swapMaster $master
      dict unset ::eco_swaps [$inst getName]
      break
    }
    set worst $next
    incr moved
    puts [format "eco: crossing with %s swapped, %+.1f and %+.1f ps" [$inst getName] $next_clk $next_axi]
  }
  puts "eco: $moved axi_clk chain cells swapped for the crossing"
} else {
  puts "eco: no crossing between clk and axi_clk found"
}

# speed up failing setup paths
for {set round 1} {$round <= 3} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach inst [eco_path_cells $path] {
      incr swapped [eco_swap $inst $faster]
    }
  }
  puts "eco: setup round $round, $swapped cells made faster"
  if {$swapped == 0} break
}

# slow down failing hold paths where setup allows
# ECO_HOLD_TARGET (ps, default 0) covers the gap between this extraction's timing and
# sign-off's.
set setup_before [sta::worst_slack_cmd max]
for {set round 1} {$round <= 3} {incr round} {
  set swapped {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
    foreach inst [eco_path_cells $path] {
      set master [$inst getMaster]
      if {[eco_swap $inst $slower]} {
        lappend swapped [list $inst $master]
      }
    }
  }
  if {[llength $swapped] > 0 && [sta::worst_slack_cmd max] < min(0.0, $setup_before)} {
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster $master
      dict unset ::eco_swaps [$inst getName]
    }
    puts "eco: hold round $round undone, it broke setup"
    break
  }
  puts "eco: hold round $round, [llength $swapped] cells made slower"
  if {[llength $swapped] == 0} break
}

# move the clock of a hold path whose data cells are all of the slowest flavor
# In a release 1.1 attempt two paths stayed below 0 after the rounds above, on hold
# cells and gates of the slowest flavor, one of them into a local tree that the balance
# had moved later. For each path still below ECO_HOLD_TARGET, the driver of its capture
# register's clock leaf is made faster, and then that of its launch register's leaf
# slower, each kept only if the hold shortfall shrinks and setup stays as it was. A
# tile's clock pin counts as a leaf: its tap buffer drives the tile's whole tree.
proc eco_leaf_driver {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] getName] eq "tau_tile"} {
    set clock [$inst findITerm clk]
  } elseif {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return ""
  } else {
    set clock [$inst findITerm CLK]
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^BUF} [[$driver getMaster] getName]] && ![string match clk_chain_* [$driver getName]]} {
        return $driver
      }
    }
  }
  return ""
}
set shortfall [eco_hold_shortfall $hold_target]
set leaf_moves 0
set tried {}
# The candidates are taken before any swap: a swap updates the timing, after which the
# path objects of an earlier search may no longer be read.
set candidates {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
  if {[catch {eco_leaf_driver [get_property $path endpoint]} capture]} {
    set capture ""
  }
  if {$capture ne ""} {
    lappend candidates [list $capture $faster]
  }
  if {[catch {eco_leaf_driver [get_property $path startpoint]} launch]} {
    set launch ""
  }
  if {$launch ne ""} {
    lappend candidates [list $launch $slower]
  }
}
foreach entry $candidates {
  lassign $entry inst order
  if {[lsearch -exact $tried [$inst getName]] >= 0} continue
  lappend tried [$inst getName]
  set master [$inst getMaster]
  set earlier [expr {[dict exists $::eco_swaps [$inst getName]] ? [dict get $::eco_swaps [$inst getName]] : ""}]
  if {![eco_swap $inst $order]} continue
  set next [eco_hold_shortfall $hold_target]
  if {$next < $shortfall - 0.05 && [sta::worst_slack_cmd max] >= min(0.0, $setup_before)} {
    set shortfall $next
    incr leaf_moves
    puts [format "eco: clock leaf driver %s to %s, shortfall %.1f ps" [$inst getName] [[$inst getMaster] getName] $shortfall]
  } else {
    $inst swapMaster $master
    if {$earlier eq ""} {
      dict unset ::eco_swaps [$inst getName]
    } else {
      dict set ::eco_swaps [$inst getName] $earlier
    }
  }
}
puts [format "eco: %d clock leaf drivers swapped for hold, shortfall below the target now %.1f ps" $leaf_moves $shortfall]

# move the capture clock of a hold path further up its local tree
# In the build after the RTL repairs two paths stayed below 0 with the capture leaf driver
# already of the fastest flavor: scan_in[3] into the event buffer's tail registers and
# tower_data[244] into the feeder. The cells of the local tree above that leaf driver,
# up to six levels of tree buffers, clock gates, branch and chain buffers but never a
# trunk, spine or tap cell, are made faster one at a time, each kept only on the terms
# of the step above.
proc eco_clock_parent {inst} {
  set master [[$inst getMaster] getName]
  set pin [expr {[regexp {^ICG} $master] ? "CLK" : "A"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      set name [$driver getName]
      if {[regexp {^(clkbuf_|clk_chain_|clk_branch)} $name] || [regexp {^ICG} [[$driver getMaster] getName]]} {
        return $driver
      }
      return ""
    }
  }
  return ""
}
set candidates {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
  if {[catch {eco_leaf_driver [get_property $path endpoint]} node]} {
    set node ""
  }
  for {set level 0} {$level < 6 && $node ne ""} {incr level} {
    set node [eco_clock_parent $node]
    if {$node ne ""} {
      lappend candidates $node
    }
  }
}
set tree_moves 0
foreach inst $candidates {
  if {[lsearch -exact $tried [$inst getName]] >= 0} continue
  lappend tried [$inst getName]
  set master [$inst getMaster]
  set earlier [expr {[dict exists $::eco_swaps [$inst getName]] ? [dict get $::eco_swaps [$inst getName]] : ""}]
  if {![eco_swap $inst $faster]} continue
  set next [eco_hold_shortfall $hold_target]
  if {$next < $shortfall - 0.05 && [sta::worst_slack_cmd max] >= min(0.0, $setup_before)} {
    set shortfall $next
    incr tree_moves
    puts [format "eco: clock tree cell %s to %s, shortfall %.1f ps" [$inst getName] [[$inst getMaster] getName] $shortfall]
  } else {
    $inst swapMaster $master
    if {$earlier eq ""} {
      dict unset ::eco_swaps [$inst getName]
    } else {
      dict set ::eco_swaps [$inst getName] $earlier
    }
  }
}
puts [format "eco: %d clock tree cells above the leaves swapped for hold, shortfall below the target now %.1f ps" $tree_moves $shortfall]

# try the other flavors of a capture register that still misses
# A register's flavor sets its hold requirement and the clock to output of the paths
# that it launches, so both directions are tried, on the terms of the steps above.
set register_moves 0
set registers {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_target] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [lsearch -exact $registers $inst] < 0} {
    lappend registers $inst
  }
}
foreach inst $registers {
  foreach order [list $faster $slower] {
    set master [$inst getMaster]
    set earlier [expr {[dict exists $::eco_swaps [$inst getName]] ? [dict get $::eco_swaps [$inst getName]] : ""}]
    if {![eco_swap $inst $order]} continue
    set next [eco_hold_shortfall $hold_target]
    if {$next < $shortfall - 0.05 && [sta::worst_slack_cmd max] >= min(0.0, $setup_before)} {
      set shortfall $next
      incr register_moves
      puts [format "eco: register %s to %s, shortfall %.1f ps" [$inst getName] [[$inst getMaster] getName] $shortfall]
      break
    }
    $inst swapMaster $master
    if {$earlier eq ""} {
      dict unset ::eco_swaps [$inst getName]
    } else {
      dict set ::eco_swaps [$inst getName] $earlier
    }
  }
}
puts [format "eco: %d capture registers swapped for hold, shortfall below the target now %.1f ps" $register_moves $shortfall]

# recover power on paths with setup to spare
# The repaired RTL and the hold steps above took the top over its power goal of 125.11 mW
# (125.18 mW in sign-off's run on 4fc760c). A cell's internal power is lower at RVT than
# at LVT (about 8% for BUFx24 at TT), so registers and data cells of LVT or SLVT whose
# every pin keeps ECO_RECOVER_SLACK ps of setup are made one flavor slower, in batches of
# 200 from the most slack down; before each batch the slack of its cells is read again.
# Cells of one path share its slack, so after each batch every cell of it whose setup
# came below ECO_RECOVER_FLOOR ps is given back, until none is left; a batch that still
# costs worst setup or hold is undone whole. The clock tree's dummy
# loads (cells whose input alone is on a clock net) are made RVT the same way. Clock
# buffers and clock gates are left alone.
# The step runs where ECO_RECOVER_POWER is 1, at the top only (flow/top/top.mk).
proc eco_power {} {
  sta::redirect_string_begin
  report_power -corner slow
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      return [format "internal %.3f mW, leakage %.3f mW" [expr {$internal * 1000.0}] [expr {$leakage * 1000.0}]]
    }
  }
  return "not read"
}

# the least setup slack (ps) over a cell's signal pins, "" for a cell that drives a
# clock net, "load" for a clock tree dummy load
proc eco_least_setup {inst} {
  set least ""
  set on_clock 0
  set drives 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set drives 1
      if {[$net getSigType] eq "CLOCK"} {
        return ""
      }
    }
    if {[$net getSigType] eq "CLOCK"} {
      set on_clock 1
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  if {$on_clock && !$drives} {
    return load
  }
  return $least
}

proc eco_undo_swap {entry} {
  lassign $entry inst master previous
  $inst swapMaster $master
  if {$previous eq ""} {
    dict unset ::eco_swaps [$inst getName]
  } else {
    dict set ::eco_swaps [$inst getName] $previous
  }
}

# the worst slack (ps) over the corners and path groups
# It is read from the worst paths: after some thousand swaps in one session the worst
# slack that the timer keeps (sta::worst_slack_cmd, sta::worst_slack_scene) read
# -1,308.9 ps at SS, with no path to match in report_checks.
proc eco_worst_ps {side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {[env_var_exists_and_non_empty ECO_RECOVER_POWER] && $::env(ECO_RECOVER_POWER) == 1} {
  set recover_slack [expr {[env_var_exists_and_non_empty ECO_RECOVER_SLACK] ? $::env(ECO_RECOVER_SLACK) : 300.0}]
  set recover_floor [expr {[env_var_exists_and_non_empty ECO_RECOVER_FLOOR] ? $::env(ECO_RECOVER_FLOOR) : 50.0}]
  set setup_before_recover [eco_worst_ps max]
  set hold_before_recover [eco_worst_ps min]
  set power_before [eco_power]
  set candidates {}
  set loads {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![regexp {_(L|SL)$} $name] || [regexp {^(ICG|TAP|FILL|DECAP)} $name]} continue
    set least [eco_least_setup $inst]
    if {$least eq "load"} {
      lappend loads $inst
    } elseif {$least ne "" && $least >= $recover_slack} {
      lappend candidates [list $inst $least]
    }
  }
  set recovered 0
  set given_back 0
  set undone 0
  set candidates [lsort -real -decreasing -index 1 $candidates]
  for {set first 0} {$first < [llength $candidates] + [llength $loads]} {incr first 200} {
    # the dummy loads go last, in batches of their own
    set batch {}
    if {$first < [llength $candidates]} {
      set slice {}
      foreach entry [lrange $candidates $first [expr {$first + 199}]] {
        lappend slice [lindex $entry 0]
      }
    } else {
      set from [expr {$first - [llength $candidates]}]
      set slice [lrange $loads $from [expr {$from + 199}]]
    }
    foreach inst $slice {
      set least [eco_least_setup $inst]
      if {$least ne "load" && ($least eq "" || $least < $recover_slack)} continue
      set master [$inst getMaster]
      set previous [expr {[dict exists $::eco_swaps [$inst getName]] ? [dict get $::eco_swaps [$inst getName]] : ""}]
      if {[eco_swap $inst $slower]} {
        lappend batch [list $inst $master $previous]
      }
    }
    # give back the batch's cells whose setup came below the floor: cells of one path
    # share its slack, so every batch cell of such a path reads below it too
    set kept [dict create]
    foreach entry $batch {
      dict set kept [[lindex $entry 0] getName] $entry
    }
    for {set round 0} {$round < 10} {incr round} {
      set back {}
      dict for {name entry} $kept {
        set least [eco_least_setup [lindex $entry 0]]
        if {$least ne "" && $least ne "load" && $least < $recover_floor} {
          lappend back $entry
        }
      }
      if {[llength $back] == 0} break
      foreach entry $back {
        dict unset kept [[lindex $entry 0] getName]
        eco_undo_swap $entry
      }
      incr given_back [llength $back]
    }
    set setup_now [eco_worst_ps max]
    set hold_now [eco_worst_ps min]
    if {$setup_now < min($setup_before_recover, $recover_floor) - 0.05 || $hold_now < $hold_before_recover - 0.05} {
      foreach entry $batch {
        if {[dict exists $kept [[lindex $entry 0] getName]]} {
          eco_undo_swap $entry
        }
      }
      incr undone [dict size $kept]
      puts [format "eco: a batch of %d power swaps undone, worst setup %.1f ps and hold %.1f ps with it" \
        [dict size $kept] $setup_now $hold_now]
      continue
    }
    incr recovered [dict size $kept]
  }
  puts [format "eco: %d cells with %.0f ps of setup and %d dummy loads tried, %d made slower for power, %d given back from paths below %.0f ps, %d in undone batches" \
    [llength $candidates] $recover_slack [llength $loads] $recovered $given_back $recover_floor $undone]
  puts [format "eco: worst setup %.1f ps before the power step, %.1f ps after; hold %.1f and %.1f ps" \
    $setup_before_recover [eco_worst_ps max] $hold_before_recover [eco_worst_ps min]]
  puts "eco: at the slow corner, vectorless, $power_before before and [eco_power] after"
} else {
  puts "eco: no power recovery here (ECO_RECOVER_POWER is not 1)"
}

# strengthen the drivers of pins over their slew limit
# A register may drive the pin too (a long scan hop); its faster flavor also shortens
# its clock to output, so the swaps are undone if they break hold.
# The violators are read at each corner, as eco_figures counts them: without a corner
# the report gave the slow corner's pins alone, and the fast corner's were left over
# (a tile build whose sign-off then failed slew at FF on 11 pins, run record Build
# repeatability). A driver is swapped once, however many corners list its pins.
set hold_before [eco_worst_ps min]
set slew_drivers [dict create]
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -quiet -of_objects $driver]
      if {$cell eq ""} continue
      dict set slew_drivers [get_full_name $cell] $cell
    }
  }
}
set slew_swaps {}
dict for {name cell} $slew_drivers {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set master [$inst getMaster]
  if {[eco_swap $inst $faster]} {
    lappend slew_swaps [list $inst $master]
  }
}
if {[llength $slew_swaps] > 0 && [eco_worst_ps min] < min(0.0, $hold_before)} {
  foreach entry $slew_swaps {
    lassign $entry inst master
    $inst swapMaster $master
    dict unset ::eco_swaps [$inst getName]
  }
  puts "eco: [llength $slew_swaps] slew drivers made faster and undone, they broke hold"
} else {
  puts "eco: [llength $slew_swaps] slew drivers made faster"
}
if {[llength $tile_clock_pins] > 0 && $tile_hold_extra > 0} {
  unset_clock_uncertainty -hold $tile_clock_pins
}
puts "eco: [dict size $::eco_swaps] cells swapped in all"
dict for {name change} $::eco_swaps {
  puts "eco: swap $name $change"
}
eco_step_done "flavor swaps"

# hand the swaps to eco_apply.tcl
set file [open $::env(OBJECTS_DIR)/6_eco_swaps.txt w]
dict for {name change} $::eco_swaps {
  puts $file [list $name [lindex $change 1]]
}
close $file
set swapped [eco_figures swapped]
eco_save swapped $swapped
eco_step_done "timing after the swaps"
puts [format "eco: done in %d s" [expr {[clock seconds] - $::eco_start}]]
