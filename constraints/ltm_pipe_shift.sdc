create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 60 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# shift mode: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the reset synchronizer is bypassed so that every chain can shift
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] ltm_pipe_common.sdc]

# every port at 30% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set shift_inputs [get_ports {pix_in_* grid_wr_* grid_rd_valid grid_rd_addr* grid_commit cfg_* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# the reset's timing is the bound in ltm_pipe_common.sdc; this delay only gives the port a clock
set_input_delay {*}$outside 0 [get_ports core_rst_n]
