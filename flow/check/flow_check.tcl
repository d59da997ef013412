# Flow check after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set failures {}

# Read the constraints as written
# Each object query is wrapped, so that a constraint whose pattern matches
# nothing is named here instead of being dropped with a warning.
set empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::flow_check_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set result [uplevel 1 [list ::flow_check_QUERY {*}$args]]
    if { [llength $result] == 0 } {
      lappend ::empty_queries "QUERY $args"
    }
    return $result
  }]
}
read_sdc $::env(SDC_SOURCE)
foreach query $queries {
  rename ::$query {}
  rename ::flow_check_$query ::$query
}
foreach query $empty_queries {
  lappend failures [list constraints "matches nothing: $query"]
}
puts "Flow check: [llength $empty_queries] constraints match nothing"

# Check that every endpoint is constrained
# check_setup prints nothing on a clean design, so any line it writes fails.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*$}]
close $channel

# Leave out the spare flops, whose clock pins are tied low
# Their count comes off the warning that lists them, which goes when no
# other pin is left under it.
set spare_lines [lsearch -all -inline -regexp $lines {^\s*spare_[0-9]+_\S+/CLK\s*$}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*spare_[0-9]+_\S+/CLK\s*$}]
set index [lsearch -regexp $lines {There are [0-9]+ unclocked register/latch pins}]
if { $index >= 0 } {
  regexp {There are ([0-9]+) unclocked} [lindex $lines $index] -> unclocked
  set unclocked [expr { $unclocked - [llength $spare_lines] }]
  if { $unclocked == 0 } {
    set lines [lreplace $lines $index $index]
  } else {
    lset lines $index "Warning: There are $unclocked unclocked register/latch pins, spare flops left out."
  }
}
puts "Flow check: [llength $spare_lines] spare flop clock pins left out of the unclocked pins"
foreach line [lrange $lines 0 19] {
  lappend failures [list endpoints [string trim $line]]
}
puts "Flow check: check_setup wrote [llength $lines] lines to $report"

# Check the macros
# Legal means placed and fixed, inside the core, on the manufacturing grid,
# and clear of every other macro.
set core [$block getCoreArea]
set grid [expr { round([[[ord::get_db] getTech] getManufacturingGrid]) }]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : "" } }] ""]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures [list macros "$name is [$macro getPlacementStatus]"]
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax] } {
    lappend failures [list macros "$name is outside the core"]
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures [list macros "$name is off the manufacturing grid"]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $macro && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] \
      && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
      lappend failures [list macros "$name overlaps [$other getName]"]
    }
  }
}
puts "Flow check: [llength $macros] macros checked"

# Check the supplies
# Every supply pin must be on a supply net, and each supply net's grid must be
# one connected piece that reaches the macro pins.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        incr loose
        if { $loose <= 10 } {
          lappend failures [list supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"]
        }
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    lappend failures [list supplies "$net_name is missing"]
  } elseif { [catch { check_power_grid -net $net_name -floorplanning } connected] || !$connected } {
    lappend failures [list supplies "$net_name is not connected: $connected"]
  }
}
puts "Flow check: $loose supply pins off their nets"

# Compare with the expected outcome
# CHECK_EXPECT is "pass", or the list of checks that a planted fault must trip.
foreach failure $failures {
  puts "FAIL [lindex $failure 0]: [lindex $failure 1]"
}
set failed [lsort -unique [lmap failure $failures { lindex $failure 0 }]]
if { $::env(CHECK_EXPECT) eq "pass" } {
  if { [llength $failed] > 0 } {
    utl::error FLW 950 "Flow check failed: $failed"
  }
  puts "Flow check passed"
} else {
  set expected [lsort $::env(CHECK_EXPECT)]
  if { $failed ne $expected } {
    utl::error FLW 951 "Flow check tripped {$failed}, the planted faults need {$expected}"
  }
  puts "Flow check tripped exactly the planted faults: $failed"
}
