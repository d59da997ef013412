# grebe_auth repair on global routes

# Repair slew and capacitance, then setup
# The stock repair after global routing is skipped, because it would repair
# hold with scan_en free first and spend its buffers on the SE pins.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup

# Repair hold in each state of scan_en, then on scan_en
foreach level {0 1} {
  set_case_analysis $level [get_ports scan_en]
  puts "Hold repair with scan_en at $level"
  repair_timing_helper -hold
}
unset_case_analysis [get_ports scan_en]
puts "Hold repair of scan_en"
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
