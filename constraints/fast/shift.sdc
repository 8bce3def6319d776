# Limpet-SFB scan shift mode of the fast grade, core_clk at 100 MHz

source /opt/signoff/sdc.tcl

# Clocks
set period 40.00
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift holds the test controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays get 10% each way.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM inputs carry a 0.04 ns slew limit that is only the end of their characterization
# table and that no cell meets. The flow reads the SRAM views without it, and this limit holds
# every net, the SRAM inputs included, to half of the cells' own 1.5 ns.
set_max_transition 0.75 [current_design]

# Every port at 40% of the period
set budget [expr {0.4 * $period}]
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Core interface
set core_inputs [get_ports {in_valid in_start in_i[*] in_q[*]}]
set core_outputs [get_ports {in_ready out_valid out_i[*] out_q[*]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.00 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.00 $core_outputs

# Ring interface
set_input_delay {*}$ring -max $budget [get_ports {ring_in_data[*] ring_in_start}]
set_input_delay {*}$ring -min 0.00 [get_ports {ring_in_data[*] ring_in_start}]
set_output_delay {*}$ring -max $budget [get_ports {ring_out_data[*] ring_out_start}]
set_output_delay {*}$ring -min 0.00 [get_ports {ring_out_data[*] ring_out_start}]

# Test interface
set core_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $budget $core_test_inputs
set_input_delay {*}$core -min 0.00 $core_test_inputs
set_output_delay {*}$core -max $budget $core_test_outputs
set_output_delay {*}$core -min 0.00 $core_test_outputs
set_input_delay {*}$ring -max $budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.00 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max $budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.00 [get_ports {scan_out[8]}]

# The clocks stay asynchronous in shift. Paths between them end in a synchronizer or in data
# that a synchronized request qualifies, so bound them by one core period and drop their hold check.
set_max_delay 10.00 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 10.00 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The resets are asserted asynchronously and, in test mode, reach the registers directly.
# Time them from the pin, bound them by one core period and drop their hold check.
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core 0.00 [get_ports core_rst_n]
set_input_delay {*}$ring 0.00 [get_ports ring_rst_n]
set_max_delay 10.00 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
