# Core clock skew through the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]
set instances $::env(PORT_INSTANCES)
set limit $::env(FLAT_SKEW_MAX)
lassign $::env(FLAT_SKEW_BUDGET) budget_ahead budget_inside budget_pins budget_top

# Take the late arrival at the slow and typical corners and the early one
# at the fast corner, as the partition's own clock check does at its two
set property [expr { $corner eq "FF" ? "arrival_min_rise" : "arrival_max_rise" }]

# Name the part of the design that holds an instance
proc part_of { name } {
  set head [lindex [split $name /] 0]
  return [expr { $head in $::instances ? $head : "top" }]
}

# Read the arrival at a clock pin, failing where no clock reaches it
proc arrival_at { pin } {
  global property failures
  set value [get_property $pin $property]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    lappend failures "clock: no arrival at [get_full_name $pin]"
    return ""
  }
  return $value
}

# Sort the clock pins of registers and memories by clock
# Clock gates are no sinks: their registers count through them.
set sinks [dict create core_clk {} fabric_clk {}]
set gates 0
set clocked 0
foreach clock {core_clk fabric_clk} {
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set inst [$pin instance]
    if { 1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $out }] } {
      incr gates
      continue
    }
    set arrival [arrival_at $pin]
    if { $arrival eq "" } {
      continue
    }
    set kind [expr { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "memory" : "register" }]
    dict lappend sinks $clock [list [get_full_name $pin] [part_of [get_full_name $inst]] $kind $arrival]
    incr clocked
  }
}

# Check that no register is left without a clock
# The spare flops' clock pins are tied low, so they are counted apart.
set all_pins {}
set spare_pins 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if { [regexp {(^|/)spare_[0-9]+_} [get_full_name $pin]] } {
    incr spare_pins
  } else {
    lappend all_pins $pin
  }
}
set unclocked [expr { [llength $all_pins] - $clocked - $gates }]
puts "Flat skew: $clocked clock pins of registers and memories, $gates clock gates, $unclocked without a clock, $spare_pins spare flops"
if { $unclocked != 0 } {
  lappend failures "clock: $unclocked register clock pins have no arrival of core_clk or fabric_clk"
}

