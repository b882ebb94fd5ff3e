# CLOCKS
create_clock -name core -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# The tester holds shift enable and test mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# CORE PORTS AND CHAINS
set core_in [get_ports {ing_* egr_* scan_in[1] scan_in[2] scan_in[3] scan_in[4]} -filter "direction == input"]
set core_out [get_ports {ing_* egr_* scan_out*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 3000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Chain 0 starts on its pclk segment, so its input is captured by pclk.
set_input_delay {*}$pclk_outside -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[0]}]

# APB PORT
set apb_in [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$pclk_outside -max 3000 $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max 3000 $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# RESETS
# The resets are asynchronous, so their bound counts from the pin itself,
# not from the mean clock arrival that the port budgets use.
set_input_delay -clock core 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# Both resets stay asynchronous in shift. Test mode only moves their release from the synchronizers to the pins, so the flight to every reset flop is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold on an asynchronous reset is covered by its release being held for the whole shift.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# core and pclk stay asynchronous in shift. The chain passes from core to pclk through a lockup latch, and the functional crossings end on synchronizers, so each path keeps a bound on its flight.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core]
# Hold between asynchronous clocks has no meaning; the lockup latch and the synchronizers resolve the capture.
set_false_path -hold -from [get_clocks core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM macros have a typical view only, so their delays carry 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_2048x39}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_2048x39}]
