# oxt_ntt scan shift mode (scan_en high), both clocks at 100 MHz

set clk_period 10000
set ring_clk_period 10000
set scan_enable 1

# port budgets, ps
set data_input 4000
set data_output 4000
set command_input 4000
set command_output 4000
set ring_input 4000
set ring_output 4000
set scan_input 4000
set scan_output 4000
set scan_enable_input 4000

source [file join [file dirname [info script]] oxt_ntt.sdc]
