# grebe_auth timing after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master_db [ord::get_db]

# Read the constraints again on the built tree
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the register clock arrivals of the core clock
# Clock gates and blocks are no sinks of the register tree. The slow late
# and the fast early arrival of each register are kept.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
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

# Wire a chain of buffers from a tree net to a pin's net
proc connect_chain { block chain tree_net port_net prefix } {
  foreach buffer $chain {
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
  }
  set previous $tree_net
  set index 0
  foreach buffer $chain {
    [$buffer findITerm A] connect $previous
    if { $index == [llength $chain] - 1 } {
      set next $port_net
    } else {
      set next [$block findNet "${prefix}_$index"]
      if { $next eq "NULL" } {
        set next [odb::dbNet_create $block "${prefix}_$index"]
      }
    }
    [$buffer findITerm Y] connect $next
    set previous $next
    incr index
  }
}

set arrivals [register_arrivals]
lassign [arrival_range $arrivals 0] earliest latest
set fast_earliest [lindex [arrival_range $arrivals 1] 0]
puts [format "Bank clocks: %d registers clocked from %.1f to %.1f ps at the slow corner" \
  [llength $arrivals] $earliest $latest]

# Read the partition's register clock latency at each corner
# Each line of the files written with the partition's views gives the
# earliest, mean and latest late arrival, then the same of the early one.
# The late figures of the slow view and the early ones of the fast view are
# kept, each as its mean, earliest and latest.
proc partition_latency { file kind } {
  set channel [open $file]
  set line [gets $channel]
  close $channel
  if { ![regexp {^core_clk registers \d+ late (\S+) (\S+) (\S+) early (\S+) (\S+) (\S+)$} $line match \
      late_first late_mean late_last early_first early_mean early_last] } {
    utl::error FLW 954 "No core_clk latency in $file"
  }
  if { $kind eq "late" } {
    return [list $late_mean [expr { min($late_first, $late_last) }] [expr { max($late_first, $late_last) }]]
  }
  return [list $early_mean [expr { min($early_first, $early_last) }] [expr { max($early_first, $early_last) }]]
}
lassign [partition_latency $::env(PORT_CLOCK_SLOW) late] slow_latency slow_inside_first slow_inside_last
lassign [partition_latency $::env(PORT_CLOCK_FAST) early] fast_latency fast_inside_first fast_inside_last

# Allow for the extracted pin arrival
# Sign-off's extraction puts the partition pins earlier against the top's
# registers than the placement estimate here does, so the partition's
# latency is taken shorter by PORT_CLOCK_OFFSET (ps, slow and fast), which
# moves the pin targets and the partitions' window later by as much.
lassign $::env(PORT_CLOCK_OFFSET) slow_offset fast_offset
foreach name {slow_latency slow_inside_first slow_inside_last} {
  set $name [expr { [set $name] - $slow_offset }]
}
foreach name {fast_latency fast_inside_first fast_inside_last} {
  set $name [expr { [set $name] - $fast_offset }]
}

# Return the mean of a list
proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Set the partition pin targets
# The tree builder takes a partition's pin as a sink with no latency behind
# it, so it lands far ahead of the top's registers. A chain of buffers at
# the pin brings the partition's registers toward the mean arrival of the
# top's registers: the pin's target is that mean less the partition's own
# mean latency.
set slow_target [expr { [mean [lmap item $arrivals { lindex $item 0 }]] - $slow_latency }]
set fast_target [expr { [mean [lmap item $arrivals { lindex $item 1 }]] - $fast_latency }]
puts [format "Partition clocks: pin targets %.1f ps (slow), %.1f ps (fast), partition latency %.1f and %.1f ps" \
  $slow_target $fast_target $slow_latency $fast_latency]

# Return the error of an arrival pair against the pin targets
# Hooks run inside a procedure, so the targets are kept in a global.
set ::pin_targets [list $slow_target $fast_target]
proc target_error { slow fast } {
  lassign $::pin_targets slow_target fast_target
  return [expr { max(abs($slow - $slow_target), abs($fast - $fast_target)) }]
}

