# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the group's mix and the grid
# SPARE_CELLS lists master and count pairs, without the Vt suffix.
set suffix $::env(SPARE_VT)
set mix $::env(SPARE_CELLS)
set tie_high_pins [expr { [info exists ::env(SPARE_TIE_HIGH)] ? $::env(SPARE_TIE_HIGH) : "" }]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
lassign $::env(SPARE_DENSE_PITCH) dense_x dense_y
foreach name {pitch_x pitch_y dense_x dense_y} {
  set $name [expr { round([set $name] * $dbu) }]
}

set masters {}
foreach { name count } $mix {
  set master [$db findMaster ${name}${suffix}]
  if { $master eq "NULL" } {
    utl::error FLW 960 "No cell ${name}${suffix} for the spare groups"
  }
  lappend masters $name $master $count
}
set tie_low [$db findMaster TIELOx1${suffix}]
set tie_high [$db findMaster TIEHIx1${suffix}]

# Take the group's width in one row as the room that it needs
set group_span [expr { [$tie_low getWidth] + [$tie_high getWidth] }]
foreach { name master count } $masters {
  incr group_span [expr { $count * [$master getWidth] }]
}

# Collect the row segments
# The flow has already cut the rows around every macro and its halo, so a
# point on a segment lies in the standard-cell area.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

# Find the segment under a point with room for a group
proc segment_at { x y } {
  upvar 1 segments segments group_span group_span
  foreach segment $segments {
    lassign $segment left bottom right top
    if { $y >= $bottom && $y < $top && $x >= $left && $x + $group_span <= $right } {
      return $segment
    }
  }
  return ""
}

# Place the regular grid
set points {}
for { set y [expr { [$core yMin] }] } { $y < [$core yMax] } { incr y $pitch_y } {
  for { set x [expr { [$core xMin] + $pitch_x / 2 }] } { $x < [$core xMax] } { incr x $pitch_x } {
    if { [segment_at $x $y] ne "" } {
      lappend points [list $x $y regular]
    }
  }
}
set regular_count [llength $points]

# Add a finer grid over each control block
# The box is the middle 80% of the block's registers in each direction.
foreach pattern $::env(SPARE_DENSE_PATTERNS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] } {
      set location [$inst getLocation]
      lappend xs [lindex $location 0]
      lappend ys [lindex $location 1]
    }
  }
  set count [llength $xs]
  if { $count < 10 } {
    utl::error FLW 961 "Only $count registers match the spare pattern $pattern"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set left [lindex $xs [expr { $count / 10 }]]
  set right [lindex $xs [expr { $count * 9 / 10 }]]
  set bottom [lindex $ys [expr { $count / 10 }]]
  set top [lindex $ys [expr { $count * 9 / 10 }]]
  set added 0
  for { set y [expr { $bottom + $dense_y / 2 }] } { $y <= $top } { incr y $dense_y } {
    for { set x [expr { $left + $dense_x / 2 - $group_span / 2 }] } { $x <= $right } { incr x $dense_x } {
      if { [segment_at $x $y] eq "" } {
        continue
      }
      set near 0
      foreach point $points {
        lassign $point other_x other_y
        if { abs($other_x - $x) < $dense_x / 2 && abs($other_y - $y) < $dense_y / 2 } {
          set near 1
          break
        }
      }
      if { !$near } {
        lappend points [list $x $y $pattern]
        incr added
      }
    }
  }
  puts "Spare groups over $pattern: $added in [format "%.1f %.1f %.1f %.1f um" \
    [expr { $left / double($dbu) }] [expr { $bottom / double($dbu) }] \
    [expr { $right / double($dbu) }] [expr { $top / double($dbu) }]]"
}

# Create each group, tied off, side by side from its point
# Inputs go to the group's tie-low cell, and the pins named in
# SPARE_TIE_HIGH (a flop's set and reset) to its tie-high cell. Outputs
# stay open. The gates are kept from the resizer; the flops are left free,
# because the clock tree builder stops on a dont_touch flop.
set group 0
set created 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_%02d" $group]
  set segment [segment_at $x $y]
  lassign $segment left bottom right top orient site
  set x [expr { $left + (($x - $left) / $site) * $site }]

  set cells {}
  set low [odb::dbInst_create $block $tie_low ${prefix}_tielo]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  lappend cells $low
  set high_net ""
  foreach { name master count } $masters {
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master ${prefix}_${name}_$index]
      lappend cells $inst
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } {
          continue
        }
        if { [lsearch -exact $tie_high_pins [$mterm getName]] >= 0 } {
          if { $high_net eq "" } {
            set high [odb::dbInst_create $block $tie_high ${prefix}_tiehi]
            set high_net [odb::dbNet_create $block ${prefix}_high]
            lappend cells $high
            odb::dbITerm_connect [$high findITerm H] $high_net
          }
          odb::dbITerm_connect [$inst findITerm [$mterm getName]] $high_net
        } else {
          odb::dbITerm_connect [$inst findITerm [$mterm getName]] $low_net
        }
      }
    }
  }
  odb::dbITerm_connect [$low findITerm L] $low_net

  set cursor $x
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
    set cursor [expr { $cursor + [[$inst getMaster] getWidth] }]
    incr created
  }
  incr group
}

global_connect

# Report the groups against the level's instances
set instances [llength [$block getInsts]]
puts [format "Spare cells: %d in %d groups (%d on the regular grid, %.1f um wide), %.2f%% of %d instances" \
  $created $group $regular_count [expr { $group_span / double($dbu) }] [expr { 100.0 * $created / $instances }] $instances]
