# Partition abstract for one corner

# Load the routed design with the driver-free constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# Write the timing view
# The top adds the clock source latency itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Write the physical view once
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
