# grebe_auth scan enable feed to the partitions

# Take the partitions' scan_en pins off the scan enable net
# Their bound is the crossing bound less the partition's memory clock
# latency and its scan_en setup time, about 380 ps with release 1.1's views
# for some 690 um from the port to u_port3's pin. Repair left that route to
# the buffers it added along the scan flops' tree, some 50 um apart with
# branches (418 ps at SS). The pins therefore get a feed of their own: a
# chain of fixed buffers in the first row over the partitions, a stop over
# each partition's pin, and a tap buffer at each stop but the last, which
# drives its pin down the channel.
set enable_net [[[$block findInst port_buf_scan_en] findITerm Y] getNet]
set feed_master [[ord::get_db] findMaster $::env(SCAN_FEED_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(SCAN_FEED_TAP_BUFFER)]
set pins {}
foreach iterm [$enable_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend pins [list $pin_x $pin_y $iterm]
  }
}
set pins [lsort -integer -index 0 $pins]
if { [llength $pins] != 4 } {
  utl::error FLW 946 "Expected 4 partition scan_en pins on the scan enable net, found [llength $pins]"
}

# Find the feed's row, the first one over the partitions
set band_bottom 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set band_bottom [expr { max($band_bottom, [[$inst getBBox] yMax]) }]
  }
}

# Place the stops, at most SCAN_FEED_PITCH apart
# The feed runs from the port's buffer toward each side that has partition
# pins, east first. Each pin's x is a stop, and the span before it is cut
# into equal steps.
set pitch [expr { int($::env(SCAN_FEED_PITCH) * $dbu) }]
lassign [[$block findInst port_buf_scan_en] getLocation] start_x start_y
set east_pins {}
set west_pins {}
foreach pin $pins {
  if { [lindex $pin 0] >= $start_x } {
    lappend east_pins $pin
  } else {
    set west_pins [linsert $west_pins 0 $pin]
  }
}
set feeds {}
foreach side_pins [list $east_pins $west_pins] {
  if { [llength $side_pins] == 0 } {
    continue
  }
  set stops {}
  set previous $start_x
  foreach pin $side_pins {
    set pin_x [lindex $pin 0]
    set steps [expr { max(1, int(ceil(abs($pin_x - $previous) / double($pitch)))) }]
    for { set step 1 } { $step <= $steps } { incr step } {
      set stop_x [expr { $previous + ($pin_x - $previous) * $step / $steps }]
      lappend stops [list $stop_x [expr { $step == $steps ? [lindex $pin 2] : "" }]]
    }
    set previous $pin_x
  }
  lappend feeds [list $stops [lindex $side_pins end 2]]
}

# Create the chain and its taps
proc place_feed_buffer { block master name x y } {
  upvar 1 rows rows
  set width [$master getWidth]
  set spot [nearest_spot $x $y $width]
  if { $spot eq "" } {
    utl::error FLW 947 "No free site for the scan enable feed buffer $name"
  }
  lassign $spot distance index left bottom
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setOrient [[lindex $rows $index 0] getOrient]
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus FIRM
  lset rows $index 5 [cut_span [lindex $rows $index 5] $left [expr { $left + $width }]]
  return $buffer
}
set index 0
foreach feed $feeds {
  lassign $feed stops last_pin
  set feed_net $enable_net
  foreach stop $stops {
    lassign $stop stop_x pin
    set buffer [place_feed_buffer $block $feed_master scan_en_feed_${index}_buf $stop_x $band_bottom]
    [$buffer findITerm A] connect $feed_net
    set feed_net [odb::dbNet_create $block scan_en_feed_$index]
    [$buffer findITerm Y] connect $feed_net
    if { $pin ne "" } {
      set target $feed_net
      if { $pin ne $last_pin } {
        set tap [place_feed_buffer $block $tap_master scan_en_feed_${index}_tap [expr { $stop_x - $dbu }] $band_bottom]
        [$tap findITerm A] connect $feed_net
        set target [odb::dbNet_create $block scan_en_feed_${index}_pin]
        [$tap findITerm Y] connect $target
      }
      set inst [$pin getInst]
      $pin disconnect
      $pin connect $target
      puts "Scan enable feed: [$inst getName]/scan_en from stop $index at [format %.1f [expr { $stop_x / double($dbu) }]] um"
    }
    incr index
  }
}
foreach inst [$block getInsts] {
  if { [string match scan_en_feed_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
global_connect
puts "Scan enable feed: $index stops at most $::env(SCAN_FEED_PITCH) um apart"
