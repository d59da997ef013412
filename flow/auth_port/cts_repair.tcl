# auth_port timing after the clock tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Take the tree builder's buffers out from under each memory gate
# The tree builder buffers a gated clock net like any other, but the gate
# stands beside its macro's clock pin and drives that pin alone, so a
# buffer there only adds delay between gate and macro.
set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] ? $inst : "" }
}] ""]
foreach inst $macros {
  set net [[$inst findITerm clk] getNet]
  set driver [net_driver $net]
  while { $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $buffer } {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    puts "Memory clocks: [$buffer getName] taken out from under the gate of [$inst getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
    set driver [net_driver $net]
  }
}

# Time the memory clocks on routed wires
# The placement estimate misread the memory leads by up to 30 ps against
# the extracted layout, while a global route read them within 5 ps. Every
# try below is therefore routed before it is timed. This route only serves
# the search, and the global route step routes the design afresh.
lassign $::env(MEMORY_CLOCK_LAYERS) signal_layers clock_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
set ::memory_clock_estimate route_and_estimate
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

# Put a memory's gate back on its leaf and remove its buffer
# Where no try keeps within the skew budget, the gate stays where the tree
# hung it, and delay cells meet the memory's hold.
proc keep_on_leaf { pin buffer leaf } {
  set net [[$buffer findITerm Y] getNet]
  $pin disconnect
  $pin connect $leaf
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Move each memory along its own branch of the tree
# Each macro is clocked through its own gate, fixed beside its clock pin,
# and the tree was built with the gates among its sinks, so each gate hangs
# on a leaf near its macro. The macro's clock pin stays on its gate, and the
# gate's clock pin is what moves. The lead is still read at the macro's
# clock pin, so it counts the gate's own delay. The memory's setup slacks in
# (the gate's enable among them) and out give the lead that it should have.
# A buffer of its own, fed from the leaf's parent or a level further up and
# placed beside the branch, beside the gate or half way, clocks it earlier,
# and one fed from the leaf itself clocks it later. Every level, size and
# place is tried and timed, and the gate stays on its leaf unless a try
# comes 2 ps nearer its lead.
lassign $::env(MEMORY_CLOCK_LEAD) lead_min lead_max
set margin $::env(MEMORY_CLOCK_SETUP_MARGIN)
set fast_earliest [lindex [arrival_range $arrivals 1] 0]
set master_db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set memories {}
set memory_names {}
set index 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set gate [memory_gate $inst]
  set pin [$gate findITerm CLK]
  set leaf [$pin getNet]
  set name "[$inst getName]/clk"
  lappend memory_names $name
  lassign [$pin getAvgXY] found pin_x pin_y
  puts "Memory clocks: $name through [$gate getName] ([[$gate getMaster] getName]), its clock on [$leaf getName]"
  set box [$inst getBBox]
  set outside [expr { $pin_x < ([$box xMin] + [$box xMax]) / 2 ? $pin_x - 3 * $dbu : $pin_x + 3 * $dbu }]

  # Take the wanted lead from the slacks on the leaf
  # The routes are brought up to date first, since the memory before this
  # one has just been hung on its own buffer. The aim stays 4 ps inside the
  # lead range below and may reach its top, which already lies 8 ps inside
  # the skew budget's 30 ps for the extraction's earlier reading. An aim
  # 8 ps further inside left the memories about 0 ps ahead at FF, and their
  # inputs' 50 ps of hold then took 500 buffers.
  route_and_estimate
  set leaf_lead [expr { $earliest - [get_property [get_pins $name] arrival_max_rise] }]
  set leaf_fast_lead [expr { $fast_earliest - [get_property [get_pins $name] arrival_min_rise] }]
  lassign [memory_slacks [$inst getName]] in_slack out_slack
  set target [memory_target $leaf_lead $in_slack $out_slack $margin [expr { $lead_min + 4 }] $lead_max]
  set leaf_score [expr { abs($leaf_lead - $target) - 0.1 * $leaf_fast_lead }]
  puts [format "Memory clocks: %s leads by %.1f ps on its leaf, setup slack %.1f ps in and %.1f ps out, aims at %.1f ps" \
    $name $leaf_lead $in_slack $out_slack $target]

  # Collect the branch from the leaf up to the root
  set levels [list [tap_level $leaf [net_driver $leaf]]]
  set net $leaf
  set child [net_driver $net]
  while { $child ne "" && [string match BUFx* [[[$child getInst] getMaster] getName]] } {
    set net [[[$child getInst] findITerm A] getNet]
    lappend levels [tap_level $net [[$child getInst] findITerm A]]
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
  if { $score >= 2000 } {
    keep_on_leaf $pin $buffer $leaf
    puts "Memory clocks: $name stays on its leaf, since every try breaks the skew budget"
    continue
  }
  if { $score > $leaf_score - 2.0 } {
    keep_on_leaf $pin $buffer $leaf
    puts "Memory clocks: $name stays on its leaf, which is as near its lead as any try"
    continue
  }
  set net [lindex $level 0]
  $input connect $net
  $buffer setLocation {*}[lmap value $place { expr { int($value) } }]
  $buffer swapMaster [$master_db findMaster $size]
  puts [format "Memory clocks: %s from %s on %s, %.1f ps ahead at the slow corner, %.1f at the fast" \
    $name $size [$net getName] $lead $fast_lead]
  lappend memories [list $buffer $name $levels $pin $leaf $target $leaf_score]
  incr index
}

# Legalize, then choose level and size again where each buffer landed
# Legalization moves a buffer by a few microns, which can cost it 10 ps of
# lead, so this search has the finer steps of every buffer size. Memories
# that hang on one net of the tree load it for each other, so the search
# runs twice, the second time against the others' final sizes.
for { set pass 1 } { $pass <= 2 } { incr pass } {
  global_connect
  detailed_placement
  set kept {}
  foreach memory $memories {
    lassign $memory buffer name levels pin leaf target leaf_score
    set input [$buffer findITerm A]
    $input disconnect

    # Take each level's arrivals and the latest register afresh, since the
    # other memories hang on too and legalization has moved their buffers
    route_and_estimate
    set latest [lindex [arrival_range [register_arrivals] 0] 1]
    set levels [lmap level $levels {
      lreplace $level 3 3 [lmap item [lindex $level 3] {
        list [lindex $item 0] [get_property [get_pins [lindex $item 0]] arrival_max_rise]
      }]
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
    lassign $best score level size place lead fast_lead slowed
    if { $score >= 2000 || $score > $leaf_score } {
      keep_on_leaf $pin $buffer $leaf
      puts [format "Memory clocks: pass %d, %s goes back to its leaf, since no try where it landed beats the leaf (best %.1f ps ahead, %.1f ps slower elsewhere)" \
        $pass $name $lead $slowed]
      continue
    }
    puts [format "Memory clocks: pass %d, %s from %s on %s where it landed, %.1f ps ahead at the slow corner" \
      $pass $name $size [[lindex $level 0] getName] $lead]
    $input connect [lindex $level 0]
    $buffer swapMaster [$master_db findMaster $size]
    lappend kept $memory
  }
  set memories $kept
}
foreach memory $memories {
  [lindex $memory 0] setDoNotTouch 1
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Send back a memory that legalization left outside the lead range
set returned 0
global_route -start_incremental
foreach memory $memories {
  lassign $memory buffer name levels pin leaf
  set lead [expr { $earliest - [get_property [get_pins $name] arrival_max_rise] }]
  if { $lead > $lead_max || $lead < $lead_min } {
    $buffer setDoNotTouch 0
    keep_on_leaf $pin $buffer $leaf
    puts "Memory clocks: $name goes back to its leaf, since legalization left it outside the lead range"
    incr returned
  }
}
global_route -end_incremental
if { $returned > 0 } {
  estimate_parasitics -global_routing
}

# Check the lead at both corners after legalization
set failed 0
foreach name $memory_names {
  set slow_lead [expr { $earliest - [get_property [get_pins $name] arrival_max_rise] }]
  set fast_lead [expr { $fast_earliest - [get_property [get_pins $name] arrival_min_rise] }]
  puts [format "Memory clocks: %s leads by %.1f ps (slow) and %.1f ps (fast)" $name $slow_lead $fast_lead]
  if { $slow_lead < $lead_min || $slow_lead > $lead_max } {
    incr failed
  }
}
if { $failed > 0 } {
  utl::warn FLW 961 "$failed memory clock pins lie outside the lead range of $lead_min to $lead_max ps."
}
puts [format "Memory clocks: registers from %.1f to %.1f ps at the slow corner with the memories hung" \
  {*}[arrival_range [register_arrivals] 0]]

# Read the constraints again on the built tree
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PORT_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Hold scan_en's tree to the speed that the top's route needs
# The partition's own bound from scan_en leaves the repairs free to slow
# its tree, while the top bounds its route by what the partition's view
# leaves of the crossing bound. The repairs from here on work to the
# tighter SCAN_ENABLE_FLOW_BOUND, and sign-off keeps the partition's own.
set_max_delay $::env(SCAN_ENABLE_FLOW_BOUND) -ignore_clock_latency -from [get_ports scan_en]
estimate_parasitics -placement
set arrivals [register_arrivals]
puts [format "Memory clocks: registers now from %.1f to %.1f ps at the slow corner" {*}[arrival_range $arrivals 0]]

# Stitch the chains again by clock leaf
# The chains were stitched by location before the tree, so successive flops
# often sat on different leaves and lost the common path's credit at FF.
source $::env(COMMON_DIR)/scan_restitch.tcl

# Keep logic off scan_en's own net
# scan_en must meet logic through a buffer. The setup repair's buffer
# removal took out the logic buffer in one build and put the clock gates'
# test enables on the port, so no repair may change the port's net. The
# buffers behind it stay free to size.
[$block findNet scan_en] setDoNotTouch 1

# Repair setup
repair_timing_helper -setup

# Recover power on paths with slack
# Hold repair follows, since slower cells need fewer hold buffers.
source [file join [file dirname [info script]] power_recovery.tcl]

# Repair hold
repair_timing_helper -hold
report_vt "after hold repair"

# Drive long wires into the memories from a buffer
# The memories' views allow MEMORY_PIN_SLEW ps of input slew, which the
# repairs do not enforce at a macro's pins. The wrappers' enable gates
# are small cells far from their macros, and with fewer hold buffers in
# front of the pins one of them reached u_seqcnt's write enable with
# 503 ps, which also slowed the scan_en arc that the top's route is
# bounded by. Each such pin gets a buffer beside its driver.
set memory_buffers 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk" } {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] || $slew <= $::env(MEMORY_PIN_SLEW) } {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if { $driver eq "" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $::env(MEMORY_PIN_BUFFER) -load_pins [list $pin] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name memory_pin_buf -net_name memory_pin_net
    incr memory_buffers
  }
}
puts "Memory pins: $memory_buffers driven from a buffer beside their driver"
estimate_parasitics -placement
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Report each memory's slacks after the repair
foreach name $memory_names {
  lassign [memory_slacks [string range $name 0 end-4]] in_slack out_slack hold_slack
  puts [format "Memory clocks: %s setup %.1f ps in and %.1f ps out at the slow corner, hold %.1f ps in at the fast" \
    $name $in_slack $out_slack $hold_slack]
}
