# Scan chains again by clock leaf

set block [ord::get_db_block]
set sync_pattern $::env(SCAN_SYNC_PATTERN)
set chain_limit $::env(SCAN_CHAIN_MAX_FLOPS)
set first_chain [expr { [info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0 }]
set clock_chains [expr { [info exists ::env(SCAN_CLOCK_CHAINS)] ? $::env(SCAN_CLOCK_CHAINS) \
  : [list * $::env(SCAN_CHAINS)] }]
set port_side [expr { [info exists ::env(SCAN_PORT_SIDE)] ? $::env(SCAN_PORT_SIDE) : "west" }]

# Return the driving iterm of a net, or nothing at a port
proc restitch_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Return a port's net
proc restitch_port_net { block name } {
  set port [$block findBTerm $name]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    utl::error FLW 930 "Scan restitch: port $name has no net."
  }
  return [$port getNet]
}

# Return the centre of an instance in microns
proc restitch_centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Return the summed distance between successive flops of a list, in microns
proc restitch_length { flops } {
  set length 0.0
  set previous ""
  foreach inst $flops {
    set centre [restitch_centre $inst]
    if { $previous ne "" } {
      set length [expr { $length + abs([lindex $centre 0] - [lindex $previous 0]) + abs([lindex $centre 1] - [lindex $previous 1]) }]
    }
    set previous $centre
  }
  return $length
}

