# times in ps, capacitance in fF

# clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# transition limits and derates
set_max_transition 80 [current_design]
set_max_transition -clock_path 60 [all_clocks]
source [file join [file dirname [file normalize [info script]]] .. flow common automotive.tcl]

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# pixel ports
set pixel_inputs [get_ports {pix_in_valid[*] pix_in_sof[*] pix_in_eol[*] pix_in_eof[*] pix_in_rgb[*]}]
set pixel_outputs [get_ports {pix_out_valid[*] pix_out_sof[*] pix_out_eol[*] pix_out_eof[*] pix_out_rgb[*]}]
set_input_delay {*}$core_outside -max 380 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 380 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# grid stream
set stream_inputs [get_ports {gs_valid gs_first gs_last gs_data[*]}]
set_input_delay {*}$core_outside -max 470 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 470 [get_ports gs_ready]
set_output_delay {*}$core_outside -min 0 [get_ports gs_ready]

# ahb-lite slave and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# crossing bus
set crossing_inputs [get_ports {xb_in_valid xb_in_data[*] xb_in_side[*] xb_credit_in}]
set crossing_outputs [get_ports {xb_out_valid xb_out_data[*] xb_out_side[*] xb_credit_out}]
set_input_delay {*}$fabric_outside -max 900 $crossing_inputs
set_input_delay {*}$fabric_outside -min 0 $crossing_inputs
set_output_delay {*}$fabric_outside -max 900 $crossing_outputs
set_output_delay {*}$fabric_outside -min 0 $crossing_outputs

# scan inputs
# Function mode never samples a scan input, since scan enable is low at every scan flop of the top and the
# partitions. The inputs still get a bound of one core period, so that their nets stay short.
set_max_delay 943 -ignore_clock_latency -from [get_ports scan_in*]
# No hold requirement, for the same reason.
set_false_path -hold -from [get_ports scan_in*]
# Function mode never observes a scan output either: the tester reads them only in shift mode, whose SDC times
# them. They get the same bound of one core period from their last flop, and no hold requirement.
set_max_delay 943 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# resets
# Reset assertion is asynchronous. Bound it to one core period from the port to the top's reset synchronizers,
# which hold every other register of the top.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] -to [all_registers -async_pins]
# Same bound to each partition's reset pin, which feeds the partition's own synchronizer.
set_max_delay 943 -ignore_clock_latency -to [get_pins u_pipe*/core_rst_n]
# Release is taken through the synchronizers, so the reset has no hold or removal requirement at the port.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# crossings between core_clk and fabric_clk
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or a bundle held stable behind a synchronized
# handshake, so the data only has to arrive within one period of the faster clock.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same bound from fabric to core.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning; the synchronizers resolve the capture.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same for fabric to core.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
