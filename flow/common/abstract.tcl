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

# Write the clock latency of the registers, macros and partitions
# The top builds its tree so that each partition's registers meet its own at
# this corner. The clock port is driven by the size of buffer that the top's
# tree puts at a partition's pin, because the slew there moves the latency:
# an ideal edge gave 10 ps less at SS than flat timing, and a BUFx4 17 ps
# more. The latency counts from the port, and clock gates are left out. The
# driver is set after the timing view is written, which must not count it.
# Each line gives the earliest, mean and latest late latency, then the same
# of the early one. Hardened partitions, named in PARTITION_MASTERS, get a
# line of their own, apart from the memories.
set partition_masters [expr { [info exists ::env(PARTITION_MASTERS)] ? $::env(PARTITION_MASTERS) : "" }]
foreach clock [all_clocks] {
  set_driving_cell -lib_cell BUFx6f_ASAP7_75t_L -pin Y [get_property $clock sources]
}
set latency_file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set sinks [dict create registers {} macros {} partitions {}]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set inst [$pin instance]
    if { 1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $out }] } {
      continue
    }
    set master [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster]
    if { ![$master isBlock] } {
      set kind registers
    } elseif { [$master getName] in $partition_masters } {
      set kind partitions
    } else {
      set kind macros
    }
    dict lappend sinks $kind [list [expr { [get_property $pin arrival_max_rise] - [get_property $port arrival_max_rise] }] \
      [expr { [get_property $pin arrival_min_rise] - [get_property $port arrival_min_rise] }]]
  }
  if { [llength [dict get $sinks registers]] == 0 } {
    utl::error FLW 961 "No registers on [get_name $clock]"
  }
  dict for {kind arrivals} $sinks {
    if { [llength $arrivals] == 0 } {
      continue
    }
    set late [lsort -real [lmap item $arrivals { lindex $item 0 }]]
    set early [lsort -real [lmap item $arrivals { lindex $item 1 }]]
    set line [format "%s %s %d late %.1f %.1f %.1f early %.1f %.1f %.1f" [get_name $clock] $kind [llength $late] \
      [lindex $late 0] [expr { [tcl::mathop::+ {*}$late] / [llength $late] }] [lindex $late end] \
      [lindex $early 0] [expr { [tcl::mathop::+ {*}$early] / [llength $early] }] [lindex $early end]]
    puts $latency_file $line
    puts "Abstract: clock $line"
  }
}
close $latency_file

# Write the physical view once
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "Abstract: wrote $::env(DESIGN_NAME).lef"
}
