# Hand-off constraints, read back alone

# Read the written constraints without the project's scripts
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] [file tail $::env(HANDOFF_SDC)]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Report the slack that they give
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "Hand-off: read $::env(HANDOFF_SDC) alone"
