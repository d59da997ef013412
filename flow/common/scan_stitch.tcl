# Scan stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX_FLOPS)
set sync_pattern $::env(SCAN_SYNC_PATTERN)
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set segment_size 32

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] == "NULL" || [$inst findITerm SE] == "NULL" } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 920 "Scan flop [$inst getName] is not placed."
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set flop_count [llength $flops]
set per_chain [expr { int(ceil($flop_count / double($chain_count))) }]
puts "Scan stitch: $flop_count flops in $chain_count chains of at most $per_chain"
if { $per_chain > $chain_limit } {
  utl::error FLW 921 "Chains of $per_chain flops exceed the limit of $chain_limit."
}

# Order each chain as a loop from the west edge
# Flops are cut into horizontal bands of equal count. Each band runs east
# along its lower half and back west along its upper half, so scan_in and
# scan_out both sit near the west edge where the test ports are.
set flops [lsort -integer -index 2 $flops]
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set band [lrange $flops [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
  set half [expr { [llength $band] / 2 }]
  set lower [lsort -integer -index 1 [lrange $band 0 [expr { $half - 1 }]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [lmap item [concat $lower $upper] { lindex $item 0 }]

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
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Move scan_out from its tie cell to the last stage
  set out_port [$block findBTerm "scan_out\[$chain\]"]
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
  puts "Scan stitch: chain $chain has [llength $order] flops"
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
  set chain_net [odb::dbNet_create $block "scan_en_chain$chain"]
  set chain_buffer [odb::dbInst_create $block $buffer_master "scan_en_chain${chain}_buf"]
  [$chain_buffer findITerm A] connect $enable_net
  [$chain_buffer findITerm Y] connect $chain_net
  set segment_buffers {}
  for { set start 0 } { $start < [llength $order] } { incr start $segment_size } {
    set segment [lrange $order $start [expr { $start + $segment_size - 1 }]]
    set index [expr { $start / $segment_size }]
    set segment_net [odb::dbNet_create $block "scan_en_chain${chain}_$index"]
    set segment_buffer [odb::dbInst_create $block $buffer_master "scan_en_chain${chain}_${index}_buf"]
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

# Connect the new buffers to the supplies
global_connect
