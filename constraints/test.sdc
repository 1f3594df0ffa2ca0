# oxt_ntt scan enable mode (scan_en switching), both clocks at 100 MHz

set clk_period 10000
set ring_clk_period 10000
set scan_enable free

# port budgets, ps
set data_input 4000
set data_output 4000
set command_input 4000
set command_output 4000
set ring_input 4000
set ring_output 4000
set scan_input 4000
set scan_output 4000
set scan_enable_input 400

source [file join [file dirname [info script]] oxt_ntt.sdc]

# scan_en switches only around shift and reaches every SE and test enable pin through a long buffer tree,
# so in this mode its paths into either clock's registers are bounded to one shift period, not the crossing bound.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk]
# Same into the ring_clk registers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
