# Tile timing view

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TILE_VIEW_STAGE).odb

# time the routed tile with its extracted wires and its own clock tree
# A tile with its tree but not routed, which an early top run can use, has estimated
# wires. A placed tile, which the early checks use, has ideal clocks as well.
if {$::env(TILE_VIEW_STAGE) eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(TILE_VIEW_SDC)
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} elseif {$::env(TILE_VIEW_STAGE) eq "4_cts"} {
  set ::clock_tree_built 1
  read_sdc $::env(TILE_VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(TILE_VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The view carries no source latency of its own.
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name tau_tile_$corner -cell_name tau_tile $::env(TILE_VIEW)
puts "views: wrote $::env(TILE_VIEW) at the $corner corner from $::env(TILE_VIEW_STAGE)"
