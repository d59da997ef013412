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
# Lanes 0 and 1 settle together in the west channel, so u_power[1] faces
# it and u_window faces the centre channel next to lane 2.
set columns {
  power0 MY
  power1 R0
  window MY
  power2 R0
  seqcnt MY
  power3 R0
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# Split the free width evenly over the three channels
# Neighbouring pairs stand back to back 0.108 um apart, because one macro's
# M4 supply bars reach its edge and the wide-metal spacing on M4 is 0.072 um.
set back_gap 0.108
set macro_width 0.0
foreach {key orient} $columns {
  set master [[dict get $macros $key] getMaster]
  set macro_width [expr { $macro_width + [$master getWidth] / double($dbu) }]
}
set channel [expr { ($core_right - $core_left - $macro_width - 2 * $back_gap) / 3.0 }]
puts "Macro channel width [format %.3f $channel] um"

# Place each column against the north core edge
# x is kept on the 0.054 um site grid, rounded away from the neighbour so
# that abutting backs never overlap. y is rounded down onto the 2.16 um grid
# from the die origin, which the rows (0.27 um) and the M4 tracks (0.048 um)
# share, so the left-edge pins sit on tracks and the bottom edge on a row
# boundary.
set site 0.054
set grid 2.16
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
  set y [expr { floor(($core_top - $height) / $grid + 1e-6) * $grid }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "Placed $key ([$inst getName]) at [format {%.3f %.3f} $x $y] $orient"
  set x [expr { $x + $width }]
  if { $index % 2 == 0 } {
    set x [expr { $x + $channel }]
  } else {
    set x [expr { $x + $back_gap }]
  }
  incr index
}

# Keep cells out of the halos
# Rows are cut around each macro later, but global placement does not read
# rows, so hard blockages hold the halos from the first placement on.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach key [dict keys $macros] {
  set box [[dict get $macros $key] getBBox]
  set x0 [expr { max([$core xMin], [$box xMin] - round($halo_x * $dbu)) }]
  set y0 [expr { max([$core yMin], [$box yMin] - round($halo_y * $dbu)) }]
  set x1 [expr { min([$core xMax], [$box xMax] + round($halo_x * $dbu)) }]
  set y1 [expr { min([$core yMax], [$box yMax] + round($halo_y * $dbu)) }]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
