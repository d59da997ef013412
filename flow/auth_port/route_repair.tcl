# auth_port repair of the router's last markers

# Read the cells that the router's last markers name
proc marker_cells { report } {
  set cells {}
  if { ![file exists $report] } {
    return $cells
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
      lappend cells [string map {\\ {}} $name]
    }
  }
  close $channel
  return [lsort -unique $cells]
}

# Move each named cell and route its nets again
# The router can leave a few markers at a pin that it cannot reach past a
# fixed shape. The cell moves a few sites, and only the cells within 3 um of
# it may make room, so that nothing travels far. Every cell that moved has
# its wires taken up, and the router routes those nets again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSpacing]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for { set round 1 } { $round <= 3 } { incr round } {
  set cells {}
  foreach name [marker_cells $report] {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" } {
      lappend cells $inst
    }
  }
  if { [llength $cells] == 0 } {
    puts "Route repair: no marker names a movable cell"
    break
  }
  puts "Route repair round $round: moving [join [lmap inst $cells { $inst getName }] {, }]"

  global_route -start_incremental
  set placed [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr { [$inst getPlacementStatus] eq "PLACED" ? $inst : "" }
  }] ""]
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  set free {}
  foreach cell $cells {
    lassign [$cell getLocation] cell_x cell_y
    foreach inst $placed {
      lassign [$inst getLocation] x y
      if { abs($x - $cell_x) <= 3 * $dbu && abs($y - $cell_y) <= 3 * $dbu } {
        $inst setPlacementStatus PLACED
        lappend free [list $inst $x $y]
      }
    }
    $cell setLocation [expr { $cell_x + 4 * $site * $round }] $cell_y
  }
  detailed_placement
  set moved 0
  foreach item $free {
    lassign $item inst x y
    if { [$inst getLocation] ne [list $x $y] } {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  puts "Route repair round $round: $moved cells moved, their nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
}
