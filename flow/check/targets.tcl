# Layout target check

set level $::env(TARGETS_LEVEL)
set report_lines {}
set failures [dict create]

# Record one failed item
proc fail { check message } {
  upvar #0 failures failures
  dict lappend failures $check $message
  set count [llength [dict get $failures $check]]
  if { $count <= 10 } {
    puts "FAIL $check: $message"
  } elseif { $count == 11 } {
    puts "FAIL $check: further items of this check are counted, not printed"
  }
}

# Print a figure and keep it for the report
proc figure { name value } {
  upvar #0 report_lines report_lines
  puts "Targets $name: $value"
  lappend report_lines "figure $name $value"
}

# Stop on an input that can't be read
proc need_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    puts "Targets: missing or empty input $path"
    exit 2
  }
  upvar #0 report_lines report_lines
  set digest [string range [lindex [exec sha256sum $path] 0] 0 11]
  lappend report_lines "source $path sha256 $digest [clock format [file mtime $path] -format %Y-%m-%dT%H:%M:%S -gmt 1]"
  puts "Targets: reading $path (sha256 $digest)"
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc percent { part whole } {
  if { $whole == 0 } {
    return 0.0
  }
  return [expr { 100.0 * $part / $whole }]
}

# Load a fresh layout or netlist in place of the previous one
proc load_layout { kind path } {
  need_file $path
  set chip [[ord::get_db] getChip]
  if { $chip ne "NULL" } {
    odb::dbChip_destroy $chip
  }
  if { $kind eq "def" } {
    read_def $path
  } else {
    read_verilog $path
    link_design $::env(TARGETS_DESIGN)
  }
  set block [ord::get_db_block]
  if { $block eq "NULL" || [llength [$block getInsts]] == 0 } {
    puts "Targets: $path holds no instances"
    exit 2
  }
  return $block
}

# Read the technology and the cell views
foreach lef [concat $::env(TARGETS_TECH_LEF) $::env(TARGETS_CELL_LEFS)] {
  need_file $lef
  read_lef $lef
}
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $::env(TARGETS_SIGNAL_TOP_LAYER)]
set top_level [$top_layer getRoutingLevel]
set supply_only_levels {}
foreach name $::env(TARGETS_SUPPLY_ONLY_LAYERS) {
  lappend supply_only_levels [[$tech findLayer $name] getRoutingLevel]
}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# Sum the rows that can take cells
# A row loses every site under a macro or a hard placement blockage, which
# the flow lays over each macro halo.
proc placeable_row_area { block } {
  set keepouts {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend keepouts [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
      lappend keepouts [$blockage getBBox]
    }
  }
  set area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach keepout $keepouts {
      if { [$keepout yMin] < [$box yMax] && [$keepout yMax] > [$box yMin] \
        && [$keepout xMin] < [$box xMax] && [$keepout xMax] > [$box xMin] } {
        lappend spans [list [expr { max([$keepout xMin], [$box xMin]) }] [expr { min([$keepout xMax], [$box xMax]) }]]
      }
    }
    set free [$box dx]
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      set x0 [expr { max($x0, $reach) }]
      if { $x1 > $x0 } {
        set free [expr { $free - ($x1 - $x0) }]
        set reach $x1
      }
    }
    set area [expr { $area + double($free) * [$box dy] }]
  }
  return [expr { $area / pow([$block getDbUnitsPerMicron], 2) }]
}

# Sum the standard-cell area without fill, decap and taps
proc logic_cell_area { block } {
  upvar #0 physical_types physical_types
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$master getType] ni $physical_types } {
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  return [expr { $area / pow([$block getDbUnitsPerMicron], 2) }]
}

# Count cells by threshold voltage
# Every standard cell counts in one total, and the logic cells (without
# fill, decap and taps) in another; the limit holds for both.
set vt_names {}
foreach {vt suffix} $::env(TARGETS_VT_SUFFIXES) {
  lappend vt_names $vt
}
set limited $::env(TARGETS_VT_LIMITED)

