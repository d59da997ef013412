# grebe_auth bump map

# List the bumps over the die
# Bumps sit on a 50 um grid from (25, 25). Each row alternates VDD and VSS
# from VDD and the rows match, so every bump column carries one rail.
set bump_pitch 50.0
set bump_first 25.0
set bump_pad 16.0

set die [[ord::get_db_block] getDieArea]
set die_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr { [$die dx] / double($die_dbu) }]
set die_height [expr { [$die dy] / double($die_dbu) }]

set bump_columns {}
set bumps {}
for { set column 0 } { $bump_first + $column * $bump_pitch < $die_width } { incr column } {
  set bump_x [expr { $bump_first + $column * $bump_pitch }]
  set bump_net [expr { $column % 2 == 0 ? "VDD" : "VSS" }]
  lappend bump_columns [list $bump_net $bump_x]
  for { set row 0 } { $bump_first + $row * $bump_pitch < $die_height } { incr row } {
    lappend bumps [list $bump_net $bump_x [expr { $bump_first + $row * $bump_pitch }]]
  }
}
puts "Bump map: [llength $bump_columns] columns, [llength $bumps] bumps"
