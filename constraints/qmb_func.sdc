# CLOCKS
create_clock -name core -period 1067 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

# TEST CONTROLS
# Shift is off in the functional mode, so the scan multiplexers pass D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# PARTITION PORTS
# Each bus has one cycle of flight between a top station register and a
# partition edge register. The top side takes 640 ps of the 1,067 ps
# (launch, repeated route across the band), the partition keeps 427 ps,
# uncertainty included, for its edge buffer, route and register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core]
set_input_delay {*}$outside -max 640 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 640 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