proc count_vt { block } {
  upvar #0 vt_names vt_names physical_types physical_types
  set counts [dict create]
  foreach scope {std logic} {
    dict set counts $scope all 0
    foreach vt $vt_names {
      dict set counts $scope $vt 0
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set kind ""
    foreach {vt suffix} $::env(TARGETS_VT_SUFFIXES) {
      if { [string match *$suffix [$master getName]] } {
        set kind $vt
        break
      }
    }
    if { $kind eq "" } {
      fail vt_mix "[$inst getName] ([$master getName]) has no known threshold voltage"
      continue
    }
    set scopes std
    if { [$master getType] ni $physical_types } {
      lappend scopes logic
    }
    foreach scope $scopes {
      foreach key [list all $kind] {
        dict set counts $scope $key [expr { [dict get $counts $scope $key] + 1 }]
      }
    }
  }
  return $counts
}

# Print the counts of one level and check its share
proc report_vt { prefix counts check } {
  upvar #0 vt_names vt_names limited limited
  foreach scope {std logic} {
    figure ${prefix}${scope}_cells [dict get $counts $scope all]
    foreach vt $vt_names {
      figure ${prefix}${scope}_cells_$vt [dict get $counts $scope $vt]
    }
    set share [percent [dict get $counts $scope $limited] [dict get $counts $scope all]]
    figure ${prefix}${scope}_cells_${limited}_pct [format %.2f $share]
    if { [dict get $counts $scope all] == 0 } {
      fail $check "no $scope cells to count"
    }
    if { $share > $::env(TARGETS_VT_MAX_PCT) } {
      fail $check [format "%s is %.2f%% of the %s cells, over %s%%" $limited $share $scope $::env(TARGETS_VT_MAX_PCT)]
    }
  }
}

# Check the start utilization of a partition
# The synthesized netlist gives the cells, before scan flops, port buffers
# and repair, and the floorplan with its grid and taps gives the rows.
if { $::env(TARGETS_START_NETLIST) ne "" } {
  set block [load_layout verilog $::env(TARGETS_START_NETLIST)]
  set start_cells [logic_cell_area $block]
  set block [load_layout def $::env(TARGETS_START_DEF)]
  set start_rows [placeable_row_area $block]
  set start [percent $start_cells $start_rows]
  figure start_cell_area_um2 [format %.1f $start_cells]
  figure start_row_area_um2 [format %.1f $start_rows]
  figure start_utilization_pct [format %.2f $start]
  lassign $::env(TARGETS_START_UTILIZATION) goal tolerance
  if { abs($start - $goal) > $tolerance } {
    fail start_utilization [format "%.2f%% is not within %s points of %s%%" $start $tolerance $goal]
  }
}

# Count the cells of the partition that the top holds
if { $::env(TARGETS_PORT_DEF) ne "" } {
  set block [load_layout def $::env(TARGETS_PORT_DEF)]
  set port_counts [count_vt $block]
}

# Read the final layout
set block [load_layout def $::env(TARGETS_FINAL_DEF)]

# Record the die and the core
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  figure ${name}_width_um [format %.3f [um [$box dx]]]
  figure ${name}_height_um [format %.3f [um [$box dy]]]
  figure ${name}_area_um2 [format %.1f [expr { [um [$box dx]] * [um [$box dy]] }]]
}

# Report the final utilization
set final_cells [logic_cell_area $block]
set final_rows [placeable_row_area $block]
figure final_cell_area_um2 [format %.1f $final_cells]
figure final_row_area_um2 [format %.1f $final_rows]
figure final_utilization_pct [format %.2f [percent $final_cells $final_rows]]

# Check the share of the level
set counts [count_vt $block]
report_vt "" $counts vt_mix
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(TARGETS_PARTITION_MASTER) } {
    lappend partitions $inst
  }
}

# Count the whole hierarchy
# The top's own cells add to those of every partition copy.
if { $::env(TARGETS_PORT_DEF) ne "" } {
  set copies [llength $partitions]
  figure partition_copies $copies
  foreach scope {std logic} {
    figure partition_${scope}_cells [dict get $port_counts $scope all]
    figure partition_${scope}_cells_$limited [dict get $port_counts $scope $limited]
  }
  set hierarchy [dict create]
  foreach scope {std logic} {
    foreach key [concat all $vt_names] {
      dict set hierarchy $scope $key [expr { [dict get $counts $scope $key] + $copies * [dict get $port_counts $scope $key] }]
    }
  }
  report_vt hierarchy_ $hierarchy vt_mix_hierarchy
}

