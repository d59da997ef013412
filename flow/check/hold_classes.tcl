# Hold buffers by endpoint class

# Load the routed layout
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set prefixes $::env(HOLD_PREFIX)
puts "hold classes: [$block getName] from $::env(HOLD_DEF)"

# Sort the instances into hold buffers, registers and macros
# A register is any cell with a CLK pin that is not a clock gate; its
# clock net is the leaf that launches or captures on it.
set hold_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set matched ""
  foreach prefix $prefixes {
    if { [regexp "^${prefix}\[0-9\]+$" $name] } {
      set matched $prefix
    }
  }
  if { $matched ne "" } {
    set is_hold($name) 1
    incr hold_count
    incr prefix_count($matched)
    continue
  }
  if { [$master getType] eq "BLOCK" } {
    set macro($name) [$master getName]
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin ne "NULL" && ![string match "ICG*" [$master getName]] } {
    set clock_net [$clock_pin getNet]
    set leaf($name) [expr { $clock_net eq "NULL" ? "none" : [$clock_net getName] }]
    set scan_flop($name) [expr { [$inst findITerm SI] ne "NULL" }]
  }
}
if { $hold_count == 0 } {
  error "no instance named [join [lmap prefix $prefixes { string cat $prefix N }] { or }] in $::env(HOLD_DEF)"
}
puts "hold classes: $hold_count hold buffers"
foreach prefix $prefixes {
  puts "hold classes: [expr { [info exists prefix_count($prefix)] ? $prefix_count($prefix) : 0 }] named ${prefix}N"
}

# Output and input pin of a buffer
proc buffer_pins { inst } {
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    switch [$iterm getIoType] {
      INPUT { set in $iterm }
      OUTPUT { set out $iterm }
    }
  }
  if { $in eq "" || $out eq "" } {
    error "[$inst getName] is not a buffer with one input and one output"
  }
  return [list $in $out]
}

# Buffer or inverter of the logic, which the sink search passes through
proc is_repeater { inst } {
  global leaf macro
  set name [$inst getName]
  if { [info exists leaf($name)] || [info exists macro($name)] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    switch [$iterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

# Sinks behind a net, through further hold buffers, buffers and inverters
proc net_sinks { net } {
  global is_hold
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [info exists is_hold([$inst getName])] || [is_repeater $inst] } {
      set out_net [[lindex [buffer_pins $inst] 1] getNet]
      if { $out_net ne "NULL" } {
        lappend sinks {*}[net_sinks $out_net]
      }
    } else {
      lappend sinks [list pin [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend sinks [list port [$bterm getName] ""]
    }
  }
  return $sinks
}

# Launch points in the fan-in cone of a net
# Each is a register's clock net, a macro, or an input port. The cone
# stops at registers, macros and ports, and every net is visited once.
proc cone_sources { net } {
  global cone leaf macro
  set name [$net getName]
  if { [info exists cone($name)] } {
    return $cone($name)
  }
  set cone($name) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      lappend found "port"
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if { [info exists leaf($inst_name)] } {
      lappend found "leaf $leaf($inst_name)"
    } elseif { [info exists macro($inst_name)] } {
      lappend found "macro $macro($inst_name)"
    } else {
      foreach input [$inst getITerms] {
        if { [$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL" && [$input getNet] ne "NULL" } {
          lappend found {*}[cone_sources [$input getNet]]
        }
      }
    }
  }
  set cone($name) [lsort -unique $found]
  return $cone($name)
}

# Net that drives a chain of hold buffers
proc chain_input { inst } {
  global is_hold
  while { 1 } {
    set net [[lindex [buffer_pins $inst] 0] getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![info exists is_hold([$driver getName])] } {
      return $net
    }
    set inst $driver
  }
}

# Class of one sink against the chain's launch points
proc sink_class { sink sources } {
  global leaf macro scan_flop
  lassign $sink kind inst pin
  if { $kind eq "port" } {
    return "ports"
  }
  if { [info exists macro($inst)] } {
    if { $macro($inst) eq $::env(HOLD_PARTITION) } {
      return "partition inputs"
    }
    return "memory inputs"
  }
  if { [info exists leaf($inst)] } {
    if { $pin eq "SI" && $scan_flop($inst) && [lsearch -glob $sources "leaf *"] >= 0 } {
      return "scan-chain hops"
    }
    if { [lsearch -exact $sources "leaf $leaf($inst)"] >= 0 } {
      return "register pairs on one leaf"
    }
  }
  if { [lsearch -exact $sources "port"] >= 0 } {
    return "ports"
  }
  if { [info exists leaf($inst)] && [lsearch -glob $sources "leaf *"] >= 0 } {
    return "registers on other leaves"
  }
  if { $::env(HOLD_PARTITION) ne "" && [lsearch -exact $sources "macro $::env(HOLD_PARTITION)"] >= 0 } {
    return "partition outputs"
  }
  return "other"
}

# Classify every hold buffer by the first class that one of its sinks takes
set order [list "memory inputs" "partition inputs" "scan-chain hops" "register pairs on one leaf" \
  "partition outputs" "ports" "registers on other leaves" "other"]
foreach class $order {
  set count($class) 0
}
set mixed 0
interp recursionlimit {} 100000
foreach name [lsort -dictionary [array names is_hold]] {
  set inst [$block findInst $name]
  set out_net [[lindex [buffer_pins $inst] 1] getNet]
  set in_net [chain_input $inst]
  if { $out_net eq "NULL" || $in_net eq "" } {
    error "hold buffer $name has an unconnected pin"
  }
  set sources [cone_sources $in_net]
  set classes {}
  foreach sink [net_sinks $out_net] {
    lappend classes [sink_class $sink $sources]
  }
  if { [llength $classes] == 0 } {
    error "hold buffer $name drives nothing"
  }
  set classes [lsort -unique $classes]
  if { [llength $classes] > 1 } {
    incr mixed
  }
  foreach class $order {
    if { [lsearch -exact $classes $class] >= 0 } {
      incr count($class)
      break
    }
  }
  if { $class eq "other" } {
    lassign [lindex [net_sinks $out_net] 0] kind sink_inst sink_pin
    set master [[[$block findInst $sink_inst] getMaster] getName]
    set key "[regsub {_ASAP7.*} $master {}]:$sink_pin"
    incr other_sink($key)
  }
}

# Report
set total 0
puts [format "%-28s %8s %7s" "endpoint class" "buffers" "share"]
foreach class $order {
  incr total $count($class)
  puts [format "%-28s %8d %6.1f%%" $class $count($class) [expr { 100.0 * $count($class) / $hold_count }]]
}
puts [format "%-28s %8d" "total" $total]
foreach key [array names other_sink] {
  lappend other_list [list $key $other_sink($key)]
}
if { [info exists other_list] } {
  puts "other sinks: [join [lrange [lsort -integer -decreasing -index 1 $other_list] 0 7] {, }]"
}
puts "hold classes: $mixed buffers reach sinks of more than one class and count in the first"
if { $total != $hold_count } {
  error "classified $total of $hold_count hold buffers"
}
