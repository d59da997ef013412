# Broken narrow-slot auth_port floorplan

# Each fault trips a rule that only the derivative's floorplan has, and the
# check-auth_port_narrow-bad target expects exactly halos, macro_position
# and pin_sides, since the lowered column also meets the rows under it.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lower the first column one 2.16 um step into its halo's room on the south edge
set first ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ($first eq "" || [[$inst getBBox] xMin] < [[$first getBBox] xMin]) } {
    set first $inst
  }
}
set box [$first getBBox]
$first setPlacementStatus PLACED
place_macro -macro_name [$first getName] -orientation [$first getOrient] \
  -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) - 2.16 }]]
$first setPlacementStatus FIRM
puts "Fault: [$first getName] lowered by 2.16 um"

# Put scan_en on M4 at its place beside the first column
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set y [expr { [[$pin getBBox] yCenter] / double($dbu) }]
place_pin -pin_name scan_en -layer M4 -location [list 0.0 $y] -pin_size {0.6 0.024}
puts "Fault: scan_en on M4"

write_db $::env(BAD_ODB_FILE)
