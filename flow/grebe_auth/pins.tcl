# grebe_auth pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# List the ports that match a set of patterns
proc ports_matching { block patterns } {
  set names {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if { [$port getSigType] ne "SIGNAL" && [$port getSigType] ne "CLOCK" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# List the scan ports of one partition's chains
# Chains 12p to 12p+11 are partition p's own, and their ports stand beside
# its ingress pins, since the partition has its scan pins on its south edge.
proc partition_scan_ports { block port } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]
         && $chain < 48 && $chain / 12 == $port } {
      lappend names $name
    }
  }
  return $names
}

# Put each port's ingress under its partition and its egress over it
# The span is the partition's own, so the wires to its pins run straight
# across the rows below it and through the bus band above it.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "auth_port" } {
    continue
  }
  if { ![regexp {u_port(\d)$} [$inst getName] -> port] } {
    utl::error FLW 931 "Unexpected partition name [$inst getName]"
  }
  set box [$inst getBBox]
  set left [format %.3f [expr { [$box xMin] / double($dbu) + 1.0 }]]
  set right [format %.3f [expr { [$box xMax] / double($dbu) - 1.0 }]]
  set south [concat [ports_matching $block [list rx${port}_* mask${port}_*]] \
    [partition_scan_ports $block $port]]
  set north [ports_matching $block [list tx${port}_* verdict${port}_*]]
  if { [llength [partition_scan_ports $block $port]] != 24 } {
    utl::error FLW 933 "Partition $port has [llength [partition_scan_ports $block $port]]\
      scan ports at the top, not 24"
  }
  puts "Partition $port: [llength $south] pins south, [llength $north] north, x $left to $right"
  set_io_pin_constraint -pin_names $south -region bottom:$left-$right
  set_io_pin_constraint -pin_names $north -region top:$left-$right
}

# Put the clock at the centre of the north edge
# CENTRE_PINS may add ports that feed every partition, so that their longest
# route is half the length.
set centre [expr { [$die xCenter] / double($dbu) }]
set centre_pins $::env(CENTRE_PINS)
set_io_pin_constraint -pin_names $centre_pins \
  -region top:[format %.3f [expr { $centre - 2.0 }]]-[format %.3f [expr { $centre + 2.0 }]]

# Put the bus, the fabric clock, the resets and the top's test ports on the west edge
set partition_scan {}
foreach port {0 1 2 3} {
  set partition_scan [concat $partition_scan [partition_scan_ports $block $port]]
}
set west {}
foreach name [ports_matching $block {ahb_* fabric_clk core_rst_n fabric_rst_n scan_* test_mode}] {
  if { [lsearch -exact $partition_scan $name] < 0 && [lsearch -exact $centre_pins $name] < 0 } {
    lappend west $name
  }
}
puts "West edge: [llength $west] pins"
set_io_pin_constraint -pin_names $west -region left:*

# Check that every port has a side
set placed [concat $west $centre_pins $partition_scan]
foreach port {0 1 2 3} {
  set placed [concat $placed [ports_matching $block [list rx${port}_* mask${port}_* tx${port}_* verdict${port}_*]]]
}
set missing {}
foreach port [$block getBTerms] {
  if { [$port getSigType] in {SIGNAL CLOCK} && [lsearch -exact $placed [$port getName]] < 0 } {
    lappend missing [$port getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 932 "Ports without a side: [lrange $missing 0 9]"
}