# Check the outline of the strip
if { $::env(TARGETS_ASPECT) ne "" } {
  lassign $::env(TARGETS_ASPECT) goal tolerance
  set aspect [expr { double([$die dx]) / [$die dy] }]
  figure die_aspect_ratio [format %.4f $aspect]
  if { abs($aspect / $goal - 1.0) * 100.0 > $tolerance } {
    fail aspect_ratio [format "the die is %.4f:1, not within %s%% of %s:1" $aspect $tolerance $goal]
  }
}

# Check the outline against the slot of the derivative
# TARGETS_SLOT gives the greatest height and length of the die in um.
if { $::env(TARGETS_SLOT) ne "" } {
  lassign $::env(TARGETS_SLOT) height_max width_max
  if { [um [$die dy]] > $height_max } {
    fail die_height [format "the die is %.3f um tall, over %s um" [um [$die dy]] $height_max]
  }
  if { [um [$die dx]] > $width_max } {
    fail die_width [format "the die is %.3f um long, over %s um" [um [$die dx]] $width_max]
  }
}

# Check the partitions in a row and the channels between them
if { $::env(TARGETS_PARTITION_COUNT) ne "" } {
  figure partitions [llength $partitions]
  if { [llength $partitions] != $::env(TARGETS_PARTITION_COUNT) } {
    fail partition_row "[llength $partitions] partitions, the strip needs $::env(TARGETS_PARTITION_COUNT)"
  }
  set partitions [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } $partitions]
  figure partition_order [join [lmap inst $partitions { $inst getName }] ,]
  set first [lindex $partitions 0]
  set widest 0.0
  set previous ""
  foreach inst $partitions {
    set box [$inst getBBox]
    figure partition_[$inst getName]_box [format %.3f,%.3f,%.3f,%.3f [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]]]
    if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
      fail partition_row "[$inst getName] is [$inst getPlacementStatus]"
    }
    if { [$box yMin] != [[$first getBBox] yMin] || [$box yMax] != [[$first getBBox] yMax] } {
      fail partition_row [format "%s spans y %.3f to %.3f um, %s %.3f to %.3f um" [$inst getName] \
        [um [$box yMin]] [um [$box yMax]] [$first getName] [um [[$first getBBox] yMin]] [um [[$first getBBox] yMax]]]
    }
    if { [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] \
      || [$box yMax] > [$die yMax] } {
      fail partition_row "[$inst getName] is not inside the die"
    }
    if { $previous ne "" } {
      set gap [um [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
      set widest [expr { max($widest, $gap) }]
      figure channel_[$previous getName]_[$inst getName]_um [format %.3f $gap]
      if { $gap < 0 } {
        fail partition_row [format "%s overlaps %s by %.3f um" [$inst getName] [$previous getName] [expr { -$gap }]]
      } elseif { $gap > $::env(TARGETS_CHANNEL_MAX_UM) } {
        fail channels [format "%.3f um between %s and %s, over %s um" $gap [$previous getName] [$inst getName] \
          $::env(TARGETS_CHANNEL_MAX_UM)]
      }
    }
    set previous $inst
  }
  figure channel_max_um [format %.3f $widest]
}

# Name a via by the metals that it joins
proc via_name { via } {
  return [[$via getBottomLayer] getName]_[[$via getTopLayer] getName]
}

