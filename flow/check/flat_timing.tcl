# Flat timing through the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]
set instances $::env(PORT_INSTANCES)
set label "$level $mode $corner"

# Name the part of the design that holds a pin
# Alone, the top sees its partitions as cells, whose pins are the views'.
proc pin_part { name } {
  global level instances
  set head [lindex [split $name /] 0]
  if { $level eq "port" } {
    return port
  } elseif { $head ni $instances } {
    return top
  } elseif { $level eq "top" } {
    return view
  }
  return $head
}

# Name where a path starts, ports by their bus
proc start_part { pin } {
  set name [get_full_name $pin]
  if { [string first / $name] < 0 && [llength [get_ports -quiet $name]] > 0 } {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  return [pin_part $name]
}

# List the unconstrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set counted 0
foreach line [split $text \n] {
  if { [regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> counted] } {
    continue
  }
  if { [regexp {^\s+(\S+)$} $line -> name] } {
    lappend unconstrained $name
  } elseif { [string trim $line] ne "" } {
    lappend failures "constraints: unread line of the endpoint check: $line"
  }
}
if { $counted != [llength $unconstrained] } {
  lappend failures "constraints: the endpoint check counts $counted unconstrained endpoints and names [llength $unconstrained]"
}
puts "Flat timing: [llength $unconstrained] unconstrained endpoints"

# Take the worst path to every endpoint
# An endpoint can stand in several path groups, so its least slack counts.
set figures [dict create unconstrained $unconstrained]
foreach delay {max min} {
  set check [expr { $delay eq "max" ? "setup" : "hold" }]
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 0] } {
      dict set ends $end [list $slack [start_part [get_property $path startpoint]] [pin_part $end]]
    }
  }
  puts "Flat timing: $check checked at [dict size $ends] endpoints"
  if { [dict size $ends] == 0 } {
    lappend failures "$check: no endpoint was timed"
  }

  # Sum the worst slack by part and the failures by start and end
  set parts [dict create]
  set failing [dict create]
  dict for {end item} $ends {
    lassign $item slack start part
    if { ![dict exists $parts $part] || $slack < [dict get $parts $part] } {
      dict set parts $part $slack
    }
    if { $slack < 0 } {
      set key "$start -> $part"
      if { ![dict exists $failing $key] } {
        dict set failing $key [list 0 $slack]
      }
      lassign [dict get $failing $key] count worst
      dict set failing $key [list [incr count] [expr { min($worst, $slack) }]]
    }
  }
  set failing_count 0
  dict for {key item} $failing {
    incr failing_count [lindex $item 0]
  }
  dict set figures ${check}_wns [sta::worst_slack -$delay]
  dict set figures ${check}_tns [sta::total_negative_slack -$delay]
  dict set figures ${check}_failing $failing_count
  dict set figures ${check}_parts $parts
  puts [format "Flat timing: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check \
    [dict get $figures ${check}_wns] [dict get $figures ${check}_tns] $failing_count]
  dict for {part slack} $parts {
    puts [format "Flat timing: %s worst at endpoints of %s %.1f ps" $check $part $slack]
  }
  if { $failing_count > 0 } {
    puts "Failing $check endpoints by start and end part"
    set rows [lmap key [dict keys $failing] { list {*}[dict get $failing $key] $key }]
    foreach row [lsort -real -index 1 $rows] {
      puts [format "%8.1f ps %6d  %s" [lindex $row 1] [lindex $row 0] [lindex $row 2]]
    }
  }
}

