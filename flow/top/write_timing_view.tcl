# Top timing view

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_VIEW_DB)

# time the routed top with its extracted wires and its own clock trees
# The flow's settings leave scan_enable free. Drop that, so the functional constraints
# hold it low and the view has no scan paths, like the tile's views.
unset -nocomplain ::env(TOP_FLOW_SCAN_FREE)
read_spef $::env(TOP_VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]

# The view carries no source latency of its own.
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name tau_top_$corner -cell_name tau_top $::env(TOP_VIEW)
puts "views: wrote $::env(TOP_VIEW) at the $corner corner"
