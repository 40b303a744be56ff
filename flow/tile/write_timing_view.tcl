# Tile timing view

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TILE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The view carries no source latency of its own.
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name tau_tile_$corner -cell_name tau_tile $::env(TILE_VIEW)
puts "views: wrote $::env(TILE_VIEW) at the $corner corner"
