# Top clock tree probe
#
# Builds the top's clock distribution on the placed database as the clock tree stage
# does (clock_spine.tcl, the tree builder on the local trees, clock_trim.tcl) and
# reports, at the slow corner with placement parasitics, the mean, lowest and highest
# clock arrival of the registers behind each clock gate and each local tree, of the
# tiles' clock pins, and the hold misses before any repair. With TOP_PROBE_DB set it
# writes the trimmed database, for make check-clocks with estimated parasitics. It is
# for judging the distribution before a full clock tree stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TOP_FLOW)/clock_spine.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
puts "probe: clock_tree_synthesis $::env(CTS_ARGS)"
clock_tree_synthesis {*}$::env(CTS_ARGS)

set ::clock_tree_built 1
read_sdc $::env(TAU_SDC)
catch {unset_case_analysis [get_ports scan_enable]}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the clock gate or port that a clock net comes from, through buffers and inverters
proc probe_source {net} {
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
      return "?"
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [regexp {^(clk|axi)_branch} [$driver getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return "?"
    }
  }
  return "?"
}

proc probe_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc probe_report {} {
  sta::worst_slack_cmd max
  array unset groups
  array unset places
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      set pin CLK
    } elseif {$master eq "tau_tile"} {
      set pin clk
    } else {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set source [probe_source $net]
    if {$master eq "tau_tile"} {
      set source "tiles ($source)"
    }
    set arrival [probe_arrival "[$inst getName]/$pin"]
    if {$arrival eq ""} continue
    lappend groups($source) $arrival
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    lappend places($source) [list $arrival [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getName] [$net getName]]
  }
  set all {}
  foreach source [lsort [array names groups]] {
    set values $groups($source)
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts [format "probe: %-60s %5d sinks  mean %6.1f  low %6.1f  high %6.1f ps" $source [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    set sorted [lsort -real -index 0 $places($source)]
    foreach entry [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
      lassign $entry arrival x y name leaf
      puts [format "probe:     %6.1f ps at (%6.1f, %6.1f) %s on %s" $arrival $x $y $name $leaf]
    }
    if {![string match "axi*" $source] && ![string match "*axi_clk*" $source]} {
      lappend all {*}$values
    }
  }
  puts [format "probe: clk sinks %d, mean %.1f, low %.1f, high %.1f ps" [llength $all] \
    [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr buffers
    }
  }
  puts "probe: $buffers clock tree cells"
  report_worst_slack -min
  report_tns -min
  puts "probe: hold endpoints failing [sta::endpoint_violation_count min]"
  puts "probe: setup endpoints failing [sta::endpoint_violation_count max]"
}

probe_report
source $::env(TOP_FLOW)/clock_trim.tcl
detailed_placement
estimate_parasitics -placement
probe_report
if {[info exists ::env(TOP_PROBE_DB)] && $::env(TOP_PROBE_DB) ne ""} {
  write_db $::env(TOP_PROBE_DB)
}
