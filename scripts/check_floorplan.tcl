# Tile floorplan and scan check

set target_utilization 52.0
set utilization_tolerance 1.0
set slvt_limit 25.0
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check: PASS $name: $detail"
  } else {
    incr failed
    puts "check: FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# load the placed tile
set path $::env(TILE_CHECK_DB)
puts "check: reading $path"
if {[catch {read_db $path} message]} {
  puts "check: FAIL load: $message"
  puts "0 passed, 1 failed"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 0.5) < 0.001}] \
  "die [um [$die dx]] x [um [$die dy]] um, width to height [format %.4f $ratio]"

# utilization, taps included
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  "[format %.2f $utilization]% of the core ([format %.1f [expr {$area / $dbu / $dbu}]] um2 in $cells cells),\
 target $target_utilization +- $utilization_tolerance"
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict slvt [expr {$share <= $slvt_limit}] "[format %.1f $share]% of cells are SLVT, limit $slvt_limit%"

# routing layers
set lowest $::env(MIN_ROUTING_LAYER)
set highest $::env(MAX_ROUTING_LAYER)
verdict routing_layers [expr {$highest eq "M6" && $lowest in {M1 M2}}] \
  "flow routes $lowest to $highest, M1 holds the cell pins"
set top_level [[$tech findLayer M6] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
verdict layers_used [expr {[llength $above] == 0}] "[llength [lsort -unique $above]] nets or pins above M6"

# M6 bands
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set expected_height [expr {[$core dy] / 9.0}]
set band_ok [expr {[llength $bands] == 3}]
set detail {}
set index 0
foreach band $bands {
  lassign $band y0 y1 x0 x1
  set want [expr {[$core yMin] + $index * [$core dy] / 3.0 + $expected_height}]
  if {abs(($y1 - $y0) - $expected_height) > 2 || abs($y0 - $want) > 2 || $x0 > [$die xMin] || $x1 < [$die xMax]} {
    set band_ok 0
  }
  lappend detail "[um $y0]-[um $y1]"
  incr index
}
verdict m6_bands $band_ok "[llength $bands] M6 blockages at $detail um, each [um $expected_height] um tall across the die"
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m6} continue
      foreach band $bands {
        if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
          incr crossing
        }
      }
    }
  }
}
verdict m6_straps [expr {$crossing == 0}] "$crossing M6 supply shapes inside the bands"

# pin sides
set south_ports {row_data* row_valid row_first row_parity offset_* chain_in_* chain_out_* clk rst_n}
set north_ports {config_* tile_index* scan_enable scan_in* scan_out*}
set misplaced {}
set sided 0
array unset column_span
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  set box [$bterm getBBox]
  set edge_ok [expr {($side eq "south" && [$box yMin] == [$die yMin]) || ($side eq "north" && [$box yMax] == [$die yMax])}]
  if {!$edge_ok} {
    lappend misplaced $name
  } else {
    incr sided
  }
  if {[regexp {^row_data\[([0-9]+)\]$} $name -> bit]} {
    set column [expr {$bit / 10}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![info exists column_span($column)]} {
      set column_span($column) [list $x $x]
    }
    lassign $column_span($column) low high
    set column_span($column) [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "$sided ports on their edges, [llength $misplaced] elsewhere [lrange $misplaced 0 5]"
set order_ok [expr {[array size column_span] == 16}]
for {set column 1} {$column < [array size column_span]} {incr column} {
  if {[lindex $column_span($column) 0] <= [lindex $column_span([expr {$column - 1}]) 1]} {
    set order_ok 0
  }
}
verdict row_order $order_ok "[array size column_span] row slice columns, west to east in eta order"

# scan flops
set enable [$block findBTerm scan_enable]
proc driven_by_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {$bterm eq $port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}
# trace a net back through buffers, inverters and one register to a port
proc fed_by_port {net port} {
  set registers 0
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {$bterm eq $port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[string match SDFH* $master] && [incr registers] == 1} {
        set next [[$inst findITerm D] getNet]
      }
    }
    set net $next
  }
  return 0
}

set plain {}
set scan 0
set unlinked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master]} {
    incr scan
    set se_net [[$inst findITerm SE] getNet]
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL" || ![driven_by_port $se_net $enable]} {
      incr unlinked
    }
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan SDFH flops, [llength $plain] other registers [lrange $plain 0 3]"
verdict scan_enable [expr {$unlinked == 0}] "$unlinked scan flops whose SE does not reach scan_enable through buffers or whose SI floats"
verdict dont_use [expr {[string first DFFHQx4 $::env(DONT_USE_CELLS)] >= 0}] "DONT_USE_CELLS bars DFFHQx4"

