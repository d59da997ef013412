# Scan stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit $::env(SCAN_CHAIN_MAX_FLOPS)
set sync_pattern $::env(SCAN_SYNC_PATTERN)
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set segment_size 32

# Read the chain plan
# SCAN_CLOCK_CHAINS pairs each clock with its number of chains, numbered on
# from SCAN_CHAIN_FIRST in the order given. Chains whose ports a level only
# passes through to a block (the top's ports of the partitions) are not
# listed and stay untouched.
set first_chain [expr { [info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0 }]
set clock_chains [expr { [info exists ::env(SCAN_CLOCK_CHAINS)] ? $::env(SCAN_CLOCK_CHAINS) \
  : [list * $::env(SCAN_CHAINS)] }]
set port_side [expr { [info exists ::env(SCAN_PORT_SIDE)] ? $::env(SCAN_PORT_SIDE) : "west" }]
if { $port_side ni {west south} } {
  utl::error FLW 923 "SCAN_PORT_SIDE is $port_side, not west or south."
}

# Collect the scan flops by clock with their placed centres
# A macro or hardened block has no SI pin, so only this level's flops count.
set groups [dict create]
foreach {clock count} $clock_chains {
  dict set groups $clock {}
}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] == "NULL" || [$inst findITerm SE] == "NULL" } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 920 "Scan flop [$inst getName] is not placed."
  }
  set clocks [lsort -unique [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] \
    { get_name $clock }]]
  set group ""
  foreach {clock count} $clock_chains {
    if { $clock eq "*" || $clocks eq [list $clock] } {
      set group $clock
      break
    }
  }
  if { $group eq "" } {
    utl::error FLW 924 "Scan flop [$inst getName] has clocks {$clocks}, which no chain takes."
  }
  set box [$inst getBBox]
  dict lappend groups $group [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order each chain as a loop from the scan ports' edge
# Each clock's flops are cut into bands of equal count across the edge that
# holds the scan ports. A band runs away from that edge along its first half
# and back along its second, so scan_in and scan_out both end near the
# ports. West ports cut the flops into horizontal bands ordered along x,
# which suits a wide strip, and south ports into vertical bands ordered
# along y.
if { $port_side eq "west" } {
  set cut_index 2
  set run_index 1
} else {
  set cut_index 1
  set run_index 2
}
set chains {}
foreach {clock chain_count} $clock_chains {
  set flops [lsort -integer -index $cut_index [dict get $groups $clock]]
  set flop_count [llength $flops]
  set per_chain [expr { int(ceil($flop_count / double($chain_count))) }]
  puts "Scan stitch: $flop_count flops of clock $clock in $chain_count chains of at most $per_chain"
  if { $flop_count == 0 } {
    utl::error FLW 925 "No scan flop has clock $clock."
  }
  if { $per_chain > $chain_limit } {
    utl::error FLW 921 "Chains of $per_chain flops exceed the limit of $chain_limit."
  }
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set band [lrange $flops [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
    set half [expr { [llength $band] / 2 }]
    set outward [lsort -integer -index $run_index [lrange $band 0 [expr { $half - 1 }]]]
    set inward [lsort -integer -decreasing -index $run_index [lrange $band $half end]]
    set order [lmap item [concat $outward $inward] { lindex $item 0 }]

    # Keep a synchronizer's first stage off the chain end
    if { [llength $order] > 1 && [string match $sync_pattern [[lindex $order end] getName]] } {
      for { set position [expr { [llength $order] - 2 }] } { $position >= 0 } { incr position -1 } {
        if { ![string match $sync_pattern [[lindex $order $position] getName]] } {
          set last [lindex $order end]
          lset order end [lindex $order $position]
          lset order $position $last
          break
        }
      }
    }
    lappend chains $order
  }
}
set chain_count [llength $chains]

# Return a port's net, making one if the port has none
proc port_net { block name } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    utl::error FLW 922 "The design has no port $name."
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Stitch the chains
# ASAP7 scan flops have only QN, so each stage takes its predecessor's QN.
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set port_index [expr { $first_chain + $chain }]
  set previous [port_net $block "scan_in\[$port_index\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Move scan_out from its tie cell to the last stage
  set out_port [$block findBTerm "scan_out\[$port_index\]"]
  if { $out_port == "NULL" } {
    utl::error FLW 922 "The design has no port scan_out\[$port_index\]."
  }
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "Scan stitch: chain $port_index has [llength $order] flops"
}

# Place a buffer at the centre of its loads
proc place_at_centre { inst loads } {
  set x 0
  set y 0
  foreach load $loads {
    set box [$load getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set count [llength $loads]
  $inst setLocation [expr { $x / $count }] [expr { $y / $count }]
  $inst setPlacementStatus PLACED
}

# Build the scan enable tree
# One buffer drives each run of 32 consecutive stages, and one buffer a chain
# drives those. The buffers are marked dont_touch because timing-driven
# placement removes every other buffer before it starts.
set enable_net [port_net $block scan_en]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set port_index [expr { $first_chain + $chain }]
  set chain_net [odb::dbNet_create $block "scan_en_chain$port_index"]
  set chain_buffer [odb::dbInst_create $block $buffer_master "scan_en_chain${port_index}_buf"]
  [$chain_buffer findITerm A] connect $enable_net
  [$chain_buffer findITerm Y] connect $chain_net
  set segment_buffers {}
  for { set start 0 } { $start < [llength $order] } { incr start $segment_size } {
    set segment [lrange $order $start [expr { $start + $segment_size - 1 }]]
    set index [expr { $start / $segment_size }]
    set segment_net [odb::dbNet_create $block "scan_en_chain${port_index}_$index"]
    set segment_buffer [odb::dbInst_create $block $buffer_master "scan_en_chain${port_index}_${index}_buf"]
    [$segment_buffer findITerm A] connect $chain_net
    [$segment_buffer findITerm Y] connect $segment_net
    foreach inst $segment {
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $segment_net
    }
    place_at_centre $segment_buffer $segment
    $segment_buffer setDoNotTouch 1
    lappend segment_buffers $segment_buffer
  }
  place_at_centre $chain_buffer $segment_buffers
  $chain_buffer setDoNotTouch 1
}
puts "Scan stitch: scan_en drives $chain_count chain buffers"

# Put the other loads of scan_en behind a buffer of their own
# The clock gates' test enables and the memories' hold-off logic read
# scan_en too, and a port must meet logic through a buffer. A level whose
# ports get buffers of their own later leaves SCAN_ENABLE_LOGIC_BUFFER unset.
if { [info exists ::env(SCAN_ENABLE_LOGIC_BUFFER)] } {
  set others {}
  foreach iterm [$enable_net getITerms] {
    if { [$iterm isInputSignal] && ![string match scan_en_chain*_buf [[$iterm getInst] getName]] } {
      lappend others $iterm
    }
  }
  set logic_net [odb::dbNet_create $block scan_en_logic]
  set logic_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_ENABLE_LOGIC_BUFFER)] \
    scan_en_chain_logic_buf]
  [$logic_buffer findITerm A] connect $enable_net
  [$logic_buffer findITerm Y] connect $logic_net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $logic_net
  }
  place_at_centre $logic_buffer [lmap iterm $others { $iterm getInst }]
  $logic_buffer setDoNotTouch 1
  puts "Scan stitch: scan_en drives [llength $others] other loads through scan_en_chain_logic_buf"
}

# Connect the new buffers to the supplies
global_connect
