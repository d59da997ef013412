# Memory clock arrivals and path slacks

# Load the routed layout with its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Report each memory against the earliest register
set arrivals [register_arrivals]
set earliest [lindex [arrival_range $arrivals 0] 0]
set fast_earliest [lindex [arrival_range $arrivals 1] 0]
puts [format "Memory report: %d registers, earliest clock %.1f ps (slow) and %.1f ps (fast)" \
  [llength $arrivals] $earliest $fast_earliest]
puts [format "%-32s %9s %9s %9s %9s %9s %9s" memory "slow ps" "lead" "fast ps" "lead" \
  "in setup" "out setup"]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  lassign [memory_slacks $name] in_setup out_setup in_hold
  puts [format "%-32s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  hold in %.1f" [string map {\\ {}} $name] \
    $slow [expr { $earliest - $slow }] $fast [expr { $fast_earliest - $fast }] $in_setup $out_setup $in_hold]
}
