# auth_port timing after the clock tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the register clock arrivals
# Memories and clock gates are no sinks of the register tree.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if { [[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock] } {
      continue
    }
    if { 1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $out }] } {
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

# Return the earliest and latest arrival of one corner (0 slow, 1 fast)
proc arrival_range { arrivals corner } {
  set sorted [lsort -real [lmap item $arrivals { lindex $item $corner }]]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}
set arrivals [register_arrivals]
lassign [arrival_range $arrivals 0] earliest latest
puts [format "Memory clocks: %d registers clocked from %.1f to %.1f ps at the slow corner" \
  [llength $arrivals] $earliest $latest]

# Keep buffers 1 um clear of the macros and their halos
# A buffer tried there would be moved far by legalization, and its timing
# with it.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc is_blocked { blocked x y } {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 - 1000 && $x <= $x1 + 1000 && $y >= $y0 - 1000 && $y <= $y1 + 1000 } {
      return 1
    }
  }
  return 0
}

# Return the driving iterm of a net, or nothing at a port
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Time one try and keep it if it beats the best so far
# Of the tries that meet the lead at the slow corner, those near its middle
# and with more lead at the fast corner, where hold binds, win. A try that
# slows the branch it hangs on by more than 3 ps is refused, so that the
# registers behind it keep their place in the skew budget.
proc try_memory { name tap size place } {
  upvar 1 best best earliest earliest fast_earliest fast_earliest lead_min lead_min lead_max lead_max
  lassign $tap net branch_x branch_y child child_arrival
  estimate_parasitics -placement
  set lead [expr { $earliest - [get_property [get_pins $name] arrival_max_rise] }]
  set fast_lead [expr { $fast_earliest - [get_property [get_pins $name] arrival_min_rise] }]
  set centre [expr { ($lead_min + $lead_max) / 2.0 }]
  set slowed [expr { [get_property [get_pins $child] arrival_max_rise] - $child_arrival }]
  if { $slowed > 3.0 } {
    set score [expr { 2000 + $slowed }]
  } elseif { $lead >= $lead_min && $lead <= $lead_max } {
    set score [expr { abs($lead - $centre) - 0.5 * $fast_lead }]
  } else {
    set score [expr { 1000 + abs($lead - $centre) }]
  }
  if { $best eq "" || $score < [lindex $best 0] } {
    set best [list $score $tap $size $place $lead $fast_lead]
  }
}

# Move each memory up its own branch of the tree
# The tree was built with the memories among its sinks, so each one hangs
# on a leaf near its pin, balanced with the registers. A buffer of its own,
# fed from the leaf's parent or a level further up and placed beside the
# branch, beside the pin or half way, clocks it earlier. Every level, size
# and place is tried and timed.
lassign $::env(MEMORY_CLOCK_LEAD) lead_min lead_max
set fast_earliest [lindex [arrival_range $arrivals 1] 0]
set master_db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set memories {}
set index 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set leaf [$pin getNet]
  set name "[$inst getName]/clk"
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set outside [expr { $pin_x < ([$box xMin] + [$box xMax]) / 2 ? $pin_x - 3 * $dbu : $pin_x + 3 * $dbu }]

  # Collect the branch from the leaf up to the root
  set levels {}
  set net $leaf
  set child [net_driver $net]
  while { $child ne "" && [string match BUFx* [[[$child getInst] getMaster] getName]] } {
    set child_input "[[$child getInst] getName]/A"
    set net [[[$child getInst] findITerm A] getNet]
    lassign [$child getAvgXY] found child_x child_y
    lappend levels [list $net $child_x $child_y $child_input [get_property [get_pins $child_input] arrival_max_rise]]
    set child [net_driver $net]
  }

  # Try each level, size and place
  set memory_net [odb::dbNet_create $block "memory_clock_$index"]
  set buffer [odb::dbInst_create $block [$master_db findMaster [lindex $::env(MEMORY_CLOCK_BUFFERS) 0]] \
    "memory_clock_buf_$index"]
  $pin disconnect
  $pin connect $memory_net
  [$buffer findITerm Y] connect $memory_net
  set input [$buffer findITerm A]
  set best ""
  foreach level $levels {
    lassign $level net branch_x branch_y
    $input connect $net
    set places [list [list $branch_x $branch_y] [list [expr { ($branch_x + $outside) / 2 }] \
      [expr { ($branch_y + $pin_y) / 2 }]] [list $outside $pin_y]]
    foreach place $places {
      if { [is_blocked $blocked {*}$place] } {
        continue
      }
      $buffer setLocation {*}[lmap value $place { expr { int($value) } }]
      $buffer setPlacementStatus PLACED
      foreach size $::env(MEMORY_CLOCK_BUFFERS) {
        $buffer swapMaster [$master_db findMaster $size]
        try_memory $name $level $size $place
      }
    }
    $input disconnect
  }
  if { $best eq "" } {
    utl::error FLW 962 "No level of its branch can serve $name."
  }
  lassign $best score level size place lead fast_lead
  set net [lindex $level 0]
  $input connect $net
  $buffer setLocation {*}[lmap value $place { expr { int($value) } }]
  $buffer swapMaster [$master_db findMaster $size]
  puts [format "Memory clocks: %s from %s on %s, %.1f ps ahead at the slow corner, %.1f at the fast" \
    $name $size [$net getName] $lead $fast_lead]
  lappend memories [list $buffer $name $levels]
  incr index
}

# Legalize, then choose level and size again where each buffer landed
# Legalization moves a buffer by a few microns, which can cost it 10 ps of
# lead, so this search has the finer steps of every buffer size.
global_connect
detailed_placement
foreach memory $memories {
  lassign $memory buffer name levels
  set input [$buffer findITerm A]
  $input disconnect

  # Take each level's arrival afresh, since the other memories hang on too
  estimate_parasitics -placement
  set levels [lmap level $levels {
    lreplace $level 4 4 [get_property [get_pins [lindex $level 3]] arrival_max_rise]
  }]
  set best ""
  foreach level $levels {
    $input connect [lindex $level 0]
    foreach size $::env(MEMORY_CLOCK_TRIM_BUFFERS) {
      $buffer swapMaster [$master_db findMaster $size]
      try_memory $name $level $size {}
    }
    $input disconnect
  }
  lassign $best score level size
  $input connect [lindex $level 0]
  $buffer swapMaster [$master_db findMaster $size]
  $buffer setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# Check the lead at both corners after legalization
set failed 0
foreach memory $memories {
  set name [lindex $memory 1]
  set slow_lead [expr { $earliest - [get_property [get_pins $name] arrival_max_rise] }]
  set fast_lead [expr { $fast_earliest - [get_property [get_pins $name] arrival_min_rise] }]
  puts [format "Memory clocks: %s leads by %.1f ps (slow) and %.1f ps (fast)" $name $slow_lead $fast_lead]
  if { $slow_lead < $lead_min || $slow_lead > $lead_max } {
    incr failed
  }
}
if { $failed > 0 } {
  utl::warn FLW 961 "$failed memory clock pins miss the lead of $lead_min to $lead_max ps."
}

# Read the constraints again on the built tree
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PORT_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [register_arrivals]
puts [format "Memory clocks: registers now from %.1f to %.1f ps at the slow corner" {*}[arrival_range $arrivals 0]]

# Repair setup, then hold
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