# slice containment
set fraction $::env(TILE_WINDOW_FRACTION)
set window_top [expr {[$core yMin] + int($fraction * [$core dy])}]
set slice_width [expr {[$core dx] / 16.0}]
set window_count 0
set traced 0
set window_out {}
set lanes {}
array unset lane_insts
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_window[./\\]+window(?:_q)?(\\?\[.*)$} $name -> tail]} {
    set index [regexp -all -inline {[0-9]+} $tail]
    if {[llength $index] == 3} {
      lassign $index phi column bit
    } else {
      set word [expr {[lindex $index 0] / 10}]
      set bit [expr {[lindex $index 0] % 10}]
      set phi [expr {8 - $word / 16}]
      set column [expr {15 - $word % 16}]
    }
    incr window_count
    set box [$inst getBBox]
    set x0 [expr {[$core xMin] + $column * $slice_width}]
    if {[$box xMin] < $x0 - 1 || [$box xMax] > $x0 + $slice_width + 1 || [$box yMin] < [$core yMin] || [$box yMax] > $window_top} {
      lappend window_out $name
    }
    # The newest row takes the row slice through the input register, which confirms
    # the name decoding.
    set port [$block findBTerm "row_data\[[expr {10 * $column + $bit}]\]"]
    if {$phi == 8 && [incr traced] && ![fed_by_port [[$inst findITerm D] getNet] $port]} {
      lappend window_out "$name (not fed by row_data\[[expr {10 * $column + $bit}]\])"
    }
  } elseif {[regexp {g_lane\\?\[([0-9]+)\\?\][./\\]+u_lane[./\\]+stage[0-9]+_} $name -> number]} {
    lappend lane_insts($number) $inst
    if {$number ni $lanes} {
      lappend lanes $number
    }
  }
}
verdict window_slices [expr {$window_count > 0 && [llength $window_out] == 0}] \
  "$window_count window registers ($traced of the newest row traced to row_data), [llength $window_out] outside their column slice [lrange $window_out 0 3]"
set stripe_width [expr {[$core dx] / double(max([llength $lanes], 1))}]
set lane_count 0
set lane_out {}
foreach number $lanes {
  set x0 [expr {[$core xMin] + $number * $stripe_width}]
  foreach inst $lane_insts($number) {
    incr lane_count
    set box [$inst getBBox]
    if {[$box xMin] < $x0 - 1 || [$box xMax] > $x0 + $stripe_width + 1 || [$box yMin] < $window_top || [$box yMax] > [$core yMax]} {
      lappend lane_out [$inst getName]
    }
  }
}
verdict lane_slices [expr {$lane_count > 0 && [llength $lane_out] == 0}] \
  "$lane_count pipeline registers in [llength $lanes] lanes, [llength $lane_out] outside their stripe [lrange $lane_out 0 3]"

# registers from chain_in to chain_out
# A merge hop must be the chain_in register, one compare and select, and the
# chain_out register, so every chain_out register has a chain_in register in its
# data fan-in, with combinational cells only between them.
proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc registers_fed_by {nets} {
  set seen {}
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc register_driving {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          return [$inst getName]
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

set chain_in_nets {}
set chain_out_registers {}
foreach bterm [$block getBTerms] {
  if {[string match chain_in_* [$bterm getName]]} {
    lappend chain_in_nets [$bterm getNet]
  }
  if {[string match chain_out_* [$bterm getName]]} {
    set register [register_driving [$bterm getNet]]
    if {$register ne ""} {
      lappend chain_out_registers $register
    }
  }
}
set first_stage [registers_fed_by $chain_in_nets]
set second_nets {}
foreach name $first_stage {
  lappend second_nets [[[$block findInst $name] findITerm QN] getNet]
}
set second_stage [registers_fed_by $second_nets]
set direct 0
set late {}
foreach name $chain_out_registers {
  if {[lsearch -exact $first_stage $name] < 0 && [lsearch -exact $second_stage $name] >= 0} {
    incr direct
  } else {
    lappend late $name
  }
}
verdict chain_registers [expr {[llength $chain_out_registers] == 33 && [llength $late] == 0}] \
  "[llength $chain_out_registers] chain_out ports driven by registers, [llength $first_stage] chain_in registers, $direct chain_out registers two registers from chain_in, [llength $late] not [lrange $late 0 3]"

# legal placement, macros included
set illegal [catch {check_placement -verbose} message]
verdict placement_legal [expr {!$illegal}] [expr {$illegal ? $message : "check_placement found no overlap, off-row or off-site cell"}]

# every supply pin on its net, each net in one piece
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins without a net [lrange $loose 0 3]"
foreach supply {VDD VSS} {
  set broken [catch {check_power_grid -net $supply} message]
  verdict grid_$supply [expr {!$broken}] [expr {$broken ? $message : "check_power_grid found $supply in one piece"}]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
