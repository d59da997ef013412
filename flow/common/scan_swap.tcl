# Scan flop swap

# Read the flop map
# SCAN_FLOP_MAP pairs plain and scan masters without the Vt suffix
# (DFFHQNx1:SDFHx1), so each flop keeps its own Vt.
set block [ord::get_db_block]
set db [ord::get_db]
set flop_map [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set flop_map $plain $scan
}

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  utl::error FLW 910 "The design has no scan_en port."
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap each mapped flop
# ASAP7 has no scan flop with Q, so every mapped flop has only QN and the
# chains invert at each stage. SI is tied to the flop's own QN until the
# chains are stitched after the first global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> base suffix] } {
    continue
  }
  if { ![dict exists $flop_map $base] } {
    if { [regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $base] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "[dict get $flop_map $base]_$suffix"]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "No scan master for $master_name."
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if { $net == "NULL" && $pin == "QN" } {
      set net [odb::dbNet_create $block "${name}_qn"]
    }
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

# Report the swap
puts "Scan swap: $swapped flops replaced by scan flops"
foreach item $kept {
  puts "Scan swap: kept $item"
}
