# Timing report of a saved stage

# Load the stage with the constraints saved beside it
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] $::env(REPORT_SDC)
if { $::env(REPORT_SDC) ne "3_place.sdc" } {
  set_propagated_clock [all_clocks]
}
set parasitics [expr { [info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement" }]
if { $parasitics eq "extracted" } {
  # Read the extracted parasitics into each corner, since one read serves
  # only the first corner.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif { $parasitics eq "global_routing" } {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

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

# Report the clock tree once it is built
if { $::env(REPORT_SDC) ne "3_place.sdc" } {
  report_clock_skew
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match hold* [$inst getName]] } {
      incr hold_cells
    }
  }
  puts "Hold cells: $hold_cells"
}