# Report the paths across the partitions' boundary
set boundary {}
if { $level eq "flat" } {
  foreach instance $instances {
    set boundary [concat $boundary [get_pins $instance/*]]
  }
  foreach delay {max min} {
    set check [expr { $delay eq "max" ? "setup" : "hold" }]
    set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -endpoint_path_count 1]
    set slacks [lmap path $paths { get_property $path slack }]
    if { [llength $slacks] == 0 } {
      lappend failures "$check: no timed path crosses the partitions' boundary"
      continue
    }
    dict set figures ${check}_boundary [tcl::mathfunc::min {*}$slacks]
    puts [format "Flat timing: %s worst across the boundary %.1f ps" $check [dict get $figures ${check}_boundary]]
    foreach path $paths {
      puts [format "Flat timing: %s across the boundary, worst of its path group %.1f ps, %s to %s" $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts "Worst $check paths across the boundary"
    report_checks -path_delay $delay -through $boundary -group_path_count 10 -format end
    report_checks -path_delay $delay -through $boundary -fields {slew cap fanout}
  }
}

# Report the worst paths of the whole design
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

# Read a level's sign-off figure
# The load has checked that the report judged the same layout.
proc signoff_figure { file key } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if { ![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $text -> value] } {
    return ""
  }
  return [expr { $value * 1000.0 }]
}

# Compare with each level timed alone and with its sign-off report
# The top alone reads the partition's timing view, and the partition alone
# its own constraints, both on the same parasitics and cells as here.
if { $level eq "flat" } {
  foreach {name file} [list top $::env(FLAT_COMPARE_TOP) port $::env(FLAT_COMPARE_PORT)] {
    if { ![file readable $file] } {
      lappend failures "compare: no result of the $name alone ($file)"
      continue
    }
    set channel [open $file]
    set alone($name) [read $channel]
    close $channel
  }
  set rows {}
  if { [info exists alone(top)] && [info exists alone(port)] } {
    foreach check {setup hold} {
      set key ${check}_slack_${mode}_${corner}_ns
      set signoff(top) [signoff_figure $::env(FLAT_TOP_REPORT) $key]
      set signoff(port) [signoff_figure $::env(FLAT_PORT_REPORT) $key]
      foreach part [concat top $instances] {
        set whose [expr { $part eq "top" ? "top" : "port" }]
        set reference [expr { $part eq "top" ? [dict get $alone(top) ${check}_parts top] : [dict get $alone(port) ${check}_wns] }]
        if { ![dict exists $figures ${check}_parts $part] } {
          lappend failures "compare: no $check endpoint in $part"
          continue
        }
        set value [dict get $figures ${check}_parts $part]
        set row [format "%-5s %-5s %-5s at %-7s flat %8.1f ps, %s alone %8.1f ps (%+6.1f)" $mode $corner $check $part \
          $value $whose $reference [expr { $value - $reference }]]
        if { $signoff($whose) eq "" } {
          lappend failures "compare: no $key in the $whose's sign-off report"
        } else {
          set figure $signoff($whose)
          append row [format ", %s sign-off %8.1f ps (%+6.1f)" $whose $figure [expr { $value - $figure }]]
        }
        lappend rows $row
        puts "Compare $row"
      }
    }
    set channel [open $::env(FLAT_OUT).compare w]
    puts $channel [join $rows \n]
    close $channel

    # Check that the flat design adds no unconstrained endpoint
    set added [lmap name $unconstrained {
      if { $name in [dict get $alone(top) unconstrained] } { continue }
      set name
    }]
    puts "Compare unconstrained endpoints: flat [llength $unconstrained], top alone [llength [dict get $alone(top) unconstrained]]"
    if { [llength $added] > 0 } {
      lappend failures "constraints: [llength $added] unconstrained endpoints that the top alone does not have ([join [lrange $added 0 4] {, }])"
    }
  }
}

# Fail on negative slack in the flat design
if { $level eq "flat" } {
  foreach check {setup hold} {
    if { [dict get $figures ${check}_wns] < 0 } {
      lappend failures [format "%s: WNS %.1f ps on %d endpoints" $check [dict get $figures ${check}_wns] [dict get $figures ${check}_failing]]
    }
  }
}

# Write the figures and the summary line
set channel [open $::env(FLAT_OUT).dict w]
puts $channel $figures
close $channel
set line [format "%-22s setup WNS %8.1f ps TNS %11.1f ps %5d failing, hold WNS %8.1f ps TNS %10.1f ps %5d failing" \
  $label [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup_failing] \
  [dict get $figures hold_wns] [dict get $figures hold_tns] [dict get $figures hold_failing]]
if { [dict exists $figures setup_boundary] && [dict exists $figures hold_boundary] } {
  append line [format ", boundary setup %.1f hold %.1f ps" [dict get $figures setup_boundary] [dict get $figures hold_boundary]]
}
append line ", [llength $unconstrained] unconstrained"
append line [expr { [llength $failures] > 0 ? ", FAIL" : ", pass" }]
set channel [open $::env(FLAT_OUT).line w]
puts $channel $line
close $channel
puts $line

# Report the outcome
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "Flat timing passed: $label"
