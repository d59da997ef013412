# auth_port macro placement

# Find the six memories by instance name
set block [ord::get_db_block]
set macros [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {u_power\W*(\d+)} $name -> lane] } {
    dict set macros power$lane $inst
  } elseif { [string match *u_window* $name] } {
    dict set macros window $inst
  } elseif { [string match *u_seqcnt* $name] } {
    dict set macros seqcnt $inst
  } else {
    utl::error FLW 901 "Macro $name belongs to no planned column."
  }
}
foreach key {power0 power1 power2 power3 window seqcnt} {
  if { ![dict exists $macros $key] } {
    utl::error FLW 902 "No macro found for $key."
  }
}

# Columns from west to east
# Each pair faces its pins into the channel between its two macros: the west
# macro of a pair is mirrored (MY) so that its left-edge pins face east.
set columns $::env(MACRO_COLUMNS)
if { [lsort [dict keys $columns]] ne [lsort [dict keys $macros]] } {
  utl::error FLW 903 "MACRO_COLUMNS names {[dict keys $columns]}, the netlist has {[dict keys $macros]}."
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# Split the free width over the three channels by MACRO_CHANNEL_SHARES
# Neighbouring pairs stand back to back 0.108 um apart, because one macro's
# M4 supply bars reach its edge and the wide-metal spacing on M4 is 0.072 um.
set back_gap 0.108
set macro_width 0.0
foreach {key orient} $columns {
  set master [[dict get $macros $key] getMaster]
  set macro_width [expr { $macro_width + [$master getWidth] / double($dbu) }]
}
set shares $::env(MACRO_CHANNEL_SHARES)
if { [llength $shares] != 3 } {
  utl::error FLW 904 "MACRO_CHANNEL_SHARES needs three shares, one a channel."
}
set share_sum [tcl::mathop::+ {*}$shares]
set channels [lmap share $shares {
  expr { ($core_right - $core_left - $macro_width - 2 * $back_gap) * $share / $share_sum }
}]
puts "Macro channel widths [join [lmap channel $channels { format %.3f $channel }] {, }] um"

# Place each column against the core edge named by MACRO_EDGE
# x is kept on the 0.054 um site grid, rounded away from the neighbour so
# that abutting backs never overlap. y is kept on the 2.16 um grid from the
# die origin, which the rows (0.27 um) and the M4 tracks (0.048 um) share,
# so the left-edge pins sit on tracks and the bottom edge on a row boundary.
# Against the north edge a column is rounded down to stay inside the core.
# Against the south edge it is rounded up from the core bottom and its halo,
# which leaves no rows under it, and the rows over a short macro open into
# its channel.
set site 0.054
set grid 2.16
set edge $::env(MACRO_EDGE)
if { $edge ni {north south} } {
  utl::error FLW 905 "MACRO_EDGE is $edge, not north or south."
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set x $core_left
set index 0
foreach {key orient} $columns {
  set inst [dict get $macros $key]
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  if { $index == 5 } {
    set x [expr { floor(($core_right - $width) / $site + 1e-6) * $site }]
  } else {
    set x [expr { ceil($x / $site - 1e-6) * $site }]
  }
  if { $edge eq "north" } {
    set y [expr { floor(($core_top - $height) / $grid + 1e-6) * $grid }]
  } else {
    set y [expr { ceil(($core_bottom + $halo_y) / $grid - 1e-6) * $grid }]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "Placed $key ([$inst getName]) at [format {%.3f %.3f} $x $y] $orient"
  set x [expr { $x + $width }]
  if { $index % 2 == 0 } {
    set x [expr { $x + [lindex $channels [expr { $index / 2 }]] }]
  } else {
    set x [expr { $x + $back_gap }]
  }
  incr index
}

# Keep cells out of the halos
# Rows are cut around each macro later, but global placement does not read
# rows, so hard blockages hold the halos from the first placement on.
foreach key [dict keys $macros] {
  set box [[dict get $macros $key] getBBox]
  set x0 [expr { max([$core xMin], [$box xMin] - round($halo_x * $dbu)) }]
  set y0 [expr { max([$core yMin], [$box yMin] - round($halo_y * $dbu)) }]
  set x1 [expr { min([$core xMax], [$box xMax] + round($halo_x * $dbu)) }]
  set y1 [expr { min([$core yMax], [$box yMax] + round($halo_y * $dbu)) }]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
