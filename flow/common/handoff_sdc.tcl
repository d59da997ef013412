# Hand-off constraints of one mode

# Load the routed design with no constraints yet
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] handoff_none.sdc

# Read the mode's constraints on the built tree
# With the tree and its parasitics in place, each port budget's reference
# resolves to the register nearest the mean clock arrival, which the
# written file then names as a pin.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE)
set_propagated_clock [all_clocks]

# Hold the scan ports as sign-off's functional mode does
if { $::env(HANDOFF_MODE) eq "func" } {
  set_case_analysis 0 [get_ports scan_en]
}

# Write the constraints with every value in place
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "Hand-off: wrote $::env(HANDOFF_SDC) for mode $::env(HANDOFF_MODE)"