# Check the layers of every signal wire and via
# A via counts on the metal above its cut. Segments are counted between
# successive points of a path, and from a via to the next point.
set tech_levels [dict create]
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] > 0 } {
    dict set tech_levels [$layer getRoutingLevel] [$layer getName]
  }
}
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set shapes [dict create]
set highest 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set levels {}
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $decoder begin $wire
    set open_point 0
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        break
      } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
        set via [expr { $op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
        lappend levels [[$via getTopLayer] getRoutingLevel] "via [via_name $via]"
        set open_point 1
      } elseif { $op in $path_ops } {
        lappend levels [[$decoder getLayer] getRoutingLevel] ""
        set open_point 0
      } elseif { $op in $point_ops } {
        lappend levels [[$decoder getLayer] getRoutingLevel] [expr { $open_point ? "wire" : "" }]
        set open_point 1
      } elseif { $op == $odb::dbWireDecoder_RECT } {
        lappend levels [[$decoder getLayer] getRoutingLevel] wire
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        lappend levels [[$via getTopLayer] getRoutingLevel] "via [via_name $via]"
      } else {
        lappend levels [[$box getTechLayer] getRoutingLevel] wire
      }
    }
  }
  set reported {}
  foreach {routing_level kind} $levels {
    set layer_name [dict get $tech_levels $routing_level]
    if { $kind eq "wire" } {
      dict incr shapes "wire $layer_name"
    } elseif { $kind ne "" } {
      dict incr shapes $kind
    }
    set highest [expr { max($highest, $routing_level) }]
    set what [expr { $kind eq "" ? "wire" : [lindex $kind 0] }]
    if { "wire_layers" ni $reported && $routing_level > $top_level } {
      fail wire_layers "signal net [$net getName] has a $what on $layer_name"
      lappend reported wire_layers
    }
    if { "power_layers" ni $reported && $routing_level in $supply_only_levels } {
      fail power_layers "signal net [$net getName] has a $what on $layer_name"
      lappend reported power_layers
    }
  }
}
foreach key [lsort -dictionary [dict keys $shapes]] {
  lassign $key kind name
  figure signal_${kind}s_$name [dict get $shapes $key]
}
if { [llength [lsearch -all [dict keys $shapes] "wire *"]] == 0 } {
  fail wire_layers "the layout has no routed signal wire"
}
figure signal_top_layer [expr { $highest > 0 ? [dict get $tech_levels $highest] : "none" }]

# Check that the supply nets have special wiring only
set supply_highest 0
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  if { $supply && [$net getWire] ne "NULL" } {
    fail power_layers "supply net [$net getName] has regular wiring"
  }
  if { !$supply } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        set routing_level [[$via getTopLayer] getRoutingLevel]
      } else {
        set routing_level [[$box getTechLayer] getRoutingLevel]
      }
      set supply_highest [expr { max($supply_highest, $routing_level) }]
    }
  }
}
figure supply_top_layer [expr { $supply_highest > 0 ? [dict get $tech_levels $supply_highest] : "none" }]

# Check the pins of the level
set pin_highest 0
foreach port [$block getBTerms] {
  set supply [expr { [$port getSigType] in {POWER GROUND} }]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" || [$layer getRoutingLevel] == 0 } {
        continue
      }
      set routing_level [$layer getRoutingLevel]
      if { !$supply } {
        set pin_highest [expr { max($pin_highest, $routing_level) }]
        if { $routing_level > $top_level } {
          fail pin_layers "pin [$port getName] is on [$layer getName]"
        }
      }
      if { !$supply && $routing_level in $supply_only_levels } {
        fail power_layers "pin [$port getName] is on [$layer getName]"
      }
    }
  }
}
figure signal_pin_top_layer [expr { $pin_highest > 0 ? [dict get $tech_levels $pin_highest] : "none" }]
if { $pin_highest == 0 } {
  fail pin_layers "the layout has no placed signal pin"
}

