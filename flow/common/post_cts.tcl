# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets count from
# the tree's mean arrival. The flow leaves scan_enable free, so shift paths get hold repair.
set ::clock_tree_built 1
read_sdc $::env(TAU_SDC)
catch {unset_case_analysis [get_ports scan_enable]}

# drop the setup check of scan_enable in the flow only
# Sign-off holds scan_enable constant in both modes and times none of its paths, so its
# setup at the core period would only cost repair effort. The tester allows it a settle
# time instead (integration notes, section Scan).
set_false_path -setup -from [get_ports scan_enable]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup and hold at both corners
repair_timing_helper

# legalize the repair buffers and join them to the grid
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
