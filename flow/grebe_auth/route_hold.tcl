# grebe_auth hold repair on the routed wires

# Find the partition inputs below the hold margin on extracted wires
# Clock pins are left to the tree. An input whose setup slack can't pay for a buffer three times over is
# left alone and reported.
proc thin_inputs { margin } {
  set found {}
  foreach inst [get_cells -filter "ref_name == auth_port"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if { [sta::is_clock $pin] } {
        continue
      }
      set hold [get_property $pin slack_min]
      if { ![string is double -strict $hold] || $hold >= $margin || abs($hold) > 1e6 } {
        continue
      }
      set setup [get_property $pin slack_max]
      if { [string is double -strict $setup] && $setup < 3 * $margin } {
        puts [format "Route hold: %s at %.1f ps hold, left, since setup has only %.1f ps" \
          [get_full_name $pin] $hold $setup]
        continue
      }
      lappend found [list $pin $hold]
    }
  }
  return $found
}

# Time the routed design
# Global route's estimate put the partitions' clock pins a few ps off the
# routed clock wires, and the ingress hold at a partition pin is thin at
# SS, so what global route's repair met may miss by a little here.
define_process_corner -ext_model_index 0 X
set margin $::env(ROUTE_HOLD_MARGIN)
set block [ord::get_db_block]

# Extract the routed wires and read them into every corner
# The timer takes extracted parasitics only from a SPEF.
proc read_routed_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/route_hold.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/route_hold.spef
  }
}

# Delay the earliest register leaves of the core clock
# Along a long band the routed trunk reaches the registers near the clock
# port well ahead of the rest, which the tree's estimate did not show. Each
# leaf net whose top registers arrive more than CLOCK_LEAF_BALANCE ps
# (0 turns this off) ahead of the median of all top registers on the
# extracted wires gets one CLOCK_LEAF_BUFFER between it and those
# registers. Hold into them is then repaired to CLOCK_LEAF_HOLD_MARGIN,
# before the partition inputs below are timed on the new clocks.
if { $::env(CLOCK_LEAF_BALANCE) > 0 } {
  read_routed_parasitics
  set arrivals {}
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival $inst]
  }
  set median [lindex [lsort -real $arrivals] [expr { [llength $arrivals] / 2 }]]
  global_route -start_incremental
  set placed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  set nets {}
  foreach name [dict keys $leaves] {
    set sinks [dict get $leaves $name]
    set mean [expr { [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks]) }]
    if { $median - $mean <= $::env(CLOCK_LEAF_BALANCE) } {
      continue
    }
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      lassign [[lindex $sink 2] getLocation] sink_x sink_y
      set x [expr { $x + $sink_x / 1000.0 / [llength $sinks] }]
      set y [expr { $y + $sink_y / 1000.0 / [llength $sinks] }]
    }
    set pins [lmap sink $sinks { lindex $sink 0 }]
    insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -load_pins $pins \
      -location [list $x $y] -buffer_name clock_leaf_delay -net_name clock_leaf_delay
    lappend nets [$block findNet $name] [sta::sta_to_db_net [[lindex $pins 0] net]]
    puts [format "Clock leaves: %s with %d registers at %.1f ps, %.1f ps ahead of the median, delayed" \
      $name [llength $sinks] $mean [expr { $median - $mean }]]
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "Clock leaves: [expr { [llength $nets] / 2 }] of [dict size $leaves] leaves delayed, median [format %.1f $median] ps"

  # Repair hold into the delayed registers on the routed wires
  # Only the new buffers may move, and their nets are routed again.
  read_routed_parasitics
  set before [lmap inst [$block getInsts] { $inst getName }]
  global_route -start_incremental
  set placed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  repair_timing -hold -hold_margin $::env(CLOCK_LEAF_HOLD_MARGIN)
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set nets {}
  foreach inst [$block getInsts] {
    if { [dict exists $known [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "Clock leaves: hold repaired with [expr { [llength [$block getInsts]] - [llength $before] }] buffers"
}

for { set round 1 } { $round <= 2 } { incr round } {
  read_routed_parasitics
  set thin [thin_inputs $margin]
  if { [llength $thin] == 0 } {
    puts "Route hold: every partition input meets $margin ps of hold"
    break
  }

  # Put one buffer before each thin input, beside the net's driver
  # Only the new cells may move in legalisation, and the changed nets lose
  # their wires so that the router draws them again.
  global_route -start_incremental
  set placed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  set nets {}
  foreach item $thin {
    lassign $item pin hold
    set net [$pin net]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set location [lmap value [[sta::sta_to_db_inst [$driver instance]] getLocation] { expr { $value / 1000.0 } }]
    insert_buffer -buffer_cell $::env(ROUTE_HOLD_BUFFER) -load_pins [list $pin] -location $location \
      -buffer_name route_hold -net_name route_hold
    puts [format "Route hold: %s at %.1f ps, buffered" [get_full_name $pin] $hold]
    lappend nets [sta::sta_to_db_net $net] [sta::sta_to_db_net [$pin net]]
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Report the result on the new wires
read_routed_parasitics
set left [thin_inputs $margin]
puts "Route hold: [llength $left] partition inputs below $margin ps after repair"
