# Placed timing report

# Load the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] 3_place.sdc
estimate_parasitics -placement

# The constraints carry the 5% on-chip variation and the uncertainty.

# Report setup and hold paths at each corner
foreach corner $::env(CORNERS) {
  puts "Timing at corner $corner"
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded
  report_checks -corner $corner -path_delay min -group_path_count 3
}

# Report the worst over both corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
