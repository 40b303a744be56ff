# Top ECO: repair and incremental routing

source [file join [file dirname [info script]] eco_lib.tcl]
set results $::env(RESULTS_DIR)
eco_load 6_1_fill_pre_eco.odb 6_1_fill_pre_eco.sdc
set block [ord::get_db_block]

# make the flavor swaps and time them on eco.tcl's SPEF
# This session never extracts. After an extraction in the same session, two detailed
# routes of repairs met over 300,000 violations (run record Top ECO after routing).
set file [open $::env(OBJECTS_DIR)/6_eco_swaps.txt]
set count 0
foreach line [split [read $file] \n] {
  if {[llength $line] != 2} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 980 "eco apply: no cell $name or master $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "eco apply: $count cells swapped"
eco_read_spef $::env(OBJECTS_DIR)/6_eco_pre.spef
set swapped [eco_figures swapped]
eco_step_done "load and swaps"

# write the result in place of the fill step's database
proc eco_write {note} {
  write_db $::env(RESULTS_DIR)/6_1_fill_eco.odb
  file rename -force $::env(RESULTS_DIR)/6_1_fill_eco.odb $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  eco_save repair $note
  puts "eco apply: $note"
  puts [format "eco: done in %d s" [expr {[clock seconds] - $::eco_start}]]
}

# Setup misses left after the swaps are not repaired here: buffering a setup path on a
# routed top is left to the next run's repair (none was seen after the swaps so far).
# Unless ECO_REPAIR is 1 (see the top's route.mk), the session stops after the swaps, as
# does top.mk's second try when a repair run failed.
if {[eco_misses $swapped {hold slew capacitance}] == 0} {
  eco_write "$count cells swapped between flavors, no cell added and no wire changed"
  exit
}
if {![env_var_equals ECO_REPAIR 1]} {
  eco_write "$count cells swapped between flavors; the repair was not run (ECO_REPAIR = 0)"
  exit
}
source_env_var_if_exists ECO_REPAIR_TCL

# note every cell and its master ahead of repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# open the incremental routing and clear the fill
remove_fillers
global_route -start_incremental
eco_step_done "fill removal and global route start"

# repair slew and capacitance, then hold
# The hold margin covers the few ps between this timing and sign-off's. Buffer removal
# is barred, so that every changed net has a new or resized cell on it.
repair_design -verbose
eco_step_done "repair_design"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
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
set added [expr {[llength $changed] - $resized}]
puts "eco: $added new and $resized resized cells"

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

# route globally
# No routes are in memory after the read, so closing the incremental run routes every
# net again; the untouched ones keep their wires.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_step_done "global route"

# route in detail with the flow's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

file delete -force $::env(REPORTS_DIR)/6_eco_drc.rpt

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
  puts "eco: DRT-1231 on [dict size $stuck] nets, wires of [eco_destroy_wires [dict values $stuck]] destroyed, routing again"
}
set drc_count -1
if {[file exists $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "eco: detailed route left $drc_count violations"
if {$drc_count != 0} {
  utl::error FLW 982 "eco: detailed route left $drc_count violations (or no report)"
}
eco_step_done "detailed route"

# refill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
eco_step_done "fill and supplies"

eco_write "$count cells swapped, $added new and $resized resized cells, [dict size $touched] nets routed again"