# Give the side that the plan puts a pin on
# The partition's plan holds in both products. The top keeps its lanes'
# pins over and under their partitions and chains 0 to 47 on the south
# edge. The strip puts the top's test pins on the west edge, and the
# derivative puts them at the centre of the north edge beside core_clk.
proc pin_side { plan name } {
  if { $plan eq "partition" } {
    if { [regexp {^(rx|mask)_} $name] || [regexp {^scan_(in|out)(\[|$)} $name] } {
      return south
    }
    if { [regexp {^(tx|verdict|inst|rsp|stat)_} $name] || $name in {core_clk core_rst_n} } {
      return north
    }
    if { $name in {scan_en test_mode} } {
      return west
    }
    return ""
  }
  if { [regexp {^(rx|mask)[0-3]_} $name] } {
    return south
  }
  if { [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] } {
    return [expr { $chain < 48 ? "south" : "west" }]
  }
  if { [regexp {^(tx|verdict)[0-3]_} $name] || $name eq "core_clk" } {
    return north
  }
  if { $name in {scan_en test_mode} } {
    return [expr { $plan eq "narrow" ? "north" : "west" }]
  }
  if { [regexp {^ahb_} $name] || $name in {fabric_clk core_rst_n fabric_rst_n} } {
    return west
  }
  return ""
}

# Check the side of every signal pin
# TARGETS_PIN_PLAN names the plan (partition, strip or narrow). The pins
# that the plan puts at the centre of the north edge must stand within
# TARGETS_PIN_CENTRE_UM of it.
if { $::env(TARGETS_PIN_PLAN) ne "" } {
  set plan $::env(TARGETS_PIN_PLAN)
  set centred [expr { $plan eq "narrow" ? {core_clk scan_en test_mode} : {} }]
  set sides [dict create]
  foreach port [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getBTerms]] {
    set name [$port getName]
    if { [$port getSigType] in {POWER GROUND} } {
      continue
    }
    set want [pin_side $plan $name]
    if { $want eq "" } {
      fail pin_sides "$name has no side in the plan"
      continue
    }
    if { [llength [$port getBPins]] == 0 || [$port getFirstPinPlacementStatus] eq "NONE" } {
      fail pin_sides "$name is not placed"
      continue
    }
    set box [$port getBBox]
    set edges {}
    if { [$box yMax] >= [$die yMax] } { lappend edges north }
    if { [$box yMin] <= [$die yMin] } { lappend edges south }
    if { [$box xMin] <= [$die xMin] } { lappend edges west }
    if { [$box xMax] >= [$die xMax] } { lappend edges east }
    if { $want ni $edges } {
      fail pin_sides "$name is on [expr { $edges eq {} ? {no edge} : $edges }], the plan puts it $want"
      continue
    }
    dict incr sides $want
    if { $name in $centred } {
      set offset [um [expr { [$box xCenter] - [$die xCenter] }]]
      figure pin_${name}_from_centre_um [format %.3f $offset]
      if { abs($offset) > $::env(TARGETS_PIN_CENTRE_UM) } {
        fail pin_sides [format "%s is %.3f um from the centre of the north edge, over %s um" $name $offset \
          $::env(TARGETS_PIN_CENTRE_UM)]
      }
    }
  }
  foreach side {north south west east} {
    figure pins_$side [expr { [dict exists $sides $side] ? [dict get $sides $side] : 0 }]
  }
}

# Check the spare groups
# A spare is named spare_NN_CELL_I or spare_NN_tielo/tiehi. Every group must
# hold the same cells, each fixed, side by side in one row, and the spares
# must be TARGETS_SPARE_PCT (least and most) of the components that are not
# fill, decap or taps, the memories included.
if { $::env(TARGETS_SPARE_PCT) ne "" } {
  set groups [dict create]
  set components 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in $physical_types || [string match DECAP* [$master getName]] \
      || [string match FILL* [$master getName]] } {
      continue
    }
    incr components
    if { [regexp {^spare_([0-9]+)_} [$inst getName] -> group] } {
      dict lappend groups $group $inst
    }
  }
  set spares 0
  set mixes [dict create]
  dict for {group cells} $groups {
    incr spares [llength $cells]
    set masters [lsort [lmap inst $cells { [$inst getMaster] getName }]]
    dict lappend mixes $masters $group
    set cells [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } $cells]
    set row [[[lindex $cells 0] getBBox] yMin]
    set reach [[[lindex $cells 0] getBBox] xMin]
    foreach inst $cells {
      set box [$inst getBBox]
      if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
        fail spares "[$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      if { [$box yMin] != $row } {
        fail spares "[$inst getName] stands in another row than its group"
      } elseif { [$box xMin] != $reach } {
        fail spares [format "group %s is split at %s, %.3f um from its neighbour" $group [$inst getName] \
          [um [expr { [$box xMin] - $reach }]]]
      }
      set reach [$box xMax]
    }
  }
  set share [percent $spares $components]
  figure spare_groups [dict size $groups]
  figure spare_cells $spares
  figure spare_components $components
  figure spare_pct [format %.2f $share]
  lassign $::env(TARGETS_SPARE_PCT) least most
  if { [dict size $groups] == 0 } {
    fail spares "the layout has no spare group"
  } elseif { $share < $least || $share > $most } {
    fail spares [format "%d spare cells are %.2f%% of %d components, outside %s%% to %s%%" $spares $share \
      $components $least $most]
  }
  if { [dict size $mixes] > 1 } {
    set common ""
    dict for {masters members} $mixes {
      if { $common eq "" || [llength $members] > [llength [dict get $mixes $common]] } {
        set common $masters
      }
    }
    dict for {masters members} $mixes {
      if { $masters ne $common } {
        set odd [lsort -unique [lmap master $masters { expr { $master in $common ? [continue] : $master } }]]
        fail spares "group [join $members ,] holds [join $odd ,], which the other groups lack"
      }
    }
  }
}

