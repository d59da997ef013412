# Floorplan and scan check

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] 2_floorplan.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures [dict create]

# Record one failed item
proc fail { check message } {
  upvar #0 failures failures
  dict lappend failures $check $message
  set count [llength [dict get $failures $check]]
  if { $count <= 10 } {
    puts "FAIL $check: $message"
  } elseif { $count == 11 } {
    puts "FAIL $check: further items of this check are counted, not printed"
  }
}

proc um { value } {
  upvar 1 dbu dbu
  return [expr { $value / double($dbu) }]
}

# Collect macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] eq "CORE" } {
    lappend cells $inst
  }
}
set macros [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } $macros]
puts "Check: [llength $macros] macros, [llength $cells] standard cells"

# Check utilization over the placeable rows
# The rows are already cut around the macros and their halos, so their area
# is the placeable area.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [um [$box dx]] * [um [$box dy]] }]
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set utilization [expr { $cell_area / $row_area }]
puts [format "Check utilization: %.1f um2 of cells over %.1f um2 of rows, %.1f%%" \
  $cell_area $row_area [expr { 100 * $utilization }]]
if { $utilization > $::env(FLOORPLAN_UTIL_MAX) } {
  fail utilization [format "%.1f%% is over the limit of %.1f%%" [expr { 100 * $utilization }] \
    [expr { 100 * $::env(FLOORPLAN_UTIL_MAX) }]]
}

