# auth_port clock arrival procedures

# Read the register clock arrivals, slow late and fast early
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

# Return the driving iterm of a net, or nothing at a port
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Describe a tap for a memory buffer
# A level is its net, the place of the sink that leads on towards the
# memory, and every other sink's input pin with its arrival, none of which
# may slow down.
proc tap_level { net sink } {
  lassign [$sink getAvgXY] found x y
  set inputs {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match memory_clock_buf_* [[$iterm getInst] getName]] } {
      set input "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend inputs [list $input [get_property [get_pins $input] arrival_max_rise]]
    }
  }
  return [list $net $x $y $inputs]
}

# Return how much the slowest sink of a level has slowed down
proc level_slowed { level } {
  set slowed 0.0
  foreach item [lindex $level 3] {
    lassign $item input arrival
    set slowed [expr { max($slowed, [get_property [get_pins $input] arrival_max_rise] - $arrival) }]
  }
  return $slowed
}

# Time one try and keep it if it beats the best so far
# The caller names the parasitic estimate in ::memory_clock_estimate.
# Of the tries that meet the lead at the slow corner, those near its middle
# and with more lead at the fast corner, where hold binds, win. A try that
# leads by more than the budget allows, slows any sink of the net it hangs
# on by more than 3 ps, or brings the latest register more than 3 ps later
# than before any memory was moved, is refused, so that the memories and
# the registers keep their shares of the skew budget.
# A slower edge at a sink can delay the registers further down, which the
# sink's own arrival does not show.
proc try_memory { name tap size place } {
  upvar 1 best best earliest earliest fast_earliest fast_earliest lead_min lead_min lead_max lead_max \
    latest latest
  {*}$::memory_clock_estimate
  set lead [expr { $earliest - [get_property [get_pins $name] arrival_max_rise] }]
  set fast_lead [expr { $fast_earliest - [get_property [get_pins $name] arrival_min_rise] }]
  set centre [expr { ($lead_min + $lead_max) / 2.0 }]
  set slowed [level_slowed $tap]
  set later [expr { [lindex [arrival_range [register_arrivals] 0] 1] - $latest }]
  set slowed [expr { max($slowed, $later) }]
  if { $slowed > 3.0 || $lead > $lead_max } {
    set score [expr { 2000 + $slowed + max(0.0, $lead - $lead_max) }]
  } elseif { $lead >= $lead_min && $lead <= $lead_max } {
    set score [expr { abs($lead - $centre) - 0.5 * $fast_lead }]
  } else {
    set score [expr { 1000 + abs($lead - $centre) }]
  }
  if { $best eq "" || $score < [lindex $best 0] } {
    set best [list $score $tap $size $place $lead $fast_lead]
  }
}

# Tell whether a net of the tree feeds only buffers
# A memory buffer on a leaf net would load the registers there directly.
proc feeds_buffers_only { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match BUFx* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

# Route the changed nets and estimate on the routes
# Called between global_route -start_incremental and -end_incremental, it
# leaves the router in incremental mode.
proc route_and_estimate {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
