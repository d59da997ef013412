# Endpoint slacks of a saved stage

# Load the stage with the constraints saved beside it
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set parasitics $::env(REPORT_PARASITICS)
if { $parasitics eq "global_routing" } {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif { $parasitics eq "placement" } {
  estimate_parasitics -placement
} else {
  utl::error FLW 940 "REPORT_PARASITICS is $parasitics, not placement or global_routing."
}

# Write each endpoint's worst setup slack at the slow corner and hold slack at the fast
# Only endpoints within 200 ps of failing are listed, in ps, with the
# endpoint's name as sign-off's reports spell it.
set channel [open $::env(SLACK_FILE) w]
foreach {check corner delay} {setup slow max hold fast min} {
  set count 0
  foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 200] {
    set slack [sta::time_sta_ui [$end slack]]
    set pin [string map {\\ {}} [get_full_name [$end pin]]]
    puts $channel [format "%s\t%.2f\t%s" $check $slack $pin]
    incr count
  }
  puts "Endpoint slacks: $count $check endpoints at the $corner corner with $parasitics wires"
}
close $channel
