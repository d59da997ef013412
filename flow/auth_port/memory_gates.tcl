# auth_port memory clock gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)]
if { $gate_master eq "NULL" } {
  utl::error FLW 930 "No cell $::env(MEMORY_GATE_CELL) for the memory clock gates."
}

# Find the clock gate that drives each macro's clock pin
# The gate must drive its macro alone, because it is placed at the macro's
# pin and sized for that one load.
set gates {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_net [[$inst findITerm clk] getNet]
  set driver ""
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || [[$driver getMTerm] getName] ne "GCLK" } {
    utl::error FLW 931 "The clock pin of [$inst getName] is not driven by a clock gate."
  }
  if { [llength [$clock_net getITerms]] != 2 } {
    utl::error FLW 932 "The clock gate of [$inst getName] drives more than its macro."
  }
  lappend gates [list [$driver getInst] $inst]
}
if { [llength $gates] != 6 } {
  utl::error FLW 933 "Found [llength $gates] memory clock gates, the partition has 6 memories."
}

# Collect what a gate must not overlap
# Taps, macros and the halo blockages are in place at this stage.
set obstacles {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps { obstacles x0 y0 x1 y1 } {
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 1
    }
  }
  return 0
}

# Swap each gate and fix it beside its macro's clock pin
# The gate goes into the row nearest the pin, on the pin's side of the
# macro, on the first free site outside the halo, so that the gated clock
# net is a few microns long. Fixed, it stays there through placement and
# repair.
set gate_width [$gate_master getWidth]
set gate_height [$gate_master getHeight]
foreach pair $gates {
  lassign $pair gate macro
  $gate swapMaster $gate_master
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set west [expr { $pin_x < ([$box xMin] + [$box xMax]) / 2 }]

  # Take the row nearest the pin that reaches the macro's side
  set best_row ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { $west && [$row_box xMax] > [$box xMin] } {
      continue
    }
    if { !$west && [$row_box xMin] < [$box xMax] } {
      continue
    }
    set distance [expr { abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y) + \
      ($west ? [$box xMin] - [$row_box xMax] : [$row_box xMin] - [$box xMax]) }]
    if { $best_row eq "" || $distance < [lindex $best_row 1] } {
      set best_row [list $row $distance]
    }
  }
  if { $best_row eq "" } {
    utl::error FLW 934 "No row reaches the clock pin of [$macro getName]."
  }
  set row [lindex $best_row 0]
  set row_box [$row getBBox]
  set site [$row getSpacing]
  set origin_x [lindex [$row getOrigin] 0]
  set y [$row_box yMin]

  # Step away from the macro until a site is free
  set sites [$row getSiteCount]
  set placed 0
  for { set step 0 } { $step < $sites } { incr step } {
    if { $west } {
      set index [expr { [$row getSiteCount] - $gate_width / $site - $step }]
    } else {
      set index $step
    }
    set x [expr { $origin_x + $index * $site }]
    if { $x < [$row_box xMin] || $x + $gate_width > [$row_box xMax] } {
      continue
    }
    if { ![overlaps $obstacles $x $y [expr { $x + $gate_width }] [expr { $y + $gate_height }]] } {
      set placed 1
      break
    }
  }
  if { !$placed } {
    utl::error FLW 935 "No free site beside the clock pin of [$macro getName]."
  }
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend obstacles [list $x $y [expr { $x + $gate_width }] [expr { $y + $gate_height }]]
  puts [format "Memory gates: %s as %s at %.3f %.3f, %.2f um from the clock pin of %s" \
    [$gate getName] [$gate_master getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
    [expr { (abs(($west ? $x + $gate_width : $x) - $pin_x) + abs($y + $gate_height / 2 - $pin_y)) / double($dbu) }] \
    [$macro getName]]
}
