# oxt_ntt constraints for every mode, in ps and fF (the mode files set the numbers)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The test mode leaves scan_en free, so that its paths to the SE and test enable pins are timed.
if {$scan_enable in {0 1}} {
    # scan_en selects the mode: 0 holds the scan flops and clock gates in functional capture, 1 in shift.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# clk: south data ports
set core_clock [at_mean_arrival clk]
set data_inputs [get_ports {in_valid in_data[*] out_ready}]
set data_outputs [get_ports {in_ready in_tile[*] out_valid out_data[*] out_tile[*]}]
set_input_delay {*}$core_clock -max $data_input $data_inputs
set_input_delay {*}$core_clock -min 0 $data_inputs
set_output_delay {*}$core_clock -max $data_output $data_outputs
set_output_delay {*}$core_clock -min 0 $data_outputs

# clk: west command ports
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set command_outputs [get_ports {cmd_ready cmd_done cmd_error}]
set_input_delay {*}$core_clock -max $command_input $command_inputs
set_input_delay {*}$core_clock -min 0 $command_inputs
set_output_delay {*}$core_clock -max $command_output $command_outputs
set_output_delay {*}$core_clock -min 0 $command_outputs

# clk: scan chains 0 to 6 and the scan enable
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $scan_input $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$core_clock -max $scan_enable_input [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_output_delay {*}$core_clock -max $scan_output $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# clk: core reset, asynchronous
set_input_delay -clock clk 0 [get_ports rst_n]

# ring_clk: west ring ports
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]
set_input_delay {*}$ring_clock -max $ring_input $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_output $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# ring_clk: scan chain 7, which holds the ring domain, and the scan enable
set_input_delay {*}$ring_clock -max $scan_input [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -max $scan_enable_input -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring_clock -max $scan_output [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]

# ring_clk: ring reset, asynchronous
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# crossings and asynchronous resets
set async_bound 1000

# clk and ring_clk are asynchronous and every crossing has a synchronizer, so only its path delay is bounded, to one core period.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from the ring domain into the core.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, because the synchronizers resolve each crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the ring domain into the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# rst_n is asynchronous and only feeds its three-flop synchronizer, so its wire is bounded instead of timed.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves rst_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and only feeds its three-flop synchronizer, so its wire is bounded instead of timed.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer resolves ring_rst_n, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]
