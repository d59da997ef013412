# Netlist reader for the netlist simulations

# Read the port directions of every module in the given Verilog files
# Cell models and a partition's netlist are read alike. Only module headers
# and their input and output declarations are looked at.
proc read_directions { files } {
  global direction width
  foreach file $files {
    set channel [open $file r]
    set module ""
    while { [gets $channel line] >= 0 } {
      if { [regexp {^\s*module\s+([^\s(;]+)} $line -> name] } {
        set module $name
        set parameters [dict create]
        continue
      }
      if { $module eq "" } {
        continue
      }
      if { [regexp {^\s*endmodule} $line] } {
        set module ""
        continue
      }
      if { [regexp {^\s*parameter\s+(\w+)\s*=\s*(\d+)} $line -> name value] } {
        dict set parameters $name $value
        continue
      }
      if { [regexp {^\s*(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[([^\]:]+):([^\]]+)\]\s*)?([^;]*)} $line -> kind high low names] } {
        foreach name [split $names ","] {
          set name [string trim $name " \t;"]
          if { $name eq "" } {
            continue
          }
          set direction($module,$name) $kind
          if { $high ne "" } {
            dict for { parameter value } $parameters {
              regsub -all "\\m$parameter\\M" $high $value high
              regsub -all "\\m$parameter\\M" $low $value low
            }
            set width($module,$name) [list [expr $high] [expr $low]]
          }
        }
      }
    }
    close $channel
  }
}

# Give a net name one spelling, without the escape and its trailing space
proc net_name { text } {
  set text [string trim $text]
  if { [string index $text 0] eq "\\" } {
    set text [string range $text 1 end]
  }
  return $text
}

# Return the bits of a declared bus, most significant first
proc bus_bits { name range } {
  lassign $range high low
  set bits {}
  if { $high >= $low } {
    for { set bit $high } { $bit >= $low } { incr bit -1 } {
      lappend bits "$name\[$bit\]"
    }
  } else {
    for { set bit $high } { $bit <= $low } { incr bit } {
      lappend bits "$name\[$bit\]"
    }
  }
  return $bits
}

# Follow assign aliases to one representative net
proc alias { net } {
  global alias_of
  while { [info exists alias_of($net)] } {
    set net $alias_of($net)
  }
  return $net
}

# Read one flat module of a netlist
# Fills cell_of, pins_of (pin to net), loads and driver, port_dir and the
# list of instances. Hierarchical instances (a partition at the top) keep
# their bus pins bit by bit.
proc read_netlist { file top } {
  global direction width cell_of pins_of loads driver port_dir port_bits alias_of instances wire_width
  set channel [open $file r]
  set text [read $channel]
  close $channel
  regsub -all -line {//.*$} $text "" text

  set start [string first "module $top " $text]
  if { $start < 0 } {
    set start [string first "module $top(" $text]
  }
  if { $start < 0 } {
    error "module $top not found in $file"
  }
  set stop [string first "endmodule" $text $start]
  set text [string range $text $start [expr { $stop - 1 }]]

  set instances {}
  set assigns {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if { $statement eq "" } {
      continue
    }
    if { [regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind high low names] } {
      foreach name [split $names ","] {
        set name [net_name $name]
        if { $name eq "" } {
          continue
        }
        if { $high ne "" } {
          set wire_width($name) [list $high $low]
          set bits [bus_bits $name [list $high $low]]
        } else {
          set bits [list $name]
        }
        if { $kind ne "wire" } {
          foreach bit $bits {
            set port_dir($bit) $kind
          }
          set port_bits($name) $bits
        }
      }
      continue
    }
    if { [regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right] } {
      lappend assigns [list [net_name $left] [net_name $right]]
      continue
    }
    if { [regexp {^module\s} $statement] || [regexp {^endmodule} $statement] } {
      continue
    }
    if { ![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> cell inst body] } {
      error "unparsed statement in $file: [string range $statement 0 120]"
    }
    set inst [net_name $inst]
    set cell_of($inst) $cell
    lappend instances $inst
    set pins [dict create]
    foreach { match pin connection } [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|\\\S+\s|[^()\s]*)\s*\)} $body] {
      if { $connection eq "" } {
        continue
      }
      if { [info exists width($cell,$pin)] } {
        set pin_bits [bus_bits $pin $width($cell,$pin)]
        if { [string index $connection 0] eq "\{" } {
          set nets [lmap item [split [string range $connection 1 end-1] ","] { net_name $item }]
        } elseif { [info exists wire_width($connection)] } {
          set nets [bus_bits $connection $wire_width($connection)]
        } else {
          error "$inst.$pin: bus pin connected to $connection"
        }
        if { [llength $nets] != [llength $pin_bits] } {
          error "$inst.$pin: [llength $nets] nets on [llength $pin_bits] pin bits"
        }
        foreach pin_bit $pin_bits net $nets {
          dict set pins $pin_bit $net
        }
      } else {
        dict set pins $pin [net_name $connection]
      }
    }
    set pins_of($inst) $pins
  }

  # Resolve the assigns before nets are indexed
  foreach pair $assigns {
    lassign $pair left right
    if { [regexp {^\d+'[bhd]} $right] } {
      continue
    }
    set left [alias $left]
    set right [alias $right]
    if { $left ne $right } {
      if { [info exists port_dir($left)] } {
        set alias_of($right) $left
      } else {
        set alias_of($left) $right
      }
    }
  }

  # Index loads and drivers
  foreach inst $instances {
    set cell $cell_of($inst)
    dict for { pin net } $pins_of($inst) {
      if { [regexp {^\d+'[bhd]} $net] } {
        continue
      }
      set net [alias $net]
      set base [regsub {\[\d+\]$} $pin ""]
      if { ![info exists direction($cell,$base)] } {
        error "no direction for pin $pin of $cell ($inst)"
      }
      if { $direction($cell,$base) eq "output" } {
        if { [info exists driver($net)] } {
          error "net $net has two drivers: $inst.$pin and [join $driver($net) .]"
        }
        set driver($net) [list $inst $pin]
      } else {
        lappend loads($net) [list $inst $pin]
      }
    }
  }
}

# Return the net on an instance pin after aliases, or an empty string
proc pin_net { inst pin } {
  global pins_of
  if { ![dict exists $pins_of($inst) $pin] } {
    return ""
  }
  set net [dict get $pins_of($inst) $pin]
  if { [regexp {^\d+'[bhd]} $net] } {
    return $net
  }
  return [alias $net]
}

# Classify a cell as a buffer (0), an inverter (1) or neither (-1)
proc pass_parity { cell } {
  if { [regexp {^(BUF|HB|CKBUF)} $cell] } {
    return 0
  }
  if { [regexp {^(INV|CKINV)} $cell] } {
    return 1
  }
  return -1
}
