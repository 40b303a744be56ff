# Top gate netlist

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_VIEW_DB)

# leave out fill, tap and decap cells, as the flow's final netlist does
write_verilog -remove_cells [find_physical_only_masters] $::env(TOP_VIEW)
puts "netlist: wrote $::env(TOP_VIEW)"
