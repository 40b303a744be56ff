# Top ECO: timing of the result

source [file join [file dirname [info script]] eco_lib.tcl]
eco_load 6_1_fill.odb 6_1_fill.sdc
eco_extract $::env(OBJECTS_DIR)/6_eco_post.spef
set after [eco_figures after]
eco_step_done "extraction and timing"
set before [eco_restore before]
set swapped [eco_restore swapped]
set note [eco_restore repair]
eco_report [list before $before swapped $swapped after $after] $note
puts [format "eco: done in %d s" [expr {[clock seconds] - $::eco_start}]]
