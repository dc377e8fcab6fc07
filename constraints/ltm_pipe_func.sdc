create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# function mode: scan enable off at every scan flop and clock gate
set_case_analysis 0 [get_ports scan_en]
# function mode: the reset synchronizer drives the synchronous resets
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] ltm_pipe_common.sdc]

# port budgets from the mean clock arrival at the registers, derived in Partition port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set through_inputs [get_ports {pix_in_* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 540 $through_inputs
set_input_delay {*}$outside -min 0 $through_inputs

set through_outputs [get_ports {pix_out_* scan_out*}]
set_output_delay {*}$outside -max 540 $through_outputs
set_output_delay {*}$outside -min 0 $through_outputs

set register_inputs [get_ports {grid_wr_* grid_rd_valid grid_rd_addr* grid_commit cfg_*}]
set_input_delay {*}$outside -max 150 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs

set register_outputs [get_ports {grid_rd_data* grid_live_bank grid_valid}]
set_output_delay {*}$outside -max 100 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# the reset's timing is the bound in ltm_pipe_common.sdc; this delay only gives the port a clock
set_input_delay {*}$outside 0 [get_ports core_rst_n]
