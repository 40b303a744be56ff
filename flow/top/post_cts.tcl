# Top clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# time the tree as built
set ::clock_tree_built 1
read_sdc $::env(TAU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# move leaf drivers to their registers, then pick the chain nodes
source $::env(TOP_FLOW)/clock_leaves.tcl
estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_trim.tcl
detailed_placement

# keep scan hops inside one local tree
source $::env(TOP_FLOW)/scan_reorder.tcl

# free the delay cells for hold repair
source $::env(TOP_FLOW)/hold_cells.tcl

# repair timing with the tree in place
# The flow times scan_enable for hold only. Sign-off holds it constant in both modes and
# times none of its paths, so its setup at the core period would only cost repair effort
# on every scan flop's SE pin. The tester allows it a settle time instead (integration
# notes, section Scan).
read_sdc $::env(TAU_SDC)
catch {unset_case_analysis [get_ports scan_enable]}
set_false_path -setup -from [get_ports scan_enable]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The hold margin of this repair is the stage's own (cts.mk).
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_CTS_HOLD_MARGIN)
repair_timing_helper

# legalize the repair buffers and join them to the grid
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
