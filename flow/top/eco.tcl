# Top ECO after routing

source $::env(SCRIPTS_DIR)/load.tcl
set eco_start [clock seconds]
set eco_step_start $eco_start
set results $::env(RESULTS_DIR)

# report the time of each step
proc eco_step_done {step} {
  set now [clock seconds]
  puts [format "eco: %s took %d s" $step [expr {$now - $::eco_step_start}]]
  set ::eco_step_start $now
}

# keep the routed database as it came from the fill step
file copy -force $results/6_1_fill.odb $results/6_1_fill_pre_eco.odb
file copy -force $results/6_1_fill.sdc $results/6_1_fill_pre_eco.sdc
load_design 6_1_fill_pre_eco.odb 6_1_fill_pre_eco.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(TOP_FLOW)/hold_cells.tcl

# set the mesh layers' resistance
# The platform gives M8 and M9 none. These are the extraction rules' values, as in the
# final report.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
eco_step_done load

# extract and read the parasitics for each corner
# One read without a corner leaves the fast corner's hold a few ps off sign-off's, so
# the same SPEF is read once for every corner.
define_process_corner -ext_model_index 0 X
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete -force $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_extract $::env(OBJECTS_DIR)/6_eco_pre.spef
eco_step_done extraction

# count timing and electrical misses per corner
proc eco_figures {stage} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
      # Read the paths before the next search, which frees them.
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
      set total 0.0
      set count 0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack >= 0} continue
        set total [expr {$total + $slack}]
        incr count
      }
      dict set figures $corner $check [list $worst $total $count]
      puts [format "eco: %s %s %s worst %.1f ps, %d endpoints miss, %.1f ps in all" \
        $stage $corner $check $worst $count $total]
    }
    foreach {flag check} {-max_slew slew -max_capacitance capacitance} {
      sta::redirect_string_begin
      report_check_types $flag -violators -scenes $corner -digits 4
      set text [sta::redirect_string_end]
      set count [regexp -all -line {\(VIOLATED\)$} $text]
      dict set figures $corner $check $count
      puts [format "eco: %s %s %s %d pins over the limit" $stage $corner $check $count]
    }
  }
  return $figures
}
set before [eco_figures before]
eco_step_done "timing before"

# decide whether anything needs repair
set misses 0
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    if {[lindex [dict get $before $corner $check] 2] > 0} {
      incr misses
    }
  }
  incr misses [dict get $before $corner slew]
  incr misses [dict get $before $corner capacitance]
}

# write the report of both passes
proc eco_report {before after note} {
  set file [open $::env(REPORTS_DIR)/6_eco.rpt w]
  puts $file "ECO after routing: $note"
  puts $file ""
  puts $file [format "%-8s %-34s %14s %14s" corner figure before after]
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      foreach index {0 1 2} label {"worst slack (ps)" "total negative slack (ps)" "failing endpoints"} {
        set values {}
        foreach figures [list $before $after] {
          set value [lindex [dict get $figures $corner $check] $index]
          lappend values [expr {$index == 2 ? $value : [format %.1f $value]}]
        }
        puts $file [format "%-8s %-34s %14s %14s" $corner "$check $label" {*}$values]
      }
    }
    foreach check {slew capacitance} {
      puts $file [format "%-8s %-34s %14s %14s" $corner "$check misses (pins)" \
        [dict get $before $corner $check] [dict get $after $corner $check]]
    }
  }
  close $file
}

if {$misses == 0} {
  close [open $::env(OBJECTS_DIR)/6_eco_swaps.txt w]
  eco_report $before $before "nothing misses, database unchanged"
  puts "eco: no setup, hold, slew or capacitance miss, 6_1_fill.odb left unchanged"
  puts [format "eco: done in %d s" [expr {[clock seconds] - $eco_start}]]
  exit
}

# swap cells between threshold voltage flavors
# The flavors of a cell share its footprint and pins, so a swap changes neither
# placement nor wires, and the extracted parasitics still hold. Incremental routing on
# this database did not converge (run record Top ECO after routing), so the ECO fixes
# what it can by flavor alone: the cells of a failing setup path become faster, those
# of a failing hold path slower where setup allows, and the driver of a pin over its
# slew limit faster.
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
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master] || [[$inst getMaster] isBlock]} continue
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}
set ::eco_swaps {}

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
set setup_before [sta::worst_slack_cmd max]
for {set round 1} {$round <= 3} {incr round} {
  set swapped {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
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

# strengthen the drivers of pins over their slew limit
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]
set swapped 0
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL" && ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      incr swapped [eco_swap $inst $faster]
    }
  }
}
puts "eco: $swapped slew drivers made faster"
puts "eco: [dict size $::eco_swaps] cells swapped in all"
dict for {name change} $::eco_swaps {
  puts "eco: swap $name $change"
}
eco_step_done "flavor swaps"
set after [eco_figures after]
eco_step_done "timing after"

# hand the swaps to eco_apply.tcl
# Extraction drops the router's patches from the wires in memory, so this session
# never writes the database. eco_apply.tcl makes the swaps on the routed database as
# it was read.
set file [open $::env(OBJECTS_DIR)/6_eco_swaps.txt w]
dict for {name change} $::eco_swaps {
  puts $file "$name [lindex $change 1]"
}
close $file
eco_report $before $after "[dict size $::eco_swaps] cells swapped between flavors, no cell moved and no wire changed"
puts [format "eco: done in %d s" [expr {[clock seconds] - $eco_start}]]
