# Hold endpoints of a top database, one corner loaded
#
# An analysis for the run records; it judges nothing. Run as an OpenROAD session of the
# top's flow settings with one corner (make run CORNERS=fast RUN_SCRIPT=...), with
#   HOLD_DB     the database
#   HOLD_MODES  any of: est (placement parasitics), grt (a global route run again in this
#               session), spef (HOLD_SPEF)
#   HOLD_OUT    the prefix of the reports, one a mode: HOLD_OUT.MODE.min.txt and .max.txt
# The constraints are the flow's: the functional SDC with scan_enable free and its setup
# from the port dropped, as the flow's repairs read it (flow/top/post_cts.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(TAU_SDC)
catch {unset_case_analysis [get_ports scan_enable]}
set_false_path -setup -from [get_ports scan_enable]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach mode $::env(HOLD_MODES) {
  if {$mode eq "est"} {
    estimate_parasitics -placement
  } elseif {$mode eq "grt"} {
    source $::env(PLATFORM_DIR)/fastroute.tcl
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
  } elseif {$mode eq "spef"} {
    read_spef $::env(HOLD_SPEF)
  } else {
    utl::error FLW 980 "hold endpoints: unknown mode $mode"
  }
  report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end > $::env(HOLD_OUT).$mode.min.txt
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $::env(HOLD_OUT).$mode.max.txt
  puts "hold endpoints: $mode written"
}
