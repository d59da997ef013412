# grebe_auth strip floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# Find the partitions and the statistics banks
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "auth_port" } {
    lappend partitions [list [$inst getName] $inst]
  } elseif { $master eq "fakeram_256x128" } {
    lappend banks [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] { lindex $entry 1 }]
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
if { [llength $partitions] != 4 || [llength $banks] != 4 } {
  utl::error FLW 901 "Expected 4 partitions and 4 statistics banks, found\
    [llength $partitions] and [llength $banks]"
}

# Read the block sizes from their LEF
set port_master [[lindex $partitions 0] getMaster]
set port_width [expr { [$port_master getWidth] / double($dbu) }]
set port_height [expr { [$port_master getHeight] / double($dbu) }]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr { [$bank_master getWidth] / double($dbu) }]
set bank_height [expr { [$bank_master getHeight] / double($dbu) }]
puts "Partition [format {%.3f x %.3f} $port_width $port_height] um,\
  bank [format {%.3f x %.3f} $bank_width $bank_height] um"

# Set the strip budget
# Partition channels carry no bus, so they stay narrow and leave the width
# to the west region. The band must hold about 230 wires where it meets the
# west region (install bus, four statistics channels and credits), and
# 10 um of M4 and M6 give about 270 tracks after the router's reserve.
set port_channel 4.32
set east_margin 0.54
set band_min 10.0
set track_grid 0.192
# Leave four rows under the partitions for the buffers of their south
# ports, which need that many where the ingress pins stand closer than a
# buffer is wide.
set buffer_rows 4
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set port_bottom [expr { $core_bottom + $buffer_rows * $row_height + $::env(MACRO_ROWS_HALO_Y) }]
set port_bottom [expr { ceil($port_bottom / $track_grid) * $track_grid }]
set band_height [expr { $core_top - $port_bottom - $port_height }]
if { $band_height < $band_min } {
  utl::error FLW 902 "Bus band is [format %.2f $band_height] um, under $band_min um:\
    the partition is too tall for the strip"
}

# Place the partitions along the south edge
# Partition 3 is flush with the east margin and the others follow westward,
# all R0, so the rx and mask pins face the south edge. Each corner sits on
# a 0.192 um grid, common to the M4 to M7 tracks, so that the partition's
# pins land on the top's tracks. PARTITION_GRID_X sets the grid of the left
# edges, which must also hold the M3 pitch of 0.036 um where the partition
# has M3 pins.
set snap [expr { round($::env(PARTITION_GRID_X) * $dbu) }]
set x [expr { $core_right - $east_margin - $port_width }]
set port_boxes {}
for { set index 3 } { $index >= 0 } { incr index -1 } {
  set inst [lindex $partitions $index]
  set left [expr { (round($x * $dbu) / $snap) * $snap }]
  $inst setOrient R0
  $inst setLocation $left [expr { round($port_bottom * $dbu) }]
  $inst setPlacementStatus FIRM
  set port_boxes [linsert $port_boxes 0 [list [expr { $left / double($dbu) }] \
    [expr { $left / double($dbu) + $port_width }]]]
  puts "[$inst getName]: x = [format %.3f [expr { $left / double($dbu) }]] um"
  set x [expr { $left / double($dbu) - $port_channel - $port_width }]
}
set west_right [expr { [lindex $port_boxes 0 0] - $port_channel }]
puts "Bus band [format %.2f $band_height] um, west region\
  [format %.2f [expr { $west_right - $core_left }]] um wide"

# Size the bank pair channels
# A pair channel holds the read-modify-write logic and the hold buffers of
# its two banks, about 360 um2 at the clock tree stage, which needs 6 um of
# rows inside the row halos at the placement density. Rows that short still
# get a tap at each end, because the end caps are tap cells. A logic column
# of LOGIC_COLUMN um at the west edge comes off the west region first.
set pair_rows_min 6.0
set logic_column $::env(LOGIC_COLUMN)
set bank_total [expr { 4 * $bank_width }]
set pair_channel [expr { ($west_right - $core_left - $logic_column - $bank_total - 1.08) / 2.0 }]
set pair_rows [expr { $pair_channel - 2 * $::env(MACRO_ROWS_HALO_X) }]
if { $pair_rows < $pair_rows_min } {
  utl::error FLW 903 "Bank pair channel is [format %.2f $pair_channel] um with\
    [format %.2f $pair_rows] um of rows, under $pair_rows_min um"
}

# Place the statistics banks in the west region
# The banks of each pair face their pin edges across a logic channel. The
# first bank of a pair is mirrored, so that its pins, which sit on the
# macro's left edge, face east. The bottoms sit on a 2.16 um grid, common to
# the rows and the M4 tracks, so the fakeram pins land on tracks and the
# macro edge on a row boundary.
# The banks' tops stand two grid steps under the partitions' tops, so the
# rows under the banks, close to the lower bump row, take the arbiter, the
# install engine and the crossing, and the band over the west region is
# 4.32 um taller where all its wires arrive.
set bank_grid 2.16
set bank_bottom [expr { $port_bottom + $port_height - $bank_height - 2 * $bank_grid }]
set bank_y [expr { round(floor($bank_bottom / $bank_grid) * $bank_grid * $dbu) }]
set site [expr { round(0.054 * $dbu) }]
set x [expr { $core_left + $logic_column }]
foreach index {0 1 2 3} orient {MY R0 MY R0} {
  set inst [lindex $banks $index]
  set left [expr { ((round($x * $dbu) - [$core xMin]) / $site) * $site + [$core xMin] }]
  $inst setOrient $orient
  $inst setLocation $left $bank_y
  $inst setPlacementStatus FIRM
  puts "[$inst getName]: $orient at x = [format %.3f [expr { $left / double($dbu) }]] um"
  if { $index % 2 == 0 } {
    set x [expr { $left / double($dbu) + $bank_width + $pair_channel }]
  } else {
    set x [expr { $left / double($dbu) + $bank_width + 1.08 }]
  }
}
puts "Bank pair channels [format %.2f $pair_channel] um"

# Swap the flops for scan flops
source $::env(COMMON_DIR)/scan_swap.tcl
