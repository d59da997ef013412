# auth_port power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# The M6 straps are the partition's supply pins, where the top lands its M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# Add rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add base straps
set strap_pitch 4.32
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.08

# Find the lane channels
# A channel is the gap between the two facing macros of a pair, so it is
# read from the placed macros rather than from fixed numbers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
      [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}
set macro_boxes [lsort -real -index 0 $macro_boxes]
set lane_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 2 }]]
set lane_top [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 3 }]]

# Double the M5 straps over each channel
# The extra straps sit half a pitch off the base ones, which halves the pitch
# over the XOR arrays and the clock buffers of the lanes. A short macro
# (u_seqcnt) leaves rows under or over it that open into its channel, and
# logic of the channel stands there, so the doubled straps reach across that
# macro to its far edge.
for { set index 0 } { $index + 1 < [llength $macro_boxes] } { incr index 2 } {
  set channel_left [lindex $macro_boxes $index 1]
  if { [lindex $macro_boxes $index 2] > $lane_bottom + 0.01 } {
    set channel_left [lindex $macro_boxes $index 0]
  }
  set channel_right [lindex $macro_boxes [expr { $index + 1 }] 0]
  if { [lindex $macro_boxes [expr { $index + 1 }] 3] < $lane_top - 0.01 } {
    set channel_right [lindex $macro_boxes [expr { $index + 1 }] 1]
  }
  set first [expr { ceil(($channel_left - $core_left - 1.08 - $strap_pitch / 2) / $strap_pitch) }]
  set offset [expr { 1.08 + $strap_pitch / 2 + $first * $strap_pitch }]
  set count [expr { int(floor(($channel_right - $core_left - $offset) / $strap_pitch)) + 1 }]
  puts "Channel [format {%.2f-%.2f} $channel_left $channel_right]: $count extra M5 straps"
  if { $count > 0 } {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
      -offset [format %.3f $offset] -number_of_straps $count
  }
}

# Double the M6 straps over the lanes
# Where the lanes stand beside macros that reach down to the core bottom,
# the east-west M6 straps also cross every macro, and the signals between
# the channels have only M6 there, so PDN_LANE_M6 single leaves them at
# the base pitch.
if { $::env(PDN_LANE_M6) eq "double" } {
  set first [expr { ceil(($lane_bottom - $core_bottom - 1.08 - $strap_pitch / 2) / $strap_pitch) }]
  set offset [expr { 1.08 + $strap_pitch / 2 + $first * $strap_pitch }]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset [format %.3f $offset]
} elseif { $::env(PDN_LANE_M6) ne "single" } {
  utl::error FLW 960 "PDN_LANE_M6 is $::env(PDN_LANE_M6), not double or single."
}

# Connect the core layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Define the memory grid
# The fakeram supply pins are M4 bars across the macro, so M5 straps over the
# macro pick them up and carry them to the M6 straps.
define_pdn_grid -name memory -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -halo {1.5 2.0 1.5 2.0} -grid_over_boundary
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
