# Flat design load for the hierarchy checks

set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures {}
puts "Flat load: $level, mode $mode, corner $corner"

# Stop at once on an input that is missing
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_SDC)]
if { $level in {flat top} } {
  lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
if { $level in {flat port} } {
  lappend inputs $::env(PORT_NETLIST) $::env(PORT_SPEF)
}
if { $level eq "top" } {
  lappend inputs $::env(PORT_LEF) $::env(PORT_LIB)
}
foreach input $inputs {
  if { ![file readable $input] || [file size $input] == 0 } {
    puts "FAIL input: $input is missing or empty"
    exit 1
  }
}

# Read the cells of the corner
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the netlists
# The top keeps its partitions as modules, so that each copy's parasitics
# can be read under its own instance.
if { $level eq "top" } {
  read_lef $::env(PORT_LEF)
  read_liberty $::env(PORT_LIB)
}
if { $level in {flat top} } {
  read_verilog $::env(TOP_NETLIST)
}
if { $level in {flat port} } {
  read_verilog $::env(PORT_NETLIST)
}
set design [expr { $level eq "port" ? $::env(PORT_NAME) : $::env(TOP_NAME) }]
link_design -hier $design
set block [ord::get_db_block]
puts "Flat load: linked $design, [llength [$block getInsts]] leaf instances"

# Check that every partition copy is a module of the netlist
# Linking names the copies' modules apart (auth_port_u_port1 and so on).
set instances [expr { $level eq "flat" ? $::env(PORT_INSTANCES) : {} }]
set counts {}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if { [llength $cell] == 0 || ![get_property $cell is_hierarchical]
    || ![string match $::env(PORT_NAME)* [get_property $cell ref_name]] } {
    lappend failures "link: $instance is not a linked $::env(PORT_NAME) module"
  }
  dict set counts $instance 0
}
foreach inst [$block getInsts] {
  set head [lindex [split [$inst getName] /] 0]
  if { [dict exists $counts $head] } {
    dict incr counts $head
  }
}
dict for {instance count} $counts {
  puts "Flat load: $instance holds $count leaf instances"
  if { $count == 0 } {
    lappend failures "link: $instance holds no cells"
  }
}
if { [llength [lsort -unique [dict values $counts]]] > 1 } {
  lappend failures "link: the partition copies differ in size ([dict values $counts])"
}

# Check that every cell has a timing model
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set unlinked [lmap master [dict keys $masters] {
  if { [llength [get_lib_cells -quiet */$master]] > 0 } { continue }
  set master
}]
if { [llength $unlinked] > 0 } {
  lappend failures "link: no timing model for [join $unlinked {, }]"
}
puts "Flat load: [dict size $masters] cell types, [llength $unlinked] without a timing model"

# Read each level's parasitics
# The partition's file is read once for every copy.
if { $level in {flat top} } {
  read_spef $::env(TOP_SPEF)
}
if { $level eq "port" } {
  read_spef $::env(PORT_SPEF)
}
foreach instance [expr { $level eq "flat" ? $::env(PORT_SPEF_PATHS) : {} }] {
  read_spef -path $instance $::env(PORT_SPEF)
}

# Count the drivers without parasitics
# A driver with no net or no load, such as an unused adder output, needs
# none, so only loaded nets count against the limit.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
  || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  lappend failures "parasitics: the annotation report could not be read"
  set unannotated -1
  set partial -1
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if { [llength $net] == 0 } {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  if { [llength $loads] + [llength $ports] > 0 } {
    lappend loaded $name
  }
}
set unannotated_loaded [expr { [llength $loaded] + max(0, $partial) }]
puts "Flat load: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial in part"
if { $unannotated_loaded > $::env(FLAT_UNANNOTATED_MAX) } {
  lappend failures "parasitics: $unannotated_loaded loaded drivers lack parasitics, over $::env(FLAT_UNANNOTATED_MAX) ([join [lrange $loaded 0 4] {, }])"
}

# Read the constraints on the built tree
# The port budgets then count from the registers' mean clock arrival, which
# in a flat session is the mean over every register of the hierarchy.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "Flat load: read $::env(FLAT_SDC)"

