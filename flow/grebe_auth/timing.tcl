# grebe_auth stage timing

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_5_place_dp 3_place placement" }]
lassign $stage odb sdc parasitics
load_design $odb.odb $sdc.sdc

# Take the parasitics of the stage
# A built tree propagates its clocks, and the final layout reads the
# extracted parasitics into each corner.
if { $sdc ne "3_place" } {
  set_propagated_clock [all_clocks]
}
if { $parasitics eq "extracted" } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif { $parasitics eq "global_routing" } {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "Timing of $odb with $parasitics parasitics"

# Report the flow's own constraints
# They let scan_en switch, so its paths to the scan flops count here.
puts "Flow constraints, scan_en switching"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Report the scan_en route to each partition
report_checks -from [get_ports scan_en] -to [get_pins u_port*/scan_en] -corner slow -path_delay max \
  -group_path_count 4 -endpoint_path_count 1 -format end

# Hold scan_en low as the functional mode does
set_case_analysis 0 [get_ports scan_en]
foreach corner $::env(CORNERS) {
  puts "Functional mode, corner $corner"
  foreach delay {max min} {
    set slacks [lmap path [find_timing_paths -corner $corner -path_delay $delay] {
      get_property $path slack
    }]
    puts "worst slack $delay [format %.1f [tcl::mathfunc::min {*}$slacks]]"
  }
}
report_tns -digits 1
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -corner fast -path_delay min -group_path_count 3
report_checks -corner slow -path_delay min -group_path_count 3

# Group the failing setup endpoints by their start and end registers
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max 0] {
  set key "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  regsub -all {\[\d+\]} $key {[*]} key
  regsub -all {\$_\w+} $key {} key
  set slack [get_property $path slack]
  dict incr count $key
  if { ![dict exists $worst $key] || $slack < [dict get $worst $key] } {
    dict set worst $key $slack
  }
}
puts "Failing setup endpoints at the slow corner, by start and end"
set rows [lmap key [dict keys $worst] { list [dict get $worst $key] [dict get $count $key] $key }]
foreach row [lsort -real -index 0 $rows] {
  puts [format "%8.1f ps %5d  %s" {*}$row]
}

# Report the band hops
# Each band pipeline gets the worst setup slack of the paths into its
# registers and out of them, one path to each endpoint.
set hops [dict create]
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  foreach end {startpoint endpoint} direction {out in} {
    set name [string map {\\ {}} [get_full_name [get_property $path $end]]]
    if { ![regexp {^(g_(east|west)\[\d\]\.u_[a-z]+_band)\.} $name -> band] } {
      continue
    }
    set key "$band $direction"
    set slack [get_property $path slack]
    if { ![dict exists $hops $key] || $slack < [dict get $hops $key] } {
      dict set hops $key $slack
    }
  }
}
foreach key [lsort [dict keys $hops]] {
  puts [format "Band hop: %s worst %.1f ps" $key [dict get $hops $key]]
}

# Report the partition clock pins
# Arrivals are the latest over the corners (slow) and the earliest (fast).
set pin_arrivals {}
foreach pin [lsort [lmap item [get_pins u_port*/core_clk] { get_full_name $item }]] {
  set slow [get_property [get_pins $pin] arrival_max_rise]
  set fast [get_property [get_pins $pin] arrival_min_rise]
  lappend pin_arrivals [list $slow $fast]
  puts [format "Clock skew: %s at %.1f ps (slow), %.1f ps (fast)" $pin $slow $fast]
}
foreach corner {slow fast} index {0 1} {
  set values [lmap item $pin_arrivals { lindex $item $index }]
  puts [format "Clock skew: partition pins %.1f ps apart at the %s corner" \
    [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }] $corner]
}
