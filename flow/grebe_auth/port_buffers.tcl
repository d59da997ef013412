# grebe_auth port buffers

# Find the free sites of every row
# A row is kept as a list of free spans in sites, with the fixed cells
# (taps and band registers) already cut out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set ingress_master [[ord::get_db] findMaster $::env(PORT_BUFFER_INGRESS)]
if { $master eq "NULL" || $ingress_master eq "NULL" } {
  utl::error FLW 944 "No cell $::env(PORT_BUFFER) or $::env(PORT_BUFFER_INGRESS) for the port buffers"
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] $site [list [list [$box xMin] [$box xMax]]]]
}
proc cut_span { spans left right } {
  set result {}
  foreach span $spans {
    lassign $span from to
    if { $right <= $from || $left >= $to } {
      lappend result $span
      continue
    }
    if { $left > $from } {
      lappend result [list $from $left]
    }
    if { $right < $to } {
      lappend result [list $right $to]
    }
  }
  return $result
}
foreach inst [$block getInsts] {
  if { ![$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set index 0
  foreach item $rows {
    if { [lindex $item 2] == [$box yMin] } {
      lset rows $index 5 [cut_span [lindex $item 5] [$box xMin] [$box xMax]]
    }
    incr index
  }
}

# Find the free spot nearest to a point
# Rows are tried by distance, and on each the free span closest to x.
proc nearest_spot { x y width } {
  upvar 1 rows rows
  set best ""
  set index 0
  foreach item $rows {
    lassign $item row row_left row_bottom row_right site spans
    set row_distance [expr { abs($row_bottom - $y) }]
    if { $best ne "" && $row_distance >= [lindex $best 0] } {
      incr index
      continue
    }
    foreach span $spans {
      lassign $span from to
      if { $to - $from < $width } {
        continue
      }
      set left [expr { $row_left + (($x - $width / 2 - $row_left) / $site) * $site }]
      set left [expr { max($from, min($left, $to - $width)) }]
      set left [expr { $row_left + (($left - $row_left + $site - 1) / $site) * $site }]
      if { $left + $width > $to } {
        continue
      }
      set distance [expr { $row_distance + abs($left + $width / 2 - $x) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $index $left $row_bottom]
      }
    }
    incr index
  }
  return $best
}

# Put a buffer between each switching port and the logic behind it
# Sign-off asks for one at every port. The ports under and over a partition
# wire straight to its pins, so each buffer stands on the free site nearest
# to its pin, in the two rows under the partitions or the band's top row,
# and keeps the wire straight. The buffers are fixed and kept from repair,
# which would otherwise remove them. The clock ports get their buffers from
# the tree. An input that goes straight to a partition pin gets the faster
# PORT_BUFFER_INGRESS, since its port budget leaves the top only the buffer.
set width [$master getWidth]
set count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net eq "NULL" || [$port getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  if { [$port getName] in {core_clk fabric_clk} } {
    continue
  }
  set box [$port getBBox]
  set spot [nearest_spot [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] $width]
  if { $spot eq "" } {
    utl::error FLW 945 "No free site for the buffer of port [$port getName]"
  }
  lassign $spot distance index left bottom

  # Move the logic behind the port to a net of its own
  # The port keeps its net, whose name is the port's. A netlist writer that
  # names nets after ports would otherwise join the port to the inner net
  # and short the buffer.
  set name [string map {[ _ ] _} [$port getName]]
  set buffer_master $master
  if { [$port getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set buffer_master $ingress_master
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buf_$name"]
  set inner [odb::dbNet_create $block "port_net_$name"]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $inst setDoNotTouch $kept
  }
  if { [$port getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setOrient [[lindex $rows $index 0] getOrient]
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  lset rows $index 5 [cut_span [lindex $rows $index 5] $left [expr { $left + $width }]]
  incr count
}
global_connect
puts "Port buffers: $count ports buffered beside their pins"

# Feed the partitions' scan enable pins
source [file join [file dirname [info script]] scan_feed.tcl]
