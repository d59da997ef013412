# Port partition synthesis

lassign $argv out_dir threads
set sources [lrange $argv 2 end]
set_thread_count $threads
source [file join [file dirname [info script]] synth_setup.tcl]

# Read the partition's sources, with its synchronous reset
read_rtl -top auth_port -ignore_assertions {*}$sources
set_reset_inputs core_rst_n

# Keep the clock gates that the RTL places, enabled or not
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Build against the functional constraints
read_sdc -read_dir /opt/signoff constraints/auth_port.func.sdc

# Take the clocks as ideal at the registers, because the port budgets count from
# the mean clock arrival there and not from the clock pin
set_clock_latency 0 [all_clocks]

# Lengthen paths by 5% beyond the constraints' derate to leave room for placement
set_layout_estimate -figures {derate 0.05}
synthesize -stages $out_dir/stages

# Write the netlist, the libraries for the equivalence check and the reports
write_netlist $out_dir/synth.v
set channel [open $out_dir/libraries.txt w]
puts $channel [join $libraries \n]
close $channel
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt

# Count the SLVT share of the instances
set instances [llength [get_cells *]]
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]]
set channel [open $out_dir/vt.txt w]
puts $channel [format "instances %d\nslvt %d\nslvt_share %.3f" $instances $slvt [expr {double($slvt) / $instances}]]
close $channel
report_results
