# Clock skew check of the routed partition

# Load the routed layout with its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]

# Read the clock arrival of every register and memory
# The late arrival is the slow corner's and the early one the fast corner's.
# Clock gates are no sinks of the tree and are left out.
set registers {}
set memories {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [$pin instance]
  if { [regexp {(^|/)spare_[0-9]+_} [get_full_name $inst]] } {
    continue
  }
  if { 1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $out }] } {
    continue
  }
  set item [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  if { [[[$block findInst [get_full_name $inst]] getMaster] isBlock] } {
    lappend memories $item
  } else {
    lappend registers $item
  }
}
if { [llength $registers] == 0 || [llength $memories] == 0 } {
  utl::error FLW 970 "Clock check found [llength $registers] registers and [llength $memories] memories."
}

# Check each corner against the skew budget
set failures 0
foreach {corner index} {slow 1 fast 2} {
  set times [lsort -real [lmap item $registers { lindex $item $index }]]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set spread [expr { $latest - $earliest }]
  puts [format "Clock check %s: registers from %.1f to %.1f ps, spread %.1f ps" $corner $earliest $latest $spread]
  if { $spread > $::env(CLOCK_REGISTER_SKEW_MAX) } {
    puts [format "FAIL registers: spread %.1f ps at %s, over %s ps" $spread $corner $::env(CLOCK_REGISTER_SKEW_MAX)]
    incr failures
  }
  set first $earliest
  set last $latest
  foreach item $memories {
    lassign $item name
    set arrival [lindex $item $index]
    set lead [expr { $earliest - $arrival }]
    set first [expr { min($first, $arrival) }]
    set last [expr { max($last, $arrival) }]
    puts [format "Clock check %s: %s at %.1f ps, %.1f ps ahead of the earliest register" $corner $name $arrival $lead]
    if { $lead > $::env(CLOCK_MEMORY_LEAD_MAX) } {
      puts [format "FAIL memory: %s leads by %.1f ps at %s, over %s ps" $name $lead $corner $::env(CLOCK_MEMORY_LEAD_MAX)]
      incr failures
    }
  }
  set whole [expr { $last - $first }]
  puts [format "Clock check %s: %.1f ps from the earliest to the latest clock pin" $corner $whole]
  if { $whole > $::env(CLOCK_PARTITION_SKEW_MAX) } {
    puts [format "FAIL partition: %.1f ps at %s, over %s ps" $whole $corner $::env(CLOCK_PARTITION_SKEW_MAX)]
    incr failures
  }
}

# Report the outcome
if { $failures > 0 } {
  utl::error FLW 971 "Clock check failed on $failures items."
}
puts "Clock check passed"
