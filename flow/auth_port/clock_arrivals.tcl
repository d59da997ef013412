# auth_port clock arrival procedures

# Read the register clock arrivals, slow late and fast early
# Memories and clock gates, the memories' own gates among them, are no sinks
# of the register tree, and the spare flops, whose clock pins are tied low,
# have no arrival.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if { [regexp {(^|/)spare_[0-9]+_} [get_full_name $inst]] } {
      continue
    }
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

# Return the clock gate that drives a macro's clock pin
proc memory_gate { macro } {
  set driver [net_driver [[$macro findITerm clk] getNet]]
  if { $driver eq "" || [[$driver getMTerm] getName] ne "GCLK" } {
    utl::error FLW 963 "The clock pin of [$macro getName] is not driven by a clock gate."
  }
  return [$driver getInst]
}

# Tell whether an instance is a clock gate that drives a macro
proc is_memory_gate { inst } {
  set output [$inst findITerm GCLK]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

# Describe a tap for a memory buffer
# A level is its net, the place of the sink that leads on towards the
# memory, and every other sink's input pin with its arrival, none of which
# may slow down.
proc tap_level { net sink } {
  lassign [$sink getAvgXY] found x y
  set inputs {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match memory_clock_buf_* [[$iterm getInst] getName]] \
      && ![[[$iterm getInst] getMaster] isBlock] && ![is_memory_gate [$iterm getInst]] } {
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
# The caller names the parasitic estimate in ::memory_clock_estimate and
# the memory's wanted lead in target. The try nearest that lead wins, and
# more lead at the fast corner, where hold binds, breaks a tie. A try that
# leaves the lead range, slows any sink of the net it hangs on by more than
# 3 ps, or brings the latest register more than 3 ps later than before any
# memory was moved, is refused, so that the memories and the registers keep
# their shares of the skew budget.
# A slower edge at a sink can delay the registers further down, which the
# sink's own arrival does not show.
proc try_memory { name tap size place } {
  upvar 1 best best earliest earliest fast_earliest fast_earliest lead_min lead_min lead_max lead_max \
    latest latest target target
  {*}$::memory_clock_estimate
  set lead [expr { $earliest - [get_property [get_pins $name] arrival_max_rise] }]
  set fast_lead [expr { $fast_earliest - [get_property [get_pins $name] arrival_min_rise] }]
  set slowed [level_slowed $tap]
  set later [expr { [lindex [arrival_range [register_arrivals] 0] 1] - $latest }]
  set slowed [expr { max($slowed, $later) }]
  if { $slowed > 3.0 || $lead > $lead_max || $lead < $lead_min } {
    set score [expr { 2000 + $slowed + max(0.0, $lead - $lead_max, $lead_min - $lead) }]
  } else {
    set score [expr { abs($lead - $target) - 0.1 * $fast_lead }]
  }
  if { $best eq "" || $score < [lindex $best 0] } {
    set best [list $score $tap $size $place $lead $fast_lead $slowed]
  }
}

# Choose a memory's lead from its setup slacks
# Moving the memory clock earlier by d takes d from the paths into the
# memory and gives it to the paths out of it. Where both sides can keep the
# margin, the memory gets the largest lead that leaves its inputs the
# margin, because an earlier clock also adds hold into the memory at the
# fast corner. Otherwise the two sides are balanced. The lead stays in its
# range either way.
proc memory_target { lead in_slack out_slack margin lead_min lead_max } {
  if { $in_slack - $margin >= $margin - $out_slack } {
    set shift [expr { $in_slack - $margin }]
  } else {
    set shift [expr { ($in_slack - $out_slack) / 2.0 }]
  }
  return [expr { min($lead_max, max($lead_min, $lead + $shift)) }]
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

# Return the worst path slack of a query, or nothing where no path is timed
proc worst_path_slack { args } {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if { abs($slack) < 1e20 && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# Read a memory's path slacks
# Returns the setup slack into its inputs and out of its read data at the
# slow corner, and the hold slack into its inputs at the fast corner. The
# enable of the memory's clock gate counts as an input, since it loses the
# same lead.
proc memory_slacks { name } {
  set cell [get_cells $name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { ![string match */clk [get_full_name $pin]] } {
      lappend inputs $pin
    }
  }
  set gate [memory_gate [[ord::get_db_block] findInst $name]]
  lappend inputs [get_pins "[$gate getName]/ENA"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  return [list \
    [worst_path_slack -corner slow -path_delay max -to $inputs] \
    [worst_path_slack -corner slow -path_delay max -through $outputs] \
    [worst_path_slack -corner fast -path_delay min -to $inputs]]
}
