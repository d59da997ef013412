# Engineering change on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]

# Return the output pin that drives a net, or nothing for a port
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Return the input pins on a net
proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the single instance whose name matches a pattern
proc find_one { pattern } {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
  if { [llength $found] != 1 } {
    utl::error FLW 981 "Expected one instance like $pattern, found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Return the mean location of some pins
proc centre_of { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

# Tell whether a net is one of the spare groups' tie nets
proc is_tie { net } {
  return [expr { $net ne "NULL" && [regexp {^spare_[0-9]+_(low|high)$} [$net getName]] }]
}

# Mark a net for rerouting
set touched [dict create]
proc touch { net } {
  global touched
  dict set touched [$net getName] 1
}

# Find the nearest free spare whose master matches a pattern
# A spare is free while every input is on a tie net and no change has
# claimed it.
set taken {}
proc find_spare { master location } {
  global taken
  lassign $location x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_* [$inst getName]] || ![string match $master [[$inst getMaster] getName]] } {
      continue
    }
    if { [lsearch -exact $taken $inst] >= 0 } {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && ![is_tie [$iterm getNet]] } {
        set free 0
      }
    }
    if { !$free } {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $inst]
    }
  }
  if { $best eq "" } {
    utl::error FLW 982 "No free spare like $master is left"
  }
  set inst [lindex $best 1]
  puts [format "ECO: found %s (%s) at %.1f, %.1f um, %.1f um from the target" [$inst getName] \
    [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] { expr { $value / 1000.0 } }] \
    [expr { [lindex $best 0] / 1000.0 }]]
  return $inst
}

# Claim a spare for the change
# Its dont_touch is lifted while the change wires it and set again at the
# end.
proc claim_spare { inst } {
  global taken
  $inst setDoNotTouch 0
  lappend taken $inst
  return $inst
}

# Take the nearest free spare and free its inputs from the ties
proc take_spare { master location } {
  set inst [claim_spare [find_spare $master $location]]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  return $inst
}

# Connect a pin to a net and mark the net
proc attach { iterm net } {
  if { [$iterm getNet] ne "NULL" } {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Apply the change
set change $::env(ECO_CHANGE)
puts "ECO: change from $change"
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $change

foreach inst $taken {
  $inst setDoNotTouch 1
}

# Reroute the touched nets
# Their wires are removed, so that the router draws them again from the
# new pins. With no net touched the routed base is written as it is,
# because a detailed route would only redraw it.
puts "ECO: [dict size $touched] nets to reroute: [lsort [dict keys $touched]]"
if { [dict size $touched] > 0 } {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

# Write the result as the filled database of the final stage
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set channel [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts -nonewline $channel [join [lsort [dict keys $touched]] \n]
close $channel
