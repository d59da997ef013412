# Partition abstract for one corner

# Load the design with the driver-free constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] $::env(ABSTRACT_SDC)
set corner [lindex $::env(CORNERS) 0]
puts "Abstract: [file tail $::env(ODB_FILE)] at corner $corner"

# Read the parasitics
# A routed layout gives its extracted parasitics and a built tree. A placed
# one, as in CI, keeps ideal clocks and takes the placement estimate.
if { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne "" } {
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Write the timing view
# The top adds the clock source latency itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "Abstract: wrote $::env(DESIGN_NAME)_$corner.lib"

# Write the physical view once
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "Abstract: wrote $::env(DESIGN_NAME).lef"
}