# Return the earliest and latest arrival of the sinks that match
proc window { items part kind } {
  set times [lmap item $items {
    lassign $item name where what arrival
    if { ![string match $part $where] || ![string match $kind $what] } { continue }
    set arrival
  }]
  if { [llength $times] == 0 } {
    lappend ::failures "clock: no $kind sink in $part"
    return {0 0}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Measure each part's registers and memories
set core [dict get $sinks core_clk]
set parts [concat top $instances]
foreach part $parts {
  set registers($part) [window $core $part register]
  set memories($part) [window $core $part memory]
  lassign $registers($part) first last
  lassign $memories($part) memory_first memory_last
  puts [format "Flat skew %s: %s registers %.1f to %.1f ps (spread %.1f), memories %.1f to %.1f ps, ahead %.1f ps, behind %.1f ps" \
    $corner $part $first $last [expr { $last - $first }] $memory_first $memory_last [expr { $first - $memory_first }] \
    [expr { $memory_last - $last }]]
}

# Read each partition's clock pin at the first cell behind it
set pin_times {}
foreach instance $instances {
  set loads {}
  foreach net [get_nets -quiet -of_objects [get_pins $instance/$::env(PORT_CLOCK)]] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { [string match $instance/* [get_full_name $pin]] } {
        lappend loads [arrival_at $pin]
      }
    }
  }
  set loads [lsearch -all -inline -not -exact $loads ""]
  if { [llength $loads] == 0 } {
    lappend failures "clock: no cell behind $instance/$::env(PORT_CLOCK)"
    continue
  }
  set pin_time [tcl::mathfunc::max {*}$loads]
  lappend pin_times $pin_time
  puts [format "Flat skew %s: %s/%s at %.1f ps" $corner $instance $::env(PORT_CLOCK) $pin_time]
}

# Split the skew into the shares of the budget
set everything [window $core * *]
set all_registers [window $core * register]
set port_registers [window $core u_port* register]
set all_memories [window $core * memory]
set total [expr { [lindex $everything 1] - [lindex $everything 0] }]
set register_spread [expr { [lindex $all_registers 1] - [lindex $all_registers 0] }]
set ahead [expr { max(0.0, [lindex $all_registers 0] - [lindex $all_memories 0]) }]
set behind [expr { max(0.0, [lindex $all_memories 1] - [lindex $all_registers 1]) }]
set pins [expr { [llength $pin_times] ? [tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times] : 0 }]
set port_firsts [lmap instance $instances { lindex $registers($instance) 0 }]
set offset [expr { [tcl::mathfunc::max {*}$port_firsts] - [tcl::mathfunc::min {*}$port_firsts] }]
set inside [tcl::mathfunc::max {*}[lmap instance $instances {
  expr { [lindex $registers($instance) 1] - [lindex $registers($instance) 0] }
}]]
lassign $registers(top) top_first top_last
lassign $port_registers port_first port_last
set top_before [expr { max(0.0, $port_first - $top_first) }]
set top_after [expr { max(0.0, $top_last - $port_last) }]
set top_share [expr { $top_before + $top_after }]
set rows [list \
  [list "memories ahead of the earliest register" $ahead $budget_ahead] \
  [list "registers inside a partition, worst copy" $inside $budget_inside] \
  [list "between the partitions' clock pins" $pins $budget_pins] \
  [list "top registers outside the partitions' window" $top_share $budget_top] \
  [list "memories behind the latest register" $behind 0]]
foreach row $rows {
  lassign $row name value budget
  set note [expr { $value > $budget ? "over its share" : "within its share" }]
  puts [format "Flat skew %s: %-46s %6.1f ps (share %s ps, %s)" $corner $name $value $budget $note]
  if { $value > $budget } {
    lappend failures [format "skew: %s %.1f ps at %s, over its share of %s ps" $name $value $corner $budget]
  }
}
puts [format "Flat skew %s: the partitions' earliest registers lie within %.1f ps of each other" $corner $offset]
puts [format "Flat skew %s: top registers %.1f ps before and %.1f ps after the partitions' registers" $corner $top_before $top_after]
puts [format "Flat skew %s: all core clock pins %.1f ps (limit %s ps) = memories ahead %.1f + all registers %.1f + memories behind %.1f" \
  $corner $total $limit $ahead $register_spread $behind]
set sorted [lsort -real -index 3 $core]
puts [format "Flat skew %s: earliest %s at %.1f ps, latest %s at %.1f ps" $corner \
  [lindex $sorted 0 0] [lindex $sorted 0 3] [lindex $sorted end 0] [lindex $sorted end 3]]
if { $total > $limit } {
  lappend failures [format "skew: %.1f ps from the earliest to the latest core clock pin at %s, over %s ps" $total $corner $limit]
}

# Print the fabric clock's spread, which the limit leaves out
set fabric [dict get $sinks fabric_clk]
set fabric_window [window $fabric * *]
set fabric_spread [expr { [lindex $fabric_window 1] - [lindex $fabric_window 0] }]
puts [format "Flat skew %s: fabric_clk %d clock pins, spread %.1f ps" $corner [llength $fabric] $fabric_spread]

# Write the summary line
set line [format "skew %-17s core %6.1f ps (limit %s), registers %5.1f, memories ahead %5.1f, behind %5.1f, partition registers %5.1f, partition pins %5.1f (registers %5.1f), top outside %5.1f, fabric %5.1f" \
  $corner $total $limit $register_spread $ahead $behind $inside $pins $offset $top_share $fabric_spread]
append line [expr { [llength $failures] > 0 ? ", FAIL" : ", pass" }]
set channel [open $::env(FLAT_OUT).line w]
puts $channel $line
close $channel
puts $line

# Report the outcome
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "Flat skew passed: $corner"
