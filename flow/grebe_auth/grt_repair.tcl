# grebe_auth repair on global routes

# Repair slew and capacitance, then setup and hold
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Route the changed nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -max
report_worst_slack -min
report_tns
