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
  eco_report $before $before "nothing misses, database unchanged"
  puts "eco: no setup, hold, slew or capacitance miss, 6_1_fill.odb left unchanged"
  puts [format "eco: done in %d s" [expr {[clock seconds] - $eco_start}]]
  exit
}

# note every cell and its master ahead of repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# open the incremental routing and clear the fill
remove_fillers
global_route -start_incremental
eco_step_done "fill removal and global route start"

# repair slew and capacitance
repair_design -verbose
eco_step_done "repair_design"

# repair setup, then hold, keeping the setup margin
# Buffer removal is barred, so that every changed net has a new or resized cell on it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
eco_step_done "repair_timing -setup"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_buffer_removal -verbose
eco_step_done "repair_timing -hold"

# sort cells into new, resized and untouched
set changed {}
set locked {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
puts "eco: [expr {[llength $changed] - $resized}] new and $resized resized cells"

# legalize the new and resized cells around the locked rest
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
eco_step_done legalization

# destroy the wires of every net on a new or resized cell
proc eco_destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set destroyed [eco_destroy_wires [dict values $touched]]
puts "eco: [dict size $touched] nets touched, wires of $destroyed destroyed"

# route the touched nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_step_done "incremental global route"

# clear the guides of the untouched nets
# The detailed router assigns tracks to every net that has guides, and the database keeps
# the guides of every net from global routing, so it would route the whole design again
# over its own wires. Without guides a net keeps its wires as they are. The guides are
# kept aside for nets that must be routed again after DRT-1231.
set saved_guides [dict create]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  dict set saved_guides [$net getName] $guides
  $net clearGuides
}
puts "eco: guides of [dict size $saved_guides] untouched nets cleared"

# route in detail
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# retry on pins without an access point
# The router can stop with DRT-1231 on nets that the ECO did not touch. Their wires are
# destroyed too and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= 3 || ![string match *DRT-1231* $message$text]} {
    error "eco: detailed route failed: $message"
  }
  set stuck [dict create]
  foreach line [split $text \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {[^\s,;()]+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set stuck [$net getName] $net
      }
    }
  }
  if {[dict size $stuck] == 0} {
    error "eco: detailed route stopped with DRT-1231 and named no net"
  }
  foreach name [dict keys $stuck] {
    if {![dict exists $saved_guides $name]} continue
    set net [dict get $stuck $name]
    foreach guide [dict get $saved_guides $name] {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    dict unset saved_guides $name
  }
  puts "eco: DRT-1231 on [dict size $stuck] nets, wires of [eco_destroy_wires [dict values $stuck]] destroyed, routing again"
}
eco_step_done "detailed route"

# refill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
eco_step_done "fill and supplies"

# time the result on its own extraction
eco_extract $::env(OBJECTS_DIR)/6_eco_post.spef
set after [eco_figures after]
eco_step_done "timing after"

# write the result in place of the fill step's database
write_db $results/6_1_fill_eco.odb
file rename -force $results/6_1_fill_eco.odb $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
eco_report $before $after "[expr {[llength $changed] - $resized}] new and $resized resized cells, [dict size $touched] nets rerouted"
puts [format "eco: done in %d s" [expr {[clock seconds] - $eco_start}]]
