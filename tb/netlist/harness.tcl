# Port harness of a netlist

source [file join [file dirname [info script]] netlist.tcl]

lassign $argv level netlist out_file

# Read the level's port list from its netlist header
read_directions [list $netlist]
set ports {}
foreach key [lsort -dictionary [array names direction "$level,*"]] {
  lappend ports [lindex [split $key ,] 1]
}
if { [llength $ports] == 0 } {
  puts "harness: FAIL no ports of $level in $netlist"
  exit 1
}

# Inputs that the testbench drives itself
set own_inputs {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode scan_in}

proc declared_width { name } {
  global width level
  if { [info exists width($level,$name)] } {
    lassign $width($level,$name) high low
    return [expr { abs($high - $low) + 1 }]
  }
  return 1
}

proc range_text { name } {
  global width level
  if { [info exists width($level,$name)] } {
    lassign $width($level,$name) high low
    return "\[$high:$low\] "
  }
  return ""
}

set lines {}
lappend lines "// written by tb/netlist/harness.tcl from $netlist"

# Declare the ports
foreach port $ports {
  if { $direction($level,$port) eq "input" } {
    lappend lines "logic [range_text $port]$port;"
  } else {
    lappend lines "wire [range_text $port]$port;"
  }
}
if { "fabric_clk" in $ports } {
  lappend lines "`define NETSIM_FABRIC"
}

# Instantiate the netlist
lappend lines "" "$level dut ("
set connections [lmap port $ports { format "    .%s(%s)" $port $port }]
lappend lines [join $connections ",\n"] ");"

# Idle the other inputs
# Handshake inputs go low. Data inputs go low, or unknown where the testbench
# asks for it, to show that nothing reads them while their valid is low.
lappend lines "" "task automatic idle_inputs(bit unknown_data);"
foreach port $ports {
  if { $direction($level,$port) ne "input" || $port in $own_inputs } {
    continue
  }
  if { [regexp {_valid$|_credit$|^ahb_(sel|trans|ready)$} $port] } {
    lappend lines "    $port = '0;"
  } else {
    lappend lines "    $port = unknown_data ? 'x : '0;"
  }
}
lappend lines "endtask"

# List the outputs with their values
set outputs {}
foreach port $ports {
  if { $direction($level,$port) eq "output" } {
    lappend outputs $port
  }
}
set names [lmap port $outputs { format {"%s"} $port }]
lappend lines "" "localparam int OUTPUT_COUNT = [llength $outputs];"
lappend lines "localparam string OUTPUT_NAME \[OUTPUT_COUNT\] = '{[join $names {, }]};"
lappend lines "localparam int OUTPUT_WIDTH \[OUTPUT_COUNT\] = '{[join [lmap port $outputs { declared_width $port }] {, }]};"
lappend lines "" "function automatic logic \[127:0\] output_value(int index);"
lappend lines "    case (index)"
set index 0
foreach port $outputs {
  lappend lines "        $index: return 128'($port);"
  incr index
}
lappend lines "        default: return 'x;" "    endcase" "endfunction"

set channel [open $out_file w]
puts $channel [join $lines "\n"]
close $channel
puts "harness: $level has [llength $ports] ports, [llength $outputs] of them outputs"
