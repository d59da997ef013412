# Flat design load for the hierarchy checks

set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures {}
puts "Flat load: $level, mode $mode, corner $corner"

# Stop at once on an input that is missing
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_SDC)]
if { $level in {flat top} } {
  lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
if { $level in {flat port} } {
  lappend inputs $::env(PORT_NETLIST) $::env(PORT_SPEF)
}
if { $level eq "top" } {
  lappend inputs $::env(PORT_LEF) $::env(PORT_LIB)
}
foreach {design file} $::env(FLAT_LAYOUT_HASHES) {
  lappend inputs $file
}
if { $level in {flat top} } {
  lappend inputs $::env(FLAT_TOP_REPORT)
}
if { $level in {flat port} } {
  lappend inputs $::env(FLAT_PORT_REPORT)
}
foreach input $inputs {
  if { ![file readable $input] || [file size $input] == 0 } {
    puts "FAIL input: $input is missing or empty"
    exit 1
  }
}

# Read the hash of each layout that the netlists were written from
# A layout that changed since then fails, as make can miss a DEF copied
# in with an older date.
foreach {design file} $::env(FLAT_LAYOUT_HASHES) {
  set channel [open $file]
  set layout_hash($design) [string trim [read $channel]]
  close $channel
}
foreach {design layout} [list $::env(TOP_NAME) $::env(FLAT_TOP_LAYOUT) $::env(PORT_NAME) $::env(FLAT_PORT_LAYOUT)] {
  if { ![file readable $layout] } {
    puts "FAIL input: $layout is missing"
    exit 1
  }
  set hash [lindex [exec sha256sum $layout] 0]
  if { $hash ne $layout_hash($design) } {
    puts "FAIL input: $layout is not the DEF that the netlist of $design was written from ([string range $hash 0 15], not [string range $layout_hash($design) 0 15]); write the netlists again"
    exit 1
  }
}

# Check that sign-off's parasitics belong to the layouts of the netlists
# Sign-off extracts from the DEF that its report lists with a hash. A SPEF
# written after that report comes from another run, even if it sits in the
# same folder, so its age is checked as well.
proc check_signoff { design spef report hashes } {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set named [regexp -all -inline {"([^"]+)": "([0-9a-f]{64})"} $text]
  set stale {}
  foreach {file hash} $hashes {
    set listed [lmap {all key value} $named {
      if { [file tail $key] ne [file tail $file] } { continue }
      set value
    }]
    if { [llength $listed] == 0 } {
      lappend stale "the report lists no [file tail $file]"
    } elseif { $hash ni $listed } {
      lappend stale "the report's [file tail $file] is [string range [lindex $listed 0] 0 15], not [string range $hash 0 15] of $file"
    }
  }
  if { [file dirname [file dirname [file normalize $spef]]] ne [file dirname [file normalize $report]] } {
    lappend stale "the SPEF is not in the folder of the report"
  }
  if { [file mtime $spef] > [file mtime $report] } {
    lappend stale "the SPEF was written after the report"
  }
  set channel [open $spef]
  set head [read $channel 400]
  close $channel
  if { ![regexp {\*DESIGN "([^"]*)"} $head -> name] || $name ne $design } {
    lappend stale "the SPEF is not of $design"
  }
  foreach reason $stale {
    puts "FAIL parasitics: stale $spef: $reason ($report)"
  }
  if { [llength $stale] == 0 } {
    puts "Flat load: $spef matches $report"
  }
  return [llength $stale]
}
set stale 0
if { $level in {flat top} } {
  set hashes [list $::env(FLAT_TOP_LAYOUT) $layout_hash($::env(TOP_NAME))]
  if { $level eq "top" } {
    foreach view [list $::env(PORT_LEF) $::env(PORT_LIB)] {
      lappend hashes $view [lindex [exec sha256sum $view] 0]
    }
  }
  incr stale [check_signoff $::env(TOP_NAME) $::env(TOP_SPEF) $::env(FLAT_TOP_REPORT) $hashes]
}
if { $level in {flat port} } {
  set hashes [list $::env(FLAT_PORT_LAYOUT) $layout_hash($::env(PORT_NAME))]
  incr stale [check_signoff $::env(PORT_NAME) $::env(PORT_SPEF) $::env(FLAT_PORT_REPORT) $hashes]
}
if { $stale > 0 } {
  exit 1
}

# Read the cells of the corner
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the netlists
# The top keeps its partitions as modules, so that each copy's parasitics
# can be read under its own instance.
if { $level eq "top" } {
  read_lef $::env(PORT_LEF)
  read_liberty $::env(PORT_LIB)
}
if { $level in {flat top} } {
  read_verilog $::env(TOP_NETLIST)
}
if { $level in {flat port} } {
  read_verilog $::env(PORT_NETLIST)
}
set design [expr { $level eq "port" ? $::env(PORT_NAME) : $::env(TOP_NAME) }]
link_design -hier $design
set block [ord::get_db_block]
puts "Flat load: linked $design, [llength [$block getInsts]] leaf instances"

# Check that every partition copy is a module of the netlist
# Linking names the copies' modules apart (auth_port_u_port1 and so on).
set instances [expr { $level eq "flat" ? $::env(PORT_INSTANCES) : {} }]
set counts {}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if { [llength $cell] == 0 || ![get_property $cell is_hierarchical]
    || ![string match $::env(PORT_NAME)* [get_property $cell ref_name]] } {
    lappend failures "link: $instance is not a linked $::env(PORT_NAME) module"
  }
  dict set counts $instance 0
}
foreach inst [$block getInsts] {
  set head [lindex [split [$inst getName] /] 0]
  if { [dict exists $counts $head] } {
    dict incr counts $head
  }
}
dict for {instance count} $counts {
  puts "Flat load: $instance holds $count leaf instances"
  if { $count == 0 } {
    lappend failures "link: $instance holds no cells"
  }
}
if { [llength [lsort -unique [dict values $counts]]] > 1 } {
  lappend failures "link: the partition copies differ in size ([dict values $counts])"
}

