# Port partition, scan shift mode

# Set the budgets in ps and fF
set shift_period 10000
set core_setup_uncertainty 27
set hold_uncertainty 8
set shift_input 3300
set shift_output 3300
set port_load 5
set port_driver BUFx4_ASAP7_75t_L

# Create the shift clock on the core clock port
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Shift mode holds scan_en high, so every chain register loads its scan input and every
# clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds test_mode high, as at the top, although the partition reads it nowhere yet
set_case_analysis 1 [get_ports test_mode]

# Drive and load the ports as the top's buffers do
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Time every port against the shift clock
set shift_in [all_inputs -no_clocks]
set_input_delay {*}$core_outside -max $shift_input $shift_in
set_input_delay {*}$core_outside -min 0 $shift_in
set_output_delay {*}$core_outside -max $shift_output [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
