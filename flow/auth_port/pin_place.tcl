# auth_port pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the ports by side
# Ingress comes from the port parser and the cipher block to the south, and
# the scan chains end there too, right over the top's scan pins of this
# partition. Egress, the install bus and the statistics channel go to the
# top's bus band to the north, and so do the clock and the pipelined reset.
# scan_en and test_mode enter from the west, where the top keeps its test
# and reset logic.
set sides [dict create north {} south {} west {}]
foreach port [$block getBTerms] {
  set name [$port getName]
  if { [regexp {^(rx|mask)_} $name] || [regexp {^scan_(in|out)\[} $name] } {
    dict lappend sides south $name
  } elseif { [regexp {^(tx|verdict|inst|rsp|stat)_} $name] || $name in {core_clk core_rst_n} } {
    dict lappend sides north $name
  } elseif { $name in {scan_en test_mode} } {
    dict lappend sides west $name
  } elseif { [$port getSigType] ni {POWER GROUND} } {
    utl::error FLW 930 "Port $name has no side."
  }
}

# Keep the west ports below the macros or beside the first column
# The fakeram columns obstruct M4 from their halo to the north edge, so on
# M4 the west pins stay within the rows under the macros. A partition with
# no rows there takes them on M6 beside the westernmost column.
set macro_bottom [[$block getDieArea] yMax]
set first_column ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_bottom [expr { min($macro_bottom, [[$inst getBBox] yMin]) }]
    if { $first_column eq "" || [[$inst getBBox] xMin] < [[$first_column getBBox] xMin] } {
      set first_column $inst
    }
  }
}
if { $::env(PIN_WEST_REGION) eq "under_macros" } {
  set west_top [expr { $macro_bottom / double($dbu) - 2.0 }]
  set west_bottom [expr { [[$block getCoreArea] yMin] / double($dbu) }]
} elseif { $::env(PIN_WEST_REGION) eq "first_column" } {
  set west_top [expr { [[$first_column getBBox] yMax] / double($dbu) }]
  set west_bottom [expr { [[$first_column getBBox] yMin] / double($dbu) }]
} else {
  utl::error FLW 936 "PIN_WEST_REGION is $::env(PIN_WEST_REGION), not under_macros or first_column."
}

# Constrain the sides
set_io_pin_constraint -pin_names [dict get $sides south] -region bottom:*
set_io_pin_constraint -pin_names [dict get $sides north] -region top:*
set_io_pin_constraint -pin_names [dict get $sides west] \
  -region left:[format %.3f $west_bottom]-[format %.3f $west_top]
# Close the edge in front of the macros
# Where a macro stands within 5 um of the north or south edge, the rows
# beside it are too thin to reach a pin, and M3 is blocked by the macro, so
# its span of that edge takes no pin. The pins then fill the channels.
if { $::env(PIN_OVER_MACROS) eq "excluded" } {
  set die [$block getDieArea]
  set excludes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set span [format {%.3f-%.3f} [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
    if { [$box yMin] - [$die yMin] <= 5 * $dbu } {
      lappend excludes -exclude bottom:$span
    }
    if { [$die yMax] - [$box yMax] <= 5 * $dbu } {
      lappend excludes -exclude top:$span
    }
  }
  set pin_args [expr { [info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : "" }]
  set ::env(PLACE_PINS_ARGS) [concat $pin_args $excludes]
  puts "Pin spans closed: [expr { [llength $excludes] / 2 }]"
} elseif { $::env(PIN_OVER_MACROS) ne "allowed" } {
  utl::error FLW 937 "PIN_OVER_MACROS is $::env(PIN_OVER_MACROS), not allowed or excluded."
}

puts "Pin sides: [llength [dict get $sides north]] north,\
  [llength [dict get $sides south]] south, [llength [dict get $sides west]] west"
