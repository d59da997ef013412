# grebe_auth band stage placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the partitions' pin groups, the band above them and the banks
# Each hop starts or ends at the mean x of the partition pins that it
# serves: the install pins, the statistics and response pins, and the
# credit pin.
proc pin_centre { inst prefixes } {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach prefix $prefixes {
      if { [string match $prefix $name] } {
        set box [$iterm getBBox]
        incr sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 942 "No pin of [$inst getName] matches $prefixes"
  }
  return [expr { $sum / $count }]
}

set install_x {}
set event_x {}
set credit_x {}
set band_bottom 0
set bank_left [$core xMax]
set bank_right [$core xMin]
set bank_top [$core yMin]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $master eq "auth_port" && [regexp {u_port(\d)$} [$inst getName] -> port] } {
    dict set install_x $port [pin_centre $inst {inst_*}]
    dict set event_x $port [pin_centre $inst {rsp_* stat_valid stat_zero stat_assoc* stat_bytes*}]
    dict set credit_x $port [pin_centre $inst {stat_credit}]
    set band_bottom [expr { max($band_bottom, [$box yMax]) }]
  } elseif { $master eq "fakeram_256x128" } {
    set bank_left [expr { min($bank_left, [$box xMin]) }]
    set bank_right [expr { max($bank_right, [$box xMax]) }]
    set bank_top [expr { max($bank_top, [$box yMax]) }]
  }
}
set west_end [expr { ($bank_left + $bank_right) / 2 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_bottom [expr { $band_bottom + round(6.0 * $dbu) }]

# Give every band register and its clock gate a place along the band
# An install hop stands over its partition's install pins. The p + 1
# stages of a channel between partition p and the banks split that distance
# evenly, with the last westward stage at the banks and the last credit
# stage over the credit pin.
set hops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { ![regexp {^g_(east|west)\[(\d)\]\.u_([a-z]+)_band\.(.*)$} $name -> side port band rest] } {
    continue
  }
  if { ![regexp {stage\[(\d+)\]} $rest -> stage] } {
    set stage 0
  }
  if { $side eq "east" } {
    set target [dict get $install_x $port]
  } elseif { $band eq "credit" } {
    set step [expr { ([dict get $credit_x $port] - $west_end) / ($port + 1) }]
    set target [expr { $west_end + ($stage + 1) * $step }]
  } else {
    set step [expr { ([dict get $event_x $port] - $west_end) / ($port + 1) }]
    set target [expr { [dict get $event_x $port] - ($stage + 1) * $step }]
  }
  dict lappend hops $target [list $name $inst]
}

# Lay each hop's registers out in rows around its place
# The rows start 6 um above the partitions, which leaves the band's lower
# rows to the wires of the partitions' north pins, and stay 60 um wide. Over
# the west region they start 2 um above the banks instead, where the band is
# taller. Four free sites after each register leave M2 room for its pins,
# and hops with one place stack their rows. The legalizer then moves them
# clear of the taps, and they are fixed there.
set cluster_width [expr { round(60.0 * $dbu) }]
set register_gap [expr { 4 * [[[lindex [$block getRows] 0] getSite] getWidth] }]
set west_bottom [expr { $bank_top + round(2.0 * $dbu) }]
set next_row [dict create]
set placed 0
foreach target [lsort -integer [dict keys $hops]] {
  set members [lsort -dictionary -index 0 [dict get $hops $target]]
  set left [expr { max([$core xMin], $target - $cluster_width / 2) }]
  set key [expr { $left / $dbu }]
  set x $left
  if { [dict exists $next_row $key] } {
    set y [dict get $next_row $key]
  } elseif { $target < $bank_right } {
    set y $west_bottom
  } else {
    set y $band_bottom
  }
  foreach member $members {
    set inst [lindex $member 1]
    set width [[$inst getMaster] getWidth]
    if { $x + $width > $left + $cluster_width } {
      set x $left
      set y [expr { $y + $row_height }]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr { $x + $width + $register_gap }]
    incr placed
  }
  dict set next_row $key [expr { $y + $row_height }]
  puts "Band hop at x = [format %.1f [expr { $target / double($dbu) }]] um: [llength $members] registers"
}
if { $placed == 0 } {
  utl::error FLW 941 "No band stage register found"
}

# Legalize and fix the band registers
detailed_placement
foreach target [dict keys $hops] {
  foreach member [dict get $hops $target] {
    [lindex $member 1] setPlacementStatus FIRM
  }
}
check_placement

# Keep the band over the partitions for wires
# Logic that spreads into the band over a partition takes the horizontal
# tracks that the buses need, since the partitions close M2 to M6 below.
# Once the hop registers are fixed, a partial blockage holds the band there
# to 30% of cells in global placement and leaves the logic to the rows over
# the west region. It is taken out again after global placement, so that
# the legalizer never sees fixed cells under it.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "auth_port" } {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
    $blockage setMaxDensity $::env(BAND_DENSITY)
  }
}
puts "Band over the partitions held to $::env(BAND_DENSITY)% of cells"

# Keep the rows under the partitions for the port buffers
# Below 100, PORT_ROWS_DENSITY holds those rows to that share of cells in
# global placement too, since logic that the band turns away can crowd
# into them beside the fixed ingress buffers.
if { $::env(PORT_ROWS_DENSITY) < 100 } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "auth_port" } {
      set box [$inst getBBox]
      set blockage [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
      $blockage setMaxDensity $::env(PORT_ROWS_DENSITY)
    }
  }
  puts "Rows under the partitions held to $::env(PORT_ROWS_DENSITY)% of cells"
}
