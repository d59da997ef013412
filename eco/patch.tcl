# Release 1.1 change on the routed top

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

# Return the single instance whose name matches a pattern
proc find_one { pattern } {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
  if { [llength $found] != 1 } {
    utl::error FLW 981 "Expected one instance like $pattern, found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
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

# Take the nearest unused spare of a kind
# A spare is unused while all its inputs are on its group's tie nets. Its
# dont_touch is lifted while it is wired and set again at the end.
set touched [dict create]
set taken {}
proc take_spare { kind location } {
  global touched taken
  lassign $location x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]] } {
      continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && ![regexp {^spare_[0-9]+_(low|high)$} [[$iterm getNet] getName]] } {
        set unused 0
      }
    }
    if { !$unused } {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $inst]
    }
  }
  if { $best eq "" } {
    utl::error FLW 982 "No unused spare $kind is left"
  }
  set inst [lindex $best 1]
  $inst setDoNotTouch 0
  lappend taken $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
  puts [format "ECO: took %s (%s) at %.1f, %.1f um, %.1f um from the loads" [$inst getName] \
    [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] { expr { $value / 1000.0 } }] \
    [expr { [lindex $best 0] / 1000.0 }]]
  return $inst
}

# Connect a pin and mark its net for rerouting
proc attach { iterm net } {
  global touched
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Build the AND of a net and the early reset from a spare, and move some of
# the net's loads behind it
proc gate_loads { net loads early name } {
  set gate [take_spare AND2x2 [centre_of $loads]]
  set output [odb::dbNet_create [ord::get_db_block] $name]
  foreach iterm $loads {
    $iterm disconnect
    attach $iterm $output
  }
  attach [$gate findITerm A] $net
  attach [$gate findITerm B] $early
  attach [$gate findITerm Y] $output
  puts "ECO: [llength $loads] loads of [$net getName] moved behind [$gate getName] onto $name"
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Find the first retimed stage of the fabric reset, in true polarity
# The scan flop has only QN, so an inverter that already reads it is used
# where there is one, and a spare inverter otherwise.
set retime [find_one {u_fabric_reset_sync.retime1*}]
set retime_low [[$retime findITerm QN] getNet]
set early ""
foreach iterm [loads_of $retime_low] {
  if { [string match INV* [[[$iterm getInst] getMaster] getName]] } {
    set early [[[$iterm getInst] findITerm Y] getNet]
    puts "ECO: early reset from the inverter [[$iterm getInst] getName]"
    break
  }
}
if { $early eq "" } {
  set inverter [take_spare INVx2 [centre_of [list [$retime findITerm QN]]]]
  set early [odb::dbNet_create $block eco_fabric_reset_early]
  attach [$inverter findITerm A] $retime_low
  attach [$inverter findITerm Y] $early
}

# Gate the key stores
# The four key gates' enable cells share one term, the held write's valid
# bit with the fabric reset. It gets the early reset too.
set drivers {}
foreach gate [$block getInsts] {
  if { [string match {u_ahb_slave.g_key*u_key_gate.u_icg} [$gate getName]] } {
    lappend drivers [[driver_of [[$gate findITerm ENA] getNet]] getInst]
  }
}
if { [llength $drivers] != 4 } {
  utl::error FLW 983 "Expected four key gates, found [llength $drivers]"
}
set shared ""
foreach iterm [[lindex $drivers 0] getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set net [$iterm getNet]
  set count 0
  foreach driver $drivers {
    foreach other [$driver getITerms] {
      if { [$other isInputSignal] && [$other getNet] eq $net } {
        incr count
      }
    }
  }
  if { $count == 4 } {
    lappend shared $net
  }
}
if { [llength $shared] != 1 } {
  utl::error FLW 984 "Expected one term shared by the key gates' enables, found [llength $shared]"
}
set key_term [lindex $shared 0]
set key_loads {}
foreach iterm [loads_of $key_term] {
  if { [lsearch -exact $drivers [$iterm getInst]] >= 0 } {
    lappend key_loads $iterm
  }
}
gate_loads $key_term $key_loads $early eco_key_store_enable

# Gate the install request
# The crossing's request is set by the term on A2 of the cell that drives
# its D pin, the slave's start condition, which also sets the slave's
# started flag. Every load of that term goes behind the early reset.
set request [find_one {u_cdc_handshake.request*}]
set request_driver [[driver_of [[$request findITerm D] getNet]] getInst]
if { ![string match OA211* [[$request_driver getMaster] getName]] } {
  utl::error FLW 985 "The request's D is driven by [[$request_driver getMaster] getName], not an OA211"
}
set start_term [[$request_driver findITerm A2] getNet]
set started [find_one {u_ahb_slave.started*}]
set started_cone [dict create]
set pending [list [[$started findITerm D] getNet]]
for { set level 0 } { $level < 3 } { incr level } {
  set next {}
  foreach net $pending {
    dict set started_cone [$net getName] 1
    set driver [driver_of $net]
    if { $driver eq "" || [[[$driver getInst] getMaster] isSequential] } {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend next [$iterm getNet]
      }
    }
  }
  set pending $next
}
if { ![dict exists $started_cone [$start_term getName]] } {
  utl::error FLW 986 "The request's start term [$start_term getName] does not reach the started flag"
}
gate_loads $start_term [loads_of $start_term] $early eco_install_start

foreach inst $taken {
  $inst setDoNotTouch 1
}

# Reroute the touched nets
# Their wires are removed, so that the router draws them again from the
# new pins, and the tie nets lose the spares' inputs.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to reroute: [lsort [dict keys $touched]]"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Write the result as the filled database of the final stage
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set channel [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