# Check the macro halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halo_boxes [list [$macro getName] [expr { [$box xMin] - $halo_x * $dbu }] \
    [expr { [$box yMin] - $halo_y * $dbu }] [expr { [$box xMax] + $halo_x * $dbu }] \
    [expr { [$box yMax] + $halo_y * $dbu }]]
}
# A database from global placement has no legal cell sites yet, so there
# the hard blockages over the halos stand in for the cells.
set row_bottoms [dict create]
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set legalized 1
foreach inst $cells {
  if { ![dict exists $row_bottoms [lindex [$inst getLocation] 1]] } {
    set legalized 0
    break
  }
}
set intruders 0
if { $legalized } {
  foreach inst $cells {
    set box [$inst getBBox]
    foreach halo $halo_boxes {
      lassign $halo name x0 y0 x1 y1
      if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        incr intruders
        fail halos "[$inst getName] lies in the halo of $name"
      }
    }
  }
} else {
  set core [$block getCoreArea]
  foreach halo $halo_boxes {
    lassign $halo name x0 y0 x1 y1
    set x0 [expr { max($x0, [$core xMin]) }]
    set y0 [expr { max($y0, [$core yMin]) }]
    set x1 [expr { min($x1, [$core xMax]) }]
    set y1 [expr { min($y1, [$core yMax]) }]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if { ![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 \
        && [$box yMax] >= $y1 } {
        set covered 1
      }
    }
    if { !$covered } {
      fail halos "no hard blockage covers the halo of $name"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach halo $halo_boxes {
    lassign $halo name x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      fail halos "row [$row getName] reaches into the halo of $name"
    }
  }
}
puts "Check halos: $intruders cells inside macro halos (legalized $legalized)"

# Check macro positions and orientations
# The strip stands its columns against the north core edge and the
# derivative against the south one (MACRO_EDGE). On the south edge a column
# stands on the first 2.16 um grid step above its halo, which the rows and
# the M4 tracks share.
set macro_grid 2.16
set macro_edge [expr { [info exists ::env(MACRO_EDGE)] ? $::env(MACRO_EDGE) : "north" }]
if { $macro_edge ni {north south} } {
  fail macro_position "MACRO_EDGE is $macro_edge, not north or south"
}
# Pairs are counted from the west. The west macro of each pair must show its
# pin edge east (MY) and the east macro west (R0), with a channel between them
# wide enough for rows that get taps.
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_left [$core xMin]
set track [[$tech findLayer M4] getPitch]
set channel_min [expr { ($::env(FLOORPLAN_CHANNEL_ROWS_MIN) + 2 * $halo_x) * $dbu }]
set index 0
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set name [$macro getName]
  set want [expr { $index % 2 == 0 ? "MY" : "R0" }]
  if { $orient ne $want } {
    fail macro_orientation "$name is $orient, the pair needs $want"
  }
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] \
    || [$box yMax] > [$core yMax] } {
    fail macro_position "$name is not inside the core"
  }
  if { $macro_edge eq "north" && [$core yMax] - [$box yMax] > $halo_y * $dbu } {
    fail macro_position "$name does not stand against the north core edge"
  }
  if { $macro_edge eq "south" && ([$box yMin] - [$core yMin] < $halo_y * $dbu
    || [$box yMin] - [$core yMin] > ($halo_y + $macro_grid) * $dbu) } {
    fail macro_position "$name does not stand against the south core edge"
  }
  if { ([$box xMin] - $core_left) % $site_width != 0 } {
    fail macro_position "$name is off the site grid"
  }
  if { [$box yMin] % $track != 0 } {
    fail macro_position "$name is off the M4 track grid"
  }
  if { ([$box yMin] - [$core yMin]) % $row_height != 0 } {
    fail macro_position "$name is off the row grid"
  }
  if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail macro_position "$name is [$macro getPlacementStatus], not fixed"
  }
  if { $index % 2 == 1 } {
    set west [lindex $macros [expr { $index - 1 }]]
    set gap [expr { [$box xMin] - [[$west getBBox] xMax] }]
    if { $gap < $channel_min } {
      fail macro_position [format "channel between %s and %s is %.2f um" [$west getName] $name [um $gap]]
    }
  }
  incr index
}
for { set first 0 } { $first < [llength $macros] } { incr first } {
  for { set second [expr { $first + 1 }] } { $second < [llength $macros] } { incr second } {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if { [$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin] } {
      fail macro_position "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
puts "Check macros: [llength $macros] checked"

# Check pin sides
# West pins on M4 must stay under the macros, which obstruct M4 from their
# halo up. A partition with no rows there (PIN_WEST_REGION first_column)
# puts them on M6 beside the westernmost column instead.
set die [$block getDieArea]
set lowest_macro [$die yMax]
set first_column ""
foreach macro $macros {
  set lowest_macro [expr { min($lowest_macro, [[$macro getBBox] yMin]) }]
  if { $first_column eq "" || [[$macro getBBox] xMin] < [[$first_column getBBox] xMin] } {
    set first_column $macro
  }
}
set west_region [expr { [info exists ::env(PIN_WEST_REGION)] ? $::env(PIN_WEST_REGION) : "under_macros" }]
set pin_count 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  if { [regexp {^(rx|mask)_} $name] || [regexp {^scan_(in|out)\[} $name] } {
    set want south
  } elseif { [regexp {^(tx|verdict|inst|rsp|stat)_} $name] || $name in {core_clk core_rst_n} } {
    set want north
  } elseif { $name in {scan_en test_mode} } {
    set want west
  } else {
    fail pin_sides "$name has no side in the plan"
    continue
  }
  if { [$port getFirstPinPlacementStatus] eq "NONE" || [llength [$port getBPins]] == 0 } {
    fail pin_sides "$name is not placed"
    continue
  }
  set box [$port getBBox]
  set sides {}
  if { [$box yMax] >= [$die yMax] } { lappend sides north }
  if { [$box yMin] <= [$die yMin] } { lappend sides south }
  if { [$box xMin] <= [$die xMin] } { lappend sides west }
  if { [$box xMax] >= [$die xMax] } { lappend sides east }
  if { $want ni $sides } {
    fail pin_sides "$name is on [expr { $sides eq {} ? {no edge} : $sides }], the plan puts it $want"
  } elseif { $want eq "west" && $west_region eq "under_macros" && [$box yMax] > $lowest_macro } {
    fail pin_sides "$name is beside a macro, where M4 is blocked"
  } elseif { $want eq "west" && $west_region eq "first_column" } {
    set column [$first_column getBBox]
    set layers {}
    foreach bpin [$port getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend layers [[$pin_box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if { [$box yMin] < [$column yMin] || [$box yMax] > [$column yMax] } {
      fail pin_sides "$name is not beside the first column [$first_column getName]"
    }
    if { $layers ne "M6" } {
      fail pin_sides "$name is on {$layers}, not M6 alone beside the first column"
    }
  } elseif { $want eq "west" && $west_region ni {under_macros first_column} } {
    fail pin_sides "PIN_WEST_REGION is $west_region, not under_macros or first_column"
  }
  incr pin_count
}
puts "Check pin sides: $pin_count pins checked"

# Check routing layers
foreach {variable want} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER $::env(FLOORPLAN_TOP_LAYER)] {
  if { $::env($variable) ne $want } {
    fail routing_layers "$variable is $::env($variable), the plan needs $want"
  }
}
set top_level [[$tech findLayer $::env(FLOORPLAN_TOP_LAYER)] getRoutingLevel]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
        fail routing_layers "pin [$port getName] is on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [$wire getTechLayer]
      if { [$layer getRoutingLevel] > $top_level } {
        fail routing_layers "supply [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
puts "Check routing layers: signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Tell a buffer or inverter by its pins
# Repair uses clock inverters (CKINVDC) and delay cells as buffers too, so
# any cell with one signal input and one output counts.
proc is_repeater { master } {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && [$master findMTerm CLK] eq "NULL" }]
}

# Trace the scan chains
# Port buffers may stand between a scan port and its flop, so the trace walks
# through buffers and inverters to the next SI pin or scan port.
proc scan_sinks { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach port [$net getBTerms] {
      if { [string match scan_out* [$port getName]] } {
        lappend sinks [list port $port]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend sinks [list flop $inst]
      } elseif { [is_repeater [$inst getMaster]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set chain_count $::env(SCAN_CHAINS)
set on_chain [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr { $port eq "NULL" ? "NULL" : [$port getNet] }]
  set length 0
  set clocks {}
  set last ""
  set reached {}
  while { $net ne "NULL" } {
    set next "NULL"
    foreach item [scan_sinks $net] {
      lassign $item kind sink
      if { $kind eq "port" } {
        lappend reached [$sink getName]
      } elseif { $next ne "NULL" } {
        fail scan_chains "chain $chain forks at [$net getName]"
      } else {
        set next $sink
      }
    }
    if { $next eq "NULL" } {
      break
    }
    if { [dict exists $on_chain [$next getName]] } {
      fail scan_chains "chain $chain meets [$next getName] a second time"
      break
    }
    dict set on_chain [$next getName] $chain
    incr length
    set last $next
    set clock_names [lsort -unique [lmap clock [get_property [get_pins "[$next getName]/CLK"] clocks] \
      { get_name $clock }]]
    lappend clocks {*}$clock_names
    if { [llength $clock_names] != 1 } {
      fail scan_chains "[$next getName] on chain $chain has clocks {$clock_names}"
    }
    set net [[$next findITerm QN] getNet]
  }
  if { $last eq "" || $reached ne [list "scan_out\[$chain\]"] } {
    fail scan_chains "chain $chain does not reach scan_out\[$chain\]"
  }
  if { $length > $::env(SCAN_CHAIN_MAX_FLOPS) } {
    fail scan_chains "chain $chain has $length flops, over $::env(SCAN_CHAIN_MAX_FLOPS)"
  }
  set clocks [lsort -unique $clocks]
  if { [llength $clocks] > 1 } {
    fail scan_chains "chain $chain mixes the clocks {$clocks}"
  }
  if { $last ne "" && [string match $::env(SCAN_SYNC_PATTERN) [$last getName]] } {
    fail scan_chains "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "Check scan: chain $chain has $length flops on {$clocks}"
}

# Check that every flop is on a chain
# A flop with an asynchronous reset has no scan twin and is named here too.
# Spare flops, found by their names, stay off the chains.
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [regexp {^spare_[0-9]+_} [$inst getName]] } {
    if { [[$inst getMaster] isSequential] } {
      incr spare_flops
    }
  } elseif { [$inst findITerm SI] ne "NULL" } {
    if { ![dict exists $on_chain [$inst getName]] } {
      fail scan_chains "[$inst getName] is on no chain"
    }
  } elseif { [regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master] } {
    fail scan_chains "[$inst getName] ($master) is not a scan flop"
  }
}
puts "Check scan: $spare_flops spare flops left off the chains"

# Check the scan enable tree
# The tree is followed through buffers and inverters only.
set pending [list [[$block findBTerm scan_en] getNet]]
set widest 0
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if { [is_repeater [$inst getMaster]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set widest [expr { max($widest, $loads) }]
}
puts "Check scan: the widest scan_en net has $widest loads"
if { $widest > $::env(SCAN_ENABLE_MAX_FANOUT) } {
  fail scan_enable "scan_en has a net with $widest loads, over $::env(SCAN_ENABLE_MAX_FANOUT)"
}

# Compare with the expected outcome
# CHECK_EXPECT is "pass", or the list of checks that a planted fault must trip.
set failed [lsort [dict keys $failures]]
dict for {check items} $failures {
  puts "Check $check: [llength $items] failed items"
}
if { $::env(CHECK_EXPECT) eq "pass" } {
  if { [llength $failed] > 0 } {
    utl::error FLW 940 "Floorplan check failed: $failed"
  }
  puts "Floorplan check passed"
} else {
  set expected [lsort $::env(CHECK_EXPECT)]
  if { $failed ne $expected } {
    utl::error FLW 941 "Floorplan check tripped {$failed}, the planted faults need {$expected}"
  }
  puts "Floorplan check tripped exactly the planted faults: $failed"
}