# Time every chain at each partition pin
# Chains of one to four buffers of each size are timed one pin at a time,
# with the other pins on the tree, and every try is kept for the choice
# below. The pin goes back on the tree until the choice is made.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "auth_port" } {
    lappend partitions $inst
  }
}
set partitions [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $partitions]
set tries {}
set chains {}
foreach inst $partitions {
  set name "[$inst getName]/core_clk"
  set pin [$inst findITerm core_clk]
  set tree_net [$pin getNet]
  set pin_tries [list [list 0 "" [get_property [get_pins $name] arrival_max_rise] \
    [get_property [get_pins $name] arrival_min_rise]]]
  puts [format "Partition clocks: %s on the tree at %.1f ps (slow), %.1f ps (fast)" \
    $name {*}[lrange [lindex $pin_tries 0] 2 3]]
  set port_net [odb::dbNet_create $block "[$inst getName]_clock"]
  $pin disconnect
  $pin connect $port_net
  lassign [$pin getAvgXY] found pin_x pin_y
  set chain {}
  for { set length 1 } { $length <= 4 } { incr length } {
    set buffer [odb::dbInst_create $block [$master_db findMaster [lindex $::env(PORT_CLOCK_BUFFERS) 0]] \
      "[$inst getName]_clock_buf_$length"]
    $buffer setLocation [expr { int($pin_x) }] [expr { int($pin_y) + $dbu }]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    connect_chain $block $chain $tree_net $port_net "[$inst getName]_clock"
    foreach size $::env(PORT_CLOCK_BUFFERS) {
      foreach buffer $chain {
        $buffer swapMaster [$master_db findMaster $size]
      }
      estimate_parasitics -placement
      lappend pin_tries [list $length $size [get_property [get_pins $name] arrival_max_rise] \
        [get_property [get_pins $name] arrival_min_rise]]
      puts [format "Partition clocks: %s with %d %s at %.1f ps (slow), %.1f ps (fast)" \
        $name $length $size {*}[lrange [lindex $pin_tries end] 2 3]]
    }
  }
  foreach buffer $chain {
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
  }
  $pin disconnect
  $pin connect $tree_net
  estimate_parasitics -placement
  lappend tries $pin_tries
  lappend chains [list $chain $tree_net $port_net]
}

# Choose the chains of all pins together
# Each pin taking its own best chain left one pin a whole buffer later than
# the others (20.8 ps between pins at SS in release 1.1), because a buffer
# moves the slow arrival about twice as far as the fast one. Each set of
# chains is therefore scored by the picoseconds of top registers that it
# leaves outside the partitions' register window at the worse corner, plus
# ten times each picosecond by which the pins spread over PORT_CLOCK_SPREAD,
# and the smaller error against the targets decides a tie. The window is
# each pin's arrival plus the partition's earliest and latest register
# latency from its clock files.
set spread_max $::env(PORT_CLOCK_SPREAD)
lassign [arrival_range $arrivals 0] top_slow_first top_slow_last
lassign [arrival_range $arrivals 1] top_fast_first top_fast_last
set best ""
set choice [lrepeat [llength $partitions] 0]
set counts [lmap pin_tries $tries { llength $pin_tries }]
while { 1 } {
  set picked [lmap pin_tries $tries index $choice { lindex $pin_tries $index }]
  set slow [lmap item $picked { lindex $item 2 }]
  set fast [lmap item $picked { lindex $item 3 }]
  set slow_min [tcl::mathfunc::min {*}$slow]
  set slow_max [tcl::mathfunc::max {*}$slow]
  set fast_min [tcl::mathfunc::min {*}$fast]
  set fast_max [tcl::mathfunc::max {*}$fast]
  set spread [expr { max($slow_max - $slow_min, $fast_max - $fast_min) }]
  set slow_outside [expr { max(0.0, $slow_min + $slow_inside_first - $top_slow_first) \
    + max(0.0, $top_slow_last - $slow_max - $slow_inside_last) }]
  set fast_outside [expr { max(0.0, $fast_min + $fast_inside_first - $top_fast_first) \
    + max(0.0, $top_fast_last - $fast_max - $fast_inside_last) }]
  set outside [expr { max($slow_outside, $fast_outside) }]
  set error [tcl::mathfunc::max {*}[lmap item $picked { target_error [lindex $item 2] [lindex $item 3] }]]
  set score [expr { $outside + 0.01 * $error + 10.0 * max(0.0, $spread - $spread_max) }]
  if { $best eq "" || $score < [lindex $best 0] } {
    set best [list $score $choice $spread $outside $error]
  }
  set position 0
  while { $position < [llength $choice] } {
    lset choice $position [expr { [lindex $choice $position] + 1 }]
    if { [lindex $choice $position] < [lindex $counts $position] } {
      break
    }
    lset choice $position 0
    incr position
  }
  if { $position == [llength $choice] } {
    break
  }
}
lassign $best score choice spread outside error
puts [format "Partition clocks: chosen set %.1f ps apart, top registers %.1f ps outside the partitions' window, %.1f ps off target at worst" \
  $spread $outside $error]
if { $spread > $spread_max } {
  utl::warn FLW 955 [format "Partition clock pins spread %.1f ps, over %.1f" $spread $spread_max]
}

