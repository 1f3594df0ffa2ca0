# oxt_ntt functional mode (scan_en low)

set clk_period 1000
set ring_clk_period 10000
set scan_enable 0

# port budgets, ps
set data_input 450
set data_output 450
set command_input 400
set command_output 500
set ring_input 4000
set ring_output 4000

# The scan ports carry no data in this mode. They sit with the command ports and take their budget.
set scan_input 400
set scan_output 500
set scan_enable_input 400

source [file join [file dirname [info script]] oxt_ntt.sdc]
