# auth_port channel report

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the unit of a cell
# The synthesized netlist keeps register names but not those of the logic
# between them, so a register's unit comes from its name and a logic cell
# takes the unit of the registers that it feeds. A cell that feeds two units
# is shared, and one that feeds no named register is counted apart.
proc unit_of_name { name } {
  if { [regexp {g_lane\\\[(\d)} $name -> lane] } {
    return lane$lane
  }
  if { [regexp {^(u_[a-z]+)} $name -> unit] } {
    return $unit
  }
  return ""
}

set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![$master isSequential] } {
    continue
  }
  set unit [unit_of_name [$inst getName]]
  if { $unit ne "" } {
    dict lappend registers $unit $inst
  }
}
set owner [dict create]
dict for {unit starts} $registers {
  set seen [dict create]
  foreach inst $starts {
    dict set seen [$inst getName] 1
  }
  set pending $starts
  while { [llength $pending] > 0 } {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if { ![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] } {
          continue
        }
        set name [$source getName]
        if { ![dict exists $seen $name] } {
          dict set seen $name 1
          lappend pending $source
        }
      }
    }
  }
  foreach name [dict keys $seen] {
    if { [dict exists $owner $name] && [dict get $owner $name] ne $unit } {
      dict set owner $name shared
    } else {
      dict set owner $name $unit
    }
  }
}

# Find the channels between the facing macros
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set columns [lsort -integer -index 0 $columns]
if { [llength $columns] != 6 } {
  utl::error FLW 970 "Found [llength $columns] macros, the partition has 6."
}
set channels {}
foreach pair {{0 1} {2 3} {4 5}} {
  lassign $pair west east
  lappend channels [list [lindex $columns $west 1] [lindex $columns $east 0]]
}

# Sum the cell area of each unit by channel
# A cell belongs to the channel whose centre line is nearest, so the rows
# beside a short macro count with its own channel.
set area [dict create]
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  set name [$inst getName]
  set unit [expr { [dict exists $owner $name] ? [dict get $owner $name] : "other" }]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set best 0
  for { set index 1 } { $index < 3 } { incr index } {
    lassign [lindex $channels $index] x0 x1
    lassign [lindex $channels $best] b0 b1
    if { abs($x - ($x0 + $x1) / 2) < abs($x - ($b0 + $b1) / 2) } {
      set best $index
    }
  }
  set key "$unit [expr { $best + 1 }]"
  set sum [expr { [dict exists $area $key] ? [dict get $area $key] : 0.0 }]
  dict set area $key [expr { $sum + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { $unit ni $units } {
    lappend units $unit
  }
}
puts [format "Channels: %-8s %9s %9s %9s" unit "1 (um2)" "2 (um2)" "3 (um2)"]
set totals {0.0 0.0 0.0}
foreach unit [lsort $units] {
  set row {}
  for { set channel 1 } { $channel <= 3 } { incr channel } {
    set value [expr { [dict exists $area "$unit $channel"] ? [dict get $area "$unit $channel"] : 0.0 }]
    lappend row [format %9.1f $value]
    lset totals [expr { $channel - 1 }] [expr { [lindex $totals [expr { $channel - 1 }]] + $value }]
  }
  puts [format "Channels: %-8s %s" $unit [join $row " "]]
}
puts [format "Channels: %-8s %s" total [join [lmap value $totals { format %9.1f $value }] " "]]

# Count the nets that cross each pair of macro backs
# A net crosses where it has pins on both sides of the gap between two
# pairs, so it must pass over both backs.
foreach gap {{1 2} {3 4}} {
  lassign $gap west east
  set line [expr { ([lindex $columns $west 1] + [lindex $columns $east 0]) / 2 }]
  set crossing 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set sides {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        dict set sides [expr { $x < $line }] 1
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      dict set sides [expr { [$box xMin] < $line }] 1
    }
    if { [dict size $sides] == 2 } {
      incr crossing
    }
  }
  puts [format "Channels: %d nets cross the backs at x = %.2f um" $crossing [expr { $line / double($dbu) }]]
}
