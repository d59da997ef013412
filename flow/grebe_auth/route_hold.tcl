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
# The timer takes extracted parasitics only from a SPEF. With
# ROUTE_OPEN_EXTRACTION = 1 the open tool extracts a DEF of the session
# (clock_extract.tcl), because the session's own extraction put the long
# clock trunk of the narrow top up to 15.8 ps early at SS against
# sign-off's, which the open tool's matches.
set ::route_hold_dir [file dirname [file normalize [info script]]]
proc read_routed_parasitics {} {
  if { $::env(ROUTE_OPEN_EXTRACTION) } {
    write_def $::env(RESULTS_DIR)/route_hold.def
    exec env EXTRACT_DEF=$::env(RESULTS_DIR)/route_hold.def EXTRACT_SPEF=$::env(RESULTS_DIR)/route_hold.spef \
      openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::route_hold_dir/clock_extract.tcl \
      >& $::env(LOG_DIR)/5_2_route_extract.log
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/route_hold.spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/route_hold.spef
  }
}

# Delay the earliest register leaves of the core clock
# Along a long band the routed trunk reaches the registers near the clock
# port well ahead of those at the far ends, which the tree's estimate did
# not show. The latest top register sets the band: a leaf net with a
# register more than CLOCK_LEAF_BALANCE ps (slow late, fast early; 0 turns
# this off) ahead of the latest at either corner gets one CLOCK_LEAF_BUFFER
# between it and its registers. Hold into them is then repaired to
# CLOCK_LEAF_HOLD_MARGIN, before the partition inputs below are timed on
# the new clocks.
lassign $::env(CLOCK_LEAF_BALANCE) slow_band fast_band
if { $slow_band > 0 } {
  read_routed_parasitics
  set leaves [dict create]
  set slow_latest -1e9
  set fast_latest -1e9
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    set slow_latest [expr { max($slow_latest, $slow) }]
    set fast_latest [expr { max($fast_latest, $fast) }]
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin $slow $fast $inst]
  }
  puts [format "Clock leaves: latest top register at %.1f ps (slow), %.1f ps (fast)" $slow_latest $fast_latest]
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
    set slow_lead [expr { $slow_latest - [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 1 }]] }]
    set fast_lead [expr { $fast_latest - [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 2 }]] }]
    if { $slow_lead <= $slow_band && $fast_lead <= $fast_band } {
      continue
    }
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      lassign [[lindex $sink 3] getLocation] sink_x sink_y
      set x [expr { $x + $sink_x / 1000.0 / [llength $sinks] }]
      set y [expr { $y + $sink_y / 1000.0 / [llength $sinks] }]
    }
    set pins [lmap sink $sinks { lindex $sink 0 }]
    insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -load_pins $pins \
      -location [list $x $y] -buffer_name clock_leaf_delay -net_name clock_leaf_delay
    lappend nets [$block findNet $name] [sta::sta_to_db_net [[lindex $pins 0] net]]
    puts [format "Clock leaves: %s with %d registers, %.1f ps (slow) and %.1f ps (fast) ahead of the latest, delayed" \
      $name [llength $sinks] $slow_lead $fast_lead]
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
  puts "Clock leaves: [expr { [llength $nets] / 2 }] of [dict size $leaves] leaves delayed"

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
    # The ingress wires were kept out of the repairs on estimated wires,
    # and here on routed wires they may take a buffer.
    [sta::sta_to_db_net $net] setDoNotTouch 0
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

# Repair setup on the routed wires
# Global route's estimate leads the long nets along the band round the
# partitions, and its repair of setup is taken back where it costs hold
# slack. A path across the whole band, such as the core reset into the far
# band stages, can then miss on the routed wires. Cells are sized and
# buffered in place, legalisation moves only what overlaps, and every net
# of a changed or moved cell is routed again. ROUTE_SETUP_MARGIN = 0 turns
# this off.
if { $::env(ROUTE_SETUP_MARGIN) > 0 } {
  read_routed_parasitics
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(CLOCK_LEAF_HOLD_MARGIN) \
    -skip_cell_moves -verbose
  detailed_placement
  set nets {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "Route setup: $changed cells sized, added or moved, [llength $nets] nets routed again"
}

# Report the result on the new wires
read_routed_parasitics
set left [thin_inputs $margin]
puts "Route hold: [llength $left] partition inputs below $margin ps after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
