# auth_port Vt recovery by slack

set block [ord::get_db_block]
set db [ord::get_db]
set recovery_margin $::env(POWER_RECOVERY_SETUP_MARGIN)

# Count the standard cells by threshold voltage
proc report_vt { label } {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
      dict incr counts $vt
    }
    incr total
  }
  puts [format "Vt mix %s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $label $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr { 100.0 * [dict get $counts SL] / $total }]]
}

# Return the worst setup slack over a cell's pins, in ps
proc cell_slack { inst } {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Return the worst setup slack of the design, in ps
proc design_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# Collect the cells that may take a higher Vt
# Clock cells, clock gates, fixed cells (spares and memory gates) and
# cells under dont_touch keep theirs, so that the tree and the memory
# leads stay as built. A cell steps SLVT to LVT or LVT to RVT, and only
# where the slower cell is in the libraries and free to use.
set dont_use [expr { [info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {} }]

# Keep the cells that drive the output ports
# The partition's own output budget leaves the top less than the arcs that
# a recovery there allows, and one build's egress arcs grew by up to 52 ps
# (an egress flop and its port buffer each one Vt higher), which the top's
# 444 ps budget missed by 33 ps. Each output port's cone back to its
# registers keeps its Vt.
set port_cone [dict create]
foreach port [$block getBTerms] {
  if { [$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL" } {
    continue
  }
  set nets [list [$port getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { [dict exists $port_cone $driver] || [[$driver getMaster] isBlock] } {
        continue
      }
      dict set port_cone $driver 1
      if { [$driver findITerm CLK] ne "NULL" } {
        continue
      }
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend nets [$input getNet]
        }
      }
    }
  }
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch] \
    || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    continue
  }
  set name [$master getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem vt] } {
    continue
  }
  set slower [$db findMaster [expr { $vt eq "SL" ? "${stem}L" : "${stem}R" }]]
  if { $slower eq "NULL" || [string match ICG* $name] } {
    continue
  }
  set blocked 0
  foreach pattern $dont_use {
    if { [string match $pattern [$slower getName]] } {
      set blocked 1
    }
  }
  set clocked 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      set clocked 1
    }
  }
  # Keep the drivers of memory pins
  # The memories' views allow 227 ps of input slew. Their enables come
  # from small gates over long wires, and a slower Vt there broke the limit
  # (503 ps at u_seqcnt) once fewer hold buffers stood in front of the pins.
  set drives_memory 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [[[$load getInst] getMaster] isBlock] } {
          set drives_memory 1
        }
      }
    }
  }
  if { !$blocked && !$clocked && !$drives_memory && ![dict exists $port_cone $inst] } {
    lappend candidates [list $inst $master $slower]
  }
}

# Keep the margin, or the worst slack where that is lower already
# A path under the margin has no cell with slack to give, so the floor
# only keeps it from getting worse.
set floor [expr { min($recovery_margin, [design_slack]) }]
puts [format "Vt recovery: %d cells may take a higher Vt, setup floor %.1f ps" [llength $candidates] $floor]
report_vt "before Vt recovery"

# Swap in rounds of falling slack
# Each round swaps every candidate whose worst pin slack exceeds the
# threshold. Cells of this round on a path that falls under the floor go
# back, and the round ends when no path is under it. A round that cannot
# be mended is taken back whole, and the recovery stops there.
foreach threshold [list 150 100 70 50 [expr { $recovery_margin + 20 }] [expr { $recovery_margin + 12 }]] {
  set swapped [dict create]
  set remaining {}
  foreach candidate $candidates {
    lassign $candidate inst master slower
    if { [cell_slack $inst] > $threshold } {
      $inst swapMaster $slower
      dict set swapped $inst $master
    } else {
      lappend remaining $candidate
    }
  }
  set count [dict size $swapped]
  for { set pass 1 } { $pass <= 8 && [design_slack] < $floor } { incr pass } {
    set reverted 0
    foreach end [find_timing_paths -path_delay max -slack_max $floor -group_path_count 2000 \
      -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if { $inst ne "NULL" && [dict exists $swapped $inst] } {
          $inst swapMaster [dict get $swapped $inst]
          dict unset swapped $inst
          incr reverted
        }
      }
    }
    if { $reverted == 0 } {
      break
    }
  }
  if { [design_slack] < $floor } {
    dict for {inst master} $swapped {
      $inst swapMaster $master
    }
    puts [format "Vt recovery: above %.0f ps, %d cells swapped and taken back, since the worst slack fell under the floor" \
      $threshold $count]
    break
  }
  puts [format "Vt recovery: above %.0f ps, %d cells took a higher Vt, %d went back, worst slack %.1f ps" \
    $threshold [dict size $swapped] [expr { $count - [dict size $swapped] }] [design_slack]]

  # Keep the swapped cells as candidates for the next step up
  dict for {inst master} $swapped {
    set name [[$inst getMaster] getName]
    if { [regexp {^(.*_ASAP7_75t_)L$} $name -> stem] } {
      set slower [$db findMaster "${stem}R"]
      if { $slower ne "NULL" } {
        lappend remaining [list $inst [$inst getMaster] $slower]
      }
    }
  }
  set candidates $remaining
}
report_vt "after Vt recovery"