# Check that every cell has a timing model
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set unlinked [lmap master [dict keys $masters] {
  if { [llength [get_lib_cells -quiet */$master]] > 0 } { continue }
  set master
}]
if { [llength $unlinked] > 0 } {
  lappend failures "link: no timing model for [join $unlinked {, }]"
}
puts "Flat load: [dict size $masters] cell types, [llength $unlinked] without a timing model"

# Read each level's parasitics
# The partition's file is read once for every copy.
if { $level in {flat top} } {
  read_spef $::env(TOP_SPEF)
}
if { $level eq "port" } {
  read_spef $::env(PORT_SPEF)
}
foreach instance [expr { $level eq "flat" ? $::env(PORT_SPEF_PATHS) : {} }] {
  read_spef -path $instance $::env(PORT_SPEF)
}

# Count the drivers without parasitics
# A driver with no net or no load, such as an unused adder output, needs
# none, so only loaded nets count against the limit.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
  || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  lappend failures "parasitics: the annotation report could not be read"
  set unannotated -1
  set partial -1
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  set outputs {}
  if { [llength $driver] == 0 } {
    set driver [get_ports -quiet $name]
    set outputs [get_ports -quiet $name -filter "direction == output"]
  }
  if { [llength $driver] != 1 } {
    lappend failures "parasitics: unread line of the annotation report: $line"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if { [llength $net] == 0 } {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if { [llength $loads] + [llength $ports] + [llength $outputs] > 0 } {
    lappend loaded $name
  }
}
set unannotated_loaded [expr { [llength $loaded] + max(0, $partial) }]
puts "Flat load: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial in part"
if { $unannotated_loaded > $::env(FLAT_UNANNOTATED_MAX) } {
  lappend failures "parasitics: $unannotated_loaded loaded drivers lack parasitics, over $::env(FLAT_UNANNOTATED_MAX) ([join [lrange $loaded 0 4] {, }])"
}

# Read the constraints on the built tree
# The port budgets count from the register nearest the mean clock arrival
# of the top's own registers, as in sign-off of the top. In the flat design
# the mean would take in every partition register too, which arrive 10 to
# 20 ps earlier at FF, so the flat session takes the top session's register
# of each clock (FLAT_REFERENCE) in place of the mean.
set ::clock_tree_built 1
set sdc_file $::env(FLAT_SDC)
if { [info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) ne "" } {
  if { ![file readable $::env(FLAT_REFERENCE)] } {
    lappend failures "constraints: no reference registers from the top session ($::env(FLAT_REFERENCE))"
  } else {
    set channel [open $::env(FLAT_SDC)]
    set text [read $channel]
    close $channel
    set channel [open $::env(FLAT_REFERENCE)]
    set references [read $channel]
    close $channel
    foreach clock [regexp -all -inline {\[at_mean_arrival [A-Za-z_0-9]+\]} $text] {
      set name [lindex [string trim $clock {[]}] 1]
      if { ![dict exists $references $name] } {
        lappend failures "constraints: the top session named no reference register of $name"
        continue
      }
      set pin [get_pins -quiet [list [dict get $references $name]]]
      if { [llength $pin] != 1 } {
        lappend failures "constraints: reference register [dict get $references $name] of $name is not in the flat design"
        continue
      }
      set text [string map [list $clock "\[list -clock $name -reference_pin \[get_pins {[dict get $references $name]}\]\]"] $text]
      puts "Flat load: $name counts from [dict get $references $name], as in the top session"
    }
    # Keep paths that the constraints find beside themselves
    set text [string map [list {[info script]} "{[file normalize $::env(FLAT_SDC)]}"] $text]
    set sdc_file $::env(FLAT_OUT).sdc
    set channel [open $sdc_file w]
    puts -nonewline $channel $text
    close $channel
  }
}
# Count the port budgets from the reference register's mean arrival
# The budgets count from the mean clock arrival (midway between the early
# and the late arrival of the register nearest the mean). A port delay
# with -reference_pin makes the timer add that register's own derated
# arrival instead: the late one into a hold check at an output and the
# early one into a setup check, 5% each side of the mean. Each port delay
# that names a reference register is therefore set from the clock's edge
# and moved by that register's mean arrival at this corner, and the
# reference register's arrival as the timer would take it is kept for the
# log.
namespace eval ::flat_ports {
  variable means {}
}
proc ::flat_ports::mean_of { pin } {
  variable means
  set name [get_full_name $pin]
  if { ![dict exists $means $name] } {
    foreach clock [all_clocks] {
      if { ![get_property $clock is_propagated] } {
        set_propagated_clock $clock
      }
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] \
        || abs($early) > 1e6 || abs($late) > 1e6 } {
      lappend ::failures "constraints: no clock arrival at the reference register $name"
      dict set means $name 0.0
    } else {
      dict set means $name [expr { ($early + $late) / 2.0 }]
      puts [format "Flat load: reference %s at %.2f ps mean (early %.2f, late %.2f)" $name \
        [dict get $means $name] $early $late]
    }
  }
  return [dict get $means $name]
}
proc ::flat_ports::shifted { command sign args } {
  set at [lsearch -exact $args -reference_pin]
  if { $at < 0 } {
    return [uplevel 1 [list ::flat_ports::orig_$command {*}$args]]
  }
  set pin [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  set mean [::flat_ports::mean_of $pin]
  # The delay is the first word that is a number and follows no option that
  # takes a value.
  set index -1
  for { set i 0 } { $i < [llength $args] } { incr i } {
    set word [lindex $args $i]
    if { $word in {-clock} } {
      incr i
      continue
    }
    if { [string is double -strict $word] } {
      set index $i
      break
    }
  }
  if { $index < 0 } {
    lappend ::failures "constraints: no delay in $command $args"
    return
  }
  lset args $index [expr { [lindex $args $index] + $sign * $mean }]
  return [uplevel 1 [list ::flat_ports::orig_$command {*}$args]]
}
rename ::set_input_delay ::flat_ports::orig_set_input_delay
rename ::set_output_delay ::flat_ports::orig_set_output_delay
proc ::set_input_delay { args } { uplevel 1 [list ::flat_ports::shifted set_input_delay 1 {*}$args] }
proc ::set_output_delay { args } { uplevel 1 [list ::flat_ports::shifted set_output_delay -1 {*}$args] }
read_sdc $sdc_file
rename ::set_input_delay {}
rename ::set_output_delay {}
rename ::flat_ports::orig_set_input_delay ::set_input_delay
rename ::flat_ports::orig_set_output_delay ::set_output_delay
if { [dict size $::flat_ports::means] == 0 } {
  lappend failures "constraints: no port delay named a reference register"
}
set_propagated_clock [all_clocks]
puts "Flat load: read $::env(FLAT_SDC)"

# Keep the top session's reference registers for the flat session
if { $::env(FLAT_LEVEL) eq "top" } {
  set channel [open $::env(FLAT_SDC)]
  set text [read $channel]
  close $channel
  set references {}
  foreach name [lsort -unique [regexp -all -inline -- {(?:at_mean_arrival )[A-Za-z_0-9]+} $text]] {
    set name [lindex $name 1]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if { $at >= 0 } {
      dict set references $name [get_full_name [lindex $words $at+1]]
    }
  }
  set channel [open $::env(FLAT_OUT).reference w]
  puts $channel $references
  close $channel
  puts "Flat load: reference registers $references"
}

