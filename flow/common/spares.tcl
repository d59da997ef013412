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

# Collect the row segments by row
# The flow has already cut the rows around every macro and its halo, so a
# point on a segment lies in the standard-cell area.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex [lsort -integer [lmap row [$block getRows] { [$row getBBox] yMin }]] 0]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr { ([$box yMin] - $row_base) / $row_height }]
  dict lappend segments $line [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
}

# Find the segment under a point with room for a group
proc segment_at { x y } {
  upvar 1 segments segments group_span group_span row_base row_base row_height row_height
  set line [expr { ($y - $row_base) / $row_height }]
  if { ![dict exists $segments $line] } {
    return ""
  }
  foreach segment [dict get $segments $line] {
    lassign $segment left right
    if { $x >= $left && $x + $group_span <= $right } {
      return $segment
    }
  }
  return ""
}

# Mark a box as taken in every row that it crosses
proc take { left bottom right top } {
  upvar 1 taken taken row_base row_base row_height row_height
  set first [expr { max(0, ($bottom - $row_base) / $row_height) }]
  set last [expr { ($top - 1 - $row_base) / $row_height }]
  for { set line $first } { $line <= $last } { incr line } {
    dict lappend taken $line [list $left $right]
  }
}

# Collect what already stands in the rows
# Tap cells and macros are fixed before global placement, and hard
# placement blockages count as taken too. Soft blockages bind global
# placement alone, so a group may stand in one. The standard cells are only
# globally placed here, so legalization later moves them clear of the
# groups.
set taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Find the free spot for a group nearest a point
# A spot lies on one row segment, starts on a site and overlaps nothing
# taken, earlier groups included. The search widens one row at a time and
# stops once a further row can only be worse.
proc free_spot { x y } {
  upvar 1 segments segments taken taken group_span group_span row_base row_base row_height row_height
  set home [expr { ($y - $row_base) / $row_height }]
  set best ""
  for { set step 0 } { $step <= 40 } { incr step } {
    if { $best ne "" && ($step - 1) * $row_height > [lindex $best 0] } {
      break
    }
    foreach line [lsort -unique -integer [list [expr { $home - $step }] [expr { $home + $step }]]] {
      if { ![dict exists $segments $line] } {
        continue
      }
      set blocked {}
      if { [dict exists $taken $line] } {
        set blocked [lsort -integer -index 0 [dict get $taken $line]]
      }
      foreach segment [dict get $segments $line] {
        lassign $segment left right bottom orient site
        set start $left
        foreach interval [concat $blocked [list [list $right $right]]] {
          lassign $interval from to
          if { $from > $start } {
            set end [expr { min($from, $right) }]
            set first [expr { $left + (($start - $left + $site - 1) / $site) * $site }]
            set last [expr { $left + (($end - $group_span - $left) / $site) * $site }]
            if { $first <= $last } {
              set target [expr { $left + (($x - $left) / $site) * $site }]
              set spot [expr { min(max($target, $first), $last) }]
              set cost [expr { abs($spot - $x) + abs($bottom - $y) }]
              if { $best eq "" || $cost < [lindex $best 0] } {
                set best [list $cost $spot $bottom $orient $line]
              }
            }
          }
          set start [expr { max($start, $to) }]
          if { $start >= $right } {
            break
          }
        }
      }
    }
  }
  return $best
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

# Create each group, tied off, side by side on the free spot nearest its point
# Each group is fixed as a whole on legal sites (FIRM, which DEF writes as
# FIXED), so that legalization moves the logic around it and never splits
# it. Inputs go to the group's tie-low
# cell, and the pins named in SPARE_TIE_HIGH (a flop's set and reset) to its
# tie-high cell. Outputs stay open. The gates are kept from the resizer,
# and the flops are left free, because the clock tree builder stops on a
# dont_touch flop.
set group 0
set created 0
set moved 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_%02d" $group]
  set spot [free_spot $x $y]
  if { $spot eq "" } {
    utl::error FLW 965 "No free row room for spare group $prefix near [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] um"
  }
  lassign $spot cost x bottom orient line
  dict lappend taken $line [list $x [expr { $x + $group_span }]]
  set moved [expr { max($moved, $cost) }]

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
    $inst setPlacementStatus FIRM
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
puts [format "Spare cells: every group fixed in one row, at most %.1f um from its grid point" [expr { $moved / double($dbu) }]]
