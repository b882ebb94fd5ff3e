# CLOCKS
create_clock -name core -period 1067 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# The tester holds scan idle in func, so the shift enable, test mode and chain inputs are constants here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_in*]

# PARTITION CONSTANTS
# Cell pointers name at most 8,192 cells, so every partition ties bits 15:13 of the pointers
# that it returns low and its timing view has no arc for them. Case analysis holds those
# pins, so the top's capture registers are constants rather than unconstrained endpoints.
set_case_analysis 0 [get_pins {u_qmb*/fp_cell[13] u_qmb*/fp_cell[14] u_qmb*/fp_cell[15]}]
set_case_analysis 0 [get_pins {u_qmb*/ur_cell[13] u_qmb*/ur_cell[14] u_qmb*/ur_cell[15]}]

# PORT LOADS AND DRIVERS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core]
set pclk_outside [at_mean_arrival pclk]

# WEST PORT
set west_in [get_ports ing_* -filter "direction == input"]
set west_out [get_ports ing_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 430 $west_in
set_input_delay {*}$core_outside -min 0 $west_in
set_output_delay {*}$core_outside -max 430 $west_out
set_output_delay {*}$core_outside -min 0 $west_out

# EAST PORT
set east_in [get_ports egr_* -filter "direction == input"]
set east_out [get_ports egr_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 530 $east_in
set_input_delay {*}$core_outside -min 0 $east_in
set_output_delay {*}$core_outside -max 530 $east_out
set_output_delay {*}$core_outside -min 0 $east_out

# APB PORT
set apb_in [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$pclk_outside -max 4500 $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max 4500 $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# SCAN OUTPUTS
set_output_delay {*}$core_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# The chain outputs follow the last flop of each chain but are sampled only in shift, where they are timed.
set_false_path -to [get_ports scan_out*]

# RESETS
# The resets are asynchronous, so their bound counts from the pin itself,
# not from the mean clock arrival that the port budgets use.
set_input_delay -clock core 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# Both resets are asserted asynchronously and released through two-stage synchronizers in each clock domain, so only the flight to the first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold on an asynchronous reset is covered by the synchronizers.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# core and pclk are asynchronous. Every crossing ends on a two-stage synchronizer or on data held stable by a synchronized handshake, so each path keeps a bound on its flight.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core]
# Hold between asynchronous clocks has no meaning; the synchronizers resolve the capture.
set_false_path -hold -from [get_clocks core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM macros have a typical view only, so their delays carry 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_2048x39}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_2048x39}]
