# Global route estimate after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# route globally, keeping the congestion map
global_route -congestion_report_file $::env(REPORTS_DIR)/3_route_estimate.rpt -allow_congestion -verbose
