# Global route estimate of a placed design

# Load the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] 3_place.sdc

# Route globally on the flow's layers
# The clock is still ideal, so its nets route as signals here.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/route_estimate_congestion.rpt -allow_congestion -verbose

# Report wire and timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