# Check the pins of the partition's abstract
if { $::env(TARGETS_PORT_LEF) ne "" } {
  need_file $::env(TARGETS_PORT_LEF)
  read_lef $::env(TARGETS_PORT_LEF)
  set master [[ord::get_db] findMaster $::env(TARGETS_PARTITION_MASTER)]
  if { $master eq "NULL" } {
    puts "Targets: $::env(TARGETS_PORT_LEF) holds no $::env(TARGETS_PARTITION_MASTER)"
    exit 2
  }
  set lef_signal 0
  set lef_supply 0
  foreach mterm [$master getMTerms] {
    set supply [expr { [$mterm getSigType] in {POWER GROUND} }]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer eq "NULL" || [$layer getRoutingLevel] == 0 } {
          continue
        }
        set routing_level [$layer getRoutingLevel]
        if { $supply } {
          set lef_supply [expr { max($lef_supply, $routing_level) }]
        } else {
          set lef_signal [expr { max($lef_signal, $routing_level) }]
          if { $routing_level > $top_level } {
            fail lef_layers "abstract pin [$mterm getName] is on [$layer getName]"
          }
          if { $routing_level in $supply_only_levels } {
            fail power_layers "abstract pin [$mterm getName] is on [$layer getName]"
          }
        }
      }
    }
  }
  figure lef_signal_pin_top_layer [expr { $lef_signal > 0 ? [dict get $tech_levels $lef_signal] : "none" }]
  if { $lef_signal == 0 } {
    fail lef_layers "the abstract has no signal pin shape"
  }
  figure lef_supply_pin_top_layer [expr { $lef_supply > 0 ? [dict get $tech_levels $lef_supply] : "none" }]
}

# Write the report and compare with the expected outcome
# TARGETS_EXPECT is "pass", or the list of checks that a planted fault must trip.
set failed [lsort [dict keys $failures]]
foreach check $::env(TARGETS_CHECKS) {
  if { [dict exists $failures $check] } {
    lappend report_lines "check $check FAIL [llength [dict get $failures $check]] items"
  } else {
    lappend report_lines "check $check pass"
  }
}
foreach check $failed {
  if { $check ni $::env(TARGETS_CHECKS) } {
    lappend report_lines "check $check FAIL [llength [dict get $failures $check]] items"
  }
}
if { $::env(TARGETS_EXPECT) eq "pass" } {
  set verdict [expr { [llength $failed] == 0 ? "pass" : "FAIL $failed" }]
} else {
  set expected [lsort $::env(TARGETS_EXPECT)]
  set verdict [expr { $failed eq $expected ? "pass, tripped exactly $failed" : "FAIL tripped {$failed}, expected {$expected}" }]
}
lappend report_lines "result $verdict"
set channel [open $::env(TARGETS_REPORT) w]
puts $channel [join $report_lines \n]
close $channel
puts "Targets of $level: $verdict"
puts "Wrote $::env(TARGETS_REPORT)"
if { ![string match pass* $verdict] } {
  exit 1
}