# Move a pin or port to another net
# Port buffers and their nets are dont_touch, so the marks are lifted for
# the move and put back after it.
proc restitch_move { term net } {
  set old [$term getNet]
  set inst [expr { [string match *dbITerm* $term] ? [$term getInst] : "" }]
  set marks [list [expr { $inst ne "" && [$inst isDoNotTouch] }] [expr { $old ne "NULL" && [$old isDoNotTouch] }] \
    [$net isDoNotTouch]]
  if { $inst ne "" } {
    $inst setDoNotTouch 0
  }
  if { $old ne "NULL" } {
    $old setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $term disconnect
  $term connect $net
  if { $inst ne "" } {
    $inst setDoNotTouch [lindex $marks 0]
  }
  if { $old ne "NULL" } {
    $old setDoNotTouch [lindex $marks 1]
  }
  $net setDoNotTouch [lindex $marks 2]
}

# Tell whether an instance is a buffer of the logic, with input A and output Y
proc restitch_is_buffer { inst } {
  if { [$inst findITerm SI] ne "NULL" || [[$inst getMaster] isBlock] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" }]
}

# Find the scan flop whose SI a net feeds, through buffers
# Returns the flop and the buffers on the way, or nothing.
proc restitch_next { net } {
  set queue [list [list $net {}]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net buffers
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" && [$inst findITerm SE] ne "NULL" } {
        return [list $inst $buffers]
      }
      if { [restitch_is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL" } {
        lappend queue [list [[$inst findITerm Y] getNet] [concat $buffers [list $inst]]]
      }
    }
  }
  return ""
}

# Trace each chain that this level stitched
# A chain starts at the net that feeds its first SI pin, behind any port
# buffer, and ends at the pin or port that its last QN feeds on the way to
# scan_out. Buffers that the placement's repair put on a hop are noted, so
# that those left without a load can be removed.
set chains {}
set moved_buffers 0
set new_orders {}
set hop_buffers {}
set chain_index $first_chain
foreach {clock count} $clock_chains {
  for { set chain 0 } { $chain < $count } { incr chain } {
    set port_index $chain_index
    incr chain_index
    set net [restitch_port_net $block "scan_in\[$port_index\]"]
    set flops {}
    set head ""
    set head_buffers {}
    while { 1 } {
      set found [restitch_next $net]
      if { $found eq "" } {
        break
      }
      lassign $found next buffers
      if { $head eq "" } {
        set head [[$next findITerm SI] getNet]
        set head_buffers $buffers
      } else {
        lappend hop_buffers {*}$buffers
      }
      if { [llength $flops] > $chain_limit } {
        utl::error FLW 931 "Scan restitch: chain $port_index runs past $chain_limit flops."
      }
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    if { [llength $flops] == 0 } {
      utl::error FLW 932 "Scan restitch: chain $port_index has no flop."
    }

    # Walk back from scan_out through its buffers to the last QN net
    # The walk stops at a net that drives more than the way to scan_out,
    # such as a repair buffer that also feeds the last flop's logic, so
    # that only the scan output's own wire moves to the new last flop.
    set tail [$block findBTerm "scan_out\[$port_index\]"]
    set out_net [restitch_port_net $block "scan_out\[$port_index\]"]
    set tail_buffers {}
    while { $out_net ne $net } {
      set loads [llength [lsearch -all [lmap iterm [$out_net getITerms] { $iterm isInputSignal }] 1]]
      if { $loads + [llength [$out_net getBTerms]] > 1 } {
        break
      }
      set driver [restitch_driver $out_net]
      if { $driver eq "" || ![restitch_is_buffer [$driver getInst]] } {
        utl::error FLW 933 "Scan restitch: scan_out\[$port_index\] is not reached from the last flop of its chain."
      }
      set tail [[$driver getInst] findITerm A]
      lappend tail_buffers [$driver getInst]
      set out_net [$tail getNet]
    }
    lappend chains [list $clock $port_index $head $tail $flops $head_buffers $tail_buffers]
  }
}
set length_before [tcl::mathop::+ {*}[lmap chain $chains { restitch_length [lindex $chain 4] }]]
puts "Scan restitch: [llength $chains] chains traced, [llength $hop_buffers] buffers on their hops"

# Return the buffer, inverter or clock gate that drives a clock net, with
# the net at its clock input, or nothing at a port
proc restitch_parent { net } {
  set driver [restitch_driver $net]
  if { $driver eq "" } {
    return ""
  }
  set inst [$driver getInst]
  foreach name {A CLK} {
    set input [$inst findITerm $name]
    if { $input ne "NULL" && [$input getNet] ne "NULL" } {
      return [list $inst [$input getNet]]
    }
  }
  return ""
}

# Order a leaf's flops by nearest neighbour from a position
# The position moves on to the last flop taken.
proc restitch_nearest { flops position_name } {
  upvar 1 $position_name position
  set left [lmap inst $flops { list $inst {*}[restitch_centre $inst] }]
  if { $position eq "" } {
    set position [lrange [lindex $left 0] 1 2]
  }
  set order {}
  while { [llength $left] > 0 } {
    set best 0
    set best_distance 1e12
    set index 0
    foreach item $left {
      set distance [expr { abs([lindex $item 1] - [lindex $position 0]) + abs([lindex $item 2] - [lindex $position 1]) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    lappend order [lindex $item 0]
    set position [lrange $item 1 2]
    set left [lreplace $left $best $best]
  }
  return $order
}

# Return the mean centre of a list of flops
proc restitch_mean { flops } {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [restitch_centre $inst] inst_x inst_y
    set x [expr { $x + $inst_x / [llength $flops] }]
    set y [expr { $y + $inst_y / [llength $flops] }]
  }
  return [list $x $y]
}

# Keep a synchronizer's first stage off a chain's end
proc restitch_sync_end { part pattern } {
  if { [llength $part] > 1 && [string match $pattern [[lindex $part end] getName]] } {
    for { set index [expr { [llength $part] - 2 }] } { $index >= 0 } { incr index -1 } {
      if { ![string match $pattern [[lindex $part $index] getName]] } {
        set last [lindex $part end]
        lset part end [lindex $part $index]
        lset part $index $last
        break
      }
    }
  }
  return $part
}

# Axes of the scan ports' edge
# West ports sit along y, so a chain runs out along x and back; south ports
# sit along x, and a chain runs along y.
set cut_index [expr { $port_side eq "west" ? 1 : 0 }]
set run_index [expr { 1 - $cut_index }]

foreach {clock count} $clock_chains {
  set members [lsearch -all -inline -index 0 -exact $chains $clock]
  set flops [concat {*}[lmap chain $members { lindex $chain 4 }]]
  set per_chain [expr { int(ceil([llength $flops] / double($count))) }]
  set sinks [dict create]
  foreach inst $flops {
    dict lappend sinks [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Cut whole leaves into bands along the ports' edge
  # A leaf at a band's border is split between two chains.
  set leaf_order [lmap item [lsort -real -index 1 [lmap leaf [dict keys $sinks] {
    list $leaf [lindex [restitch_mean [dict get $sinks $leaf]] $cut_index]
  }]] { lindex $item 0 }]
  set order [concat {*}[lmap leaf $leaf_order { dict get $sinks $leaf }]]
  set parts {}
  for { set piece 0 } { $piece < $count } { incr piece } {
    set band [lrange $order [expr { $piece * $per_chain }] [expr { ($piece + 1) * $per_chain - 1 }]]
    set groups [dict create]
    foreach inst $band {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }

    # Run out along the band's first half of leaves and back along the second
    set across [lsort -real -index 1 [lmap leaf [dict keys $groups] {
      list $leaf [lindex [restitch_mean [dict get $groups $leaf]] $cut_index]
    }]]
    set outward {}
    set inward {}
    set taken 0
    foreach item $across {
      set leaf [lindex $item 0]
      if { $taken < [llength $band] / 2 } {
        lappend outward $leaf
      } else {
        lappend inward $leaf
      }
      incr taken [llength [dict get $groups $leaf]]
    }

    # Keep the leaves of one parent together within each half
    # The parents follow each other along the run, and so do each parent's
    # leaves, so most hops between leaves share the tree down to their
    # parent and keep the common path's credit for it.
    set sequence {}
    foreach half [list $outward $inward] direction {-increasing -decreasing} {
      set parents [dict create]
      foreach leaf $half {
        set up [restitch_parent [[[lindex [dict get $groups $leaf] 0] findITerm CLK] getNet]]
        set parent [expr { $up eq "" ? $leaf : [[lindex $up 1] getName] }]
        dict lappend parents $parent $leaf
      }
      set along [lsort -real $direction -index 1 [lmap parent [dict keys $parents] {
        list $parent [lindex [restitch_mean [concat {*}[lmap leaf [dict get $parents $parent] {
          dict get $groups $leaf
        }]]] $run_index]
      }]]
      foreach item $along {
        set leaves [lmap leaf [dict get $parents [lindex $item 0]] {
          list $leaf [lindex [restitch_mean [dict get $groups $leaf]] $run_index]
        }]
        lappend sequence {*}[lmap entry [lsort -real $direction -index 1 $leaves] { lindex $entry 0 }]
      }
    }
    set part {}
    set position ""
    foreach leaf $sequence {
      lappend part {*}[restitch_nearest [dict get $groups $leaf] position]
    }
    lappend parts $part
  }

  # Place each piece along the ports' edge
  set pieces {}
  foreach part $parts {
    set part [restitch_sync_end $part $sync_pattern]
    lappend pieces [list [lindex [restitch_mean $part] $cut_index] $part]
  }

  # Give the pieces to the chains in the order of their ports along the edge
  set ports {}
  foreach chain $members {
    set box [[lindex [[$block findBTerm "scan_in\[[lindex $chain 1]\]"] getBPins] 0] getBBox]
    set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend ports [list [lindex [list $port_x $port_y] $cut_index] $chain]
  }
  set ports [lsort -real -index 0 $ports]
  set pieces [lsort -real -index 0 $pieces]

  # Stitch each chain again
  # ASAP7 scan flops have only QN, so each stage takes its predecessor's QN.
  foreach port $ports piece $pieces {
    lassign [lindex $port 1] chain_clock port_index head tail old head_buffers tail_buffers
    set part [lindex $piece 1]
    set previous $head
    set leaves 0
    set last_leaf ""
    foreach inst $part {
      restitch_move [$inst findITerm SI] $previous
      set previous [[$inst findITerm QN] getNet]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if { $leaf ne $last_leaf } {
        incr leaves
        set last_leaf $leaf
      }
    }
    restitch_move $tail $previous

    # Bring the port buffers to their new first and last flop
    # Placement put them beside the flops that the chain used to start and
    # end on, which can leave a scan pin's wire running far into the block
    # and back. A buffer fixed at its pin stays.
    foreach buffers [list $head_buffers $tail_buffers] flop [list [lindex $part 0] [lindex $part end]] \
        pin_name [list "scan_in\[$port_index\]" "scan_out\[$port_index\]"] {
      set box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
      lassign [restitch_centre $flop] flop_x flop_y
      set dbu [$block getDbUnitsPerMicron]
      set x [expr { int(($flop_x * $dbu + ([$box xMin] + [$box xMax]) / 2) / 2) }]
      set y [expr { int(($flop_y * $dbu + ([$box yMin] + [$box yMax]) / 2) / 2) }]
      foreach buffer $buffers {
        if { [$buffer getPlacementStatus] eq "PLACED" && ![$buffer isDoNotTouch] } {
          $buffer setLocation $x $y
          incr moved_buffers
        }
      }
    }
    puts "Scan restitch: chain $port_index has [llength $part] flops on $leaves runs of a leaf"
    lappend new_orders $part
  }
}
puts [format "Scan restitch: flop to flop distance %.0f um before, %.0f um after" $length_before \
  [tcl::mathop::+ {*}[lmap part $new_orders { restitch_length $part }]]]

# Remove the hop buffers that no longer drive anything
# A string of them empties from its end, so the search repeats until no
# buffer is left without a load.
set names [lsort -unique [lmap inst $hop_buffers { $inst getName }]]
set removed 0
set changed 1
while { $changed } {
  set changed 0
  set kept {}
  foreach name $names {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
    if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    } else {
      lappend kept $name
    }
  }
  set names $kept
}
puts "Scan restitch: $removed buffers left without a load removed"
puts "Scan restitch: $moved_buffers port buffers moved to their chain's ends"
detailed_placement
estimate_parasitics -placement
