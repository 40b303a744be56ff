# Top ECO procedures

source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_start [clock seconds]
set ::eco_step_start $::eco_start

# report the time of each step
proc eco_step_done {step} {
  set now [clock seconds]
  puts [format "eco: %s took %d s" $step [expr {$now - $::eco_step_start}]]
  set ::eco_step_start $now
}

# load a routed database for timing with both corners
proc eco_load {odb sdc} {
  load_design $odb $sdc
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # The platform gives M8 and M9 no resistance. These are the extraction rules'
  # values, as in the final report.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}

# The technology LEF gives the cut layers no resistance, so the extractor would count
# vias as shorts. Each cut gets the platform's resistance per via (setRC.tcl, in ohms).
set ::eco_cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# extract, write the SPEF and read it for each corner
# Extraction drops the detailed router's patches from the wires in memory, so a session
# that extracts must never write the database or route afterwards. One read without a corner leaves the fast corner's hold a few ps off, so the same
# SPEF is read once for every corner.
proc eco_extract {spef} {
  set tech [ord::get_db_tech]
  dict for {name ohms} $::eco_cut_ohms {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL" && [$layer getResistance] == 0} {
      $layer setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete -force $::env(DESIGN_NAME).totCap
  eco_read_spef $spef
}

proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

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

# count the misses of some checks in a set of figures
proc eco_misses {figures checks} {
  set misses 0
  foreach corner $::env(CORNERS) {
    foreach check $checks {
      if {$check in {setup hold}} {
        incr misses [lindex [dict get $figures $corner $check] 2]
      } else {
        incr misses [dict get $figures $corner $check]
      }
    }
  }
  return $misses
}

# keep figures for a later session
proc eco_save {name value} {
  set file [open $::env(OBJECTS_DIR)/6_eco_$name.tcl w]
  puts $file [list set ::eco_$name $value]
  close $file
}

proc eco_restore {name} {
  set path $::env(OBJECTS_DIR)/6_eco_$name.tcl
  if {![file exists $path]} {
    utl::error FLW 981 "eco: $path is missing, run the ECO's earlier sessions first"
  }
  source $path
  return [set ::eco_$name]
}

# write the report: one column for each set of figures
proc eco_report {columns note} {
  set file [open $::env(REPORTS_DIR)/6_eco.rpt w]
  puts $file "ECO after routing: $note"
  puts $file ""
  set header [format "%-8s %-34s" corner figure]
  foreach {label figures} $columns {
    append header [format " %14s" $label]
  }
  puts $file $header
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      foreach index {0 1 2} label {"worst slack (ps)" "total negative slack (ps)" "failing endpoints"} {
        set line [format "%-8s %-34s" $corner "$check $label"]
        foreach {column figures} $columns {
          set value [lindex [dict get $figures $corner $check] $index]
          append line [format " %14s" [expr {$index == 2 ? $value : [format %.1f $value]}]]
        }
        puts $file $line
      }
    }
    foreach check {slew capacitance} {
      set line [format "%-8s %-34s" $corner "$check misses (pins)"]
      foreach {column figures} $columns {
        append line [format " %14s" [dict get $figures $corner $check]]
      }
      puts $file $line
    }
  }
  close $file
}