# Wire the chosen chain at each pin and drop the rest
foreach inst $partitions pin_tries $tries index $choice pin_chain $chains {
  lassign [lindex $pin_tries $index] length size
  lassign $pin_chain chain tree_net port_net
  set name "[$inst getName]/core_clk"
  set pin [$inst findITerm core_clk]
  foreach buffer [lrange $chain $length end] {
    odb::dbInst_destroy $buffer
  }
  set chain [lrange $chain 0 [expr { $length - 1 }]]
  if { $length > 0 } {
    $pin disconnect
    $pin connect $port_net
    connect_chain $block $chain $tree_net $port_net "[$inst getName]_clock"
    foreach buffer $chain {
      $buffer swapMaster [$master_db findMaster $size]
      $buffer setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if { [string match "[$inst getName]_clock*" [$net getName]] && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}
estimate_parasitics -placement
foreach inst $partitions pin_tries $tries index $choice {
  lassign [lindex $pin_tries $index] length size
  set name "[$inst getName]/core_clk"
  set slow_arrival [get_property [get_pins $name] arrival_max_rise]
  set fast_arrival [get_property [get_pins $name] arrival_min_rise]
  puts [format "Partition clocks: %s behind %d buffers %s at %.1f ps (slow), %.1f ps (fast), %.1f ps off target" \
    $name $length $size $slow_arrival $fast_arrival [target_error $slow_arrival $fast_arrival]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Collect the nets of the core clock tree
# Each is driven by a buffer or an inverter of the tree. One of them feeds
# the buffer of each bank.
set tree_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|INV|CKINV)} $master] } {
    continue
  }
  set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
  if { $output eq "" || ![sta::is_clock $output] } {
    continue
  }
  set net [[$inst findITerm [get_property $output lib_pin_name]] getNet]
  if { $net eq "NULL" } {
    continue
  }
  lassign [[$inst findITerm [get_property $output lib_pin_name]] getAvgXY] found x y
  lappend tree_nets [list $net $x $y [regexp {^(INV|CKINV)} $master]]
}
puts "Bank clocks: [llength $tree_nets] nets in the clock tree"

# Hang each bank on the register tree, ahead of the registers
# A bank may lead the earliest register by up to 30 ps of the skew budget,
# which meets part of its 50 ps of input hold. Every tree net within
# 100 um, and every buffer size, is tried and timed. A try that slows the
# net's other sinks by more than 3 ps is refused.
lassign $::env(BANK_CLOCK_LEAD) lead_min lead_max
set centre [expr { ($lead_min + $lead_max) / 2.0 }]
set reach [expr { 100.0 * $dbu }]
set index 0
set failed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set pin [$inst findITerm clk]
  set bank_net [$pin getNet]
  set name "[$inst getName]/clk"
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set outside [expr { $pin_x < ([$box xMin] + [$box xMax]) / 2 ? $pin_x - 2 * $dbu : $pin_x + 2 * $dbu }]
  set buffer [odb::dbInst_create $block [$master_db findMaster [lindex $::env(BANK_CLOCK_BUFFERS) 0]] \
    "bank_clock_buf_$index"]
  $buffer setLocation [expr { int($outside) }] [expr { int($pin_y) }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $bank_net
  set input [$buffer findITerm A]
  set best ""
  foreach candidate $tree_nets {
    lassign $candidate net x y inverted
    if { $inverted || abs($x - $pin_x) + abs($y - $pin_y) > $reach } {
      continue
    }
    set sink ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    if { $sink eq "" } {
      continue
    }
    set sink_arrival [get_property [get_pins $sink] arrival_max_rise]
    $input connect $net
    foreach size $::env(BANK_CLOCK_BUFFERS) {
      $buffer swapMaster [$master_db findMaster $size]
      estimate_parasitics -placement
      set lead [expr { $earliest - [get_property [get_pins $name] arrival_max_rise] }]
      set fast_lead [expr { $fast_earliest - [get_property [get_pins $name] arrival_min_rise] }]
      set slowed [expr { [get_property [get_pins $sink] arrival_max_rise] - $sink_arrival }]
      if { $slowed > 3.0 } {
        set score [expr { 2000 + $slowed }]
      } elseif { $lead >= $lead_min && $lead <= $lead_max } {
        set score [expr { abs($lead - $centre) - 0.5 * $fast_lead }]
      } else {
        set score [expr { 1000 + abs($lead - $centre) }]
      }
      if { $best eq "" || $score < [lindex $best 0] } {
        set best [list $score $net $size $lead $fast_lead]
      }
    }
    $input disconnect
  }
  if { $best eq "" } {
    utl::error FLW 952 "No tree net within reach of $name"
  }
  lassign $best score net size lead fast_lead
  $input connect $net
  $buffer swapMaster [$master_db findMaster $size]
  $buffer setDoNotTouch 1
  puts [format "Bank clocks: %s from %s on %s, %.1f ps ahead at the slow corner, %.1f at the fast" \
    $name $size [$net getName] $lead $fast_lead]
  if { $score >= 1000 } {
    incr failed
  }
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
if { $failed > 0 } {
  utl::warn FLW 953 "$failed bank clock pins miss the lead of $lead_min to $lead_max ps"
}

# Report the skew of the levels
# The partitions' own latency is in their timing views, so their pins
# should lead the top's registers by about that much.
set arrivals [register_arrivals]
puts [format "Clock skew: top registers from %.1f to %.1f ps at the slow corner" {*}[arrival_range $arrivals 0]]
puts [format "Clock skew: top registers from %.1f to %.1f ps at the fast corner" {*}[arrival_range $arrivals 1]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master in {auth_port fakeram_256x128} } {
    set pin_name "[$inst getName]/[expr { $master eq "auth_port" ? "core_clk" : "clk" }]"
    puts [format "Clock skew: %s at %.1f ps (slow), %.1f ps (fast)" $pin_name \
      [get_property [get_pins $pin_name] arrival_max_rise] [get_property [get_pins $pin_name] arrival_min_rise]]
  }
}

# Keep the egress wires out of hold repair
# A partition's outputs meet their port budget with little room either way,
# and a hold buffer fitted on the fast corner costs about 2.5 times its
# delay at the slow one, so the wires from partition outputs to their port
# buffers stay as the clock balance above leaves them.
set egress 0
foreach net [$block getNets] {
  set driver ""
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "auth_port" } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && [string match port_buf_* [[$iterm getInst] getName]] } {
      set buffered 1
    }
  }
  if { $driver ne "" && $buffered } {
    $net setDoNotTouch 1
    incr egress
  }
}
puts "Egress wires: $egress kept out of repair"

# Keep the ingress wires out of hold repair
# The flow's timer counts the ingress ports' input delay from the reference
# register that it chose when the constraints were read on the tree, which
# put the partitions' ingress pins 2.6 to 16 ps nearer their hold than
# sign-off does. Sign-off read every such pin at +7.3 ps or more without a
# buffer on release 1.4's derivative top and at +23.1 ps or more on the
# strip's, while two such buffers on one strip pin cost it its setup at
# 800 ps. The wires from the ports through their buffers to the
# partitions' inputs stay as the placement leaves them.
# Only a wire that stays beside its pin is kept: one that runs along the
# strip to a partition, or to more than one, such as test_mode's or a
# passed-through scan_in's, needs the repair's buffers for its slew.
proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if { [llength $xs] == 0 } {
    return 0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}
set ingress 0
foreach net [$block getNets] {
  set driver ""
  set partitions 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match port_buf_* [[$iterm getInst] getName]] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "auth_port" } {
      incr partitions
    }
  }
  if { $driver eq "" || $partitions != 1 } {
    continue
  }
  set port_net [[$driver findITerm A] getNet]
  if { [net_span $net] + [net_span $port_net] > $::env(INGRESS_WIRE_SPAN) * $dbu } {
    continue
  }
  $net setDoNotTouch 1
  $port_net setDoNotTouch 1
  incr ingress
}
puts "Ingress wires: $ingress kept out of repair"

# Put one buffer ahead of each scan output's port buffer
# In functional mode a scan output's hold counts from the top's mean clock
# arrival, taken late at FF, against the partition's early one, which left
# under 1 ps once the partitions meet the top's registers. The flow's own
# hold repair mixes the two corners in the reference's latency and fitted
# nine buffers there, which broke setup, so the wires stay out of repair and
# get one buffer here: about 10 ps at FF, of some 200 ps of setup room.
set scan_holds 0
foreach port_buffer [$block getInsts] {
  if { ![string match port_buf_scan_out_* [$port_buffer getName]] } {
    continue
  }
  set input [$port_buffer findITerm A]
  set net [$input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "auth_port" } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  set hold [odb::dbInst_create $block [$master_db findMaster $::env(SCAN_OUT_HOLD_BUFFER)] \
    "[$port_buffer getName]_hold"]
  lassign [$input getAvgXY] found x y
  $hold setLocation [expr { int($x) }] [expr { int($y) }]
  $hold setPlacementStatus PLACED
  set hold_net [odb::dbNet_create $block "[$port_buffer getName]_input"]
  set kept [$port_buffer isDoNotTouch]
  set net_kept [$net isDoNotTouch]
  $port_buffer setDoNotTouch 0
  $net setDoNotTouch 0
  $input disconnect
  $input connect $hold_net
  $port_buffer setDoNotTouch $kept
  [$hold findITerm A] connect $net
  $net setDoNotTouch $net_kept
  [$hold findITerm Y] connect $hold_net
  $hold_net setDoNotTouch 1
  $hold setDoNotTouch 1
  incr scan_holds
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "Scan outputs: $scan_holds hold buffers"

# Stitch the top's own chains again by clock leaf
source $::env(COMMON_DIR)/scan_restitch.tcl

# Repair setup, then hold
# The constraints time no hold from scan_en, so the hold repair works on the
# functional paths and the chains alike.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
