# times in ps, capacitance in fF

# clocks, both ports at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 60 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# shift mode holds scan enable and test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# every port has 30% of the period outside
set core_inputs [get_ports {pix_in_valid[*] pix_in_sof[*] pix_in_eol[*] pix_in_eof[*] pix_in_rgb[*] gs_valid gs_first gs_last gs_data[*]}]
set core_outputs [get_ports {pix_out_valid[*] pix_out_sof[*] pix_out_eol[*] pix_out_eof[*] pix_out_rgb[*] gs_ready}]
set fabric_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] xb_in_valid xb_in_data[*] xb_in_side[*] xb_credit_in}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq xb_out_valid xb_out_data[*] xb_out_side[*] xb_credit_out}]
for {set chain 0} {$chain < 22} {incr chain} {
  if {$chain < 20} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
  } else {
    lappend fabric_inputs [get_ports "scan_in\[$chain\]"]
    lappend fabric_outputs [get_ports "scan_out\[$chain\]"]
  }
}
lappend core_inputs [get_ports {scan_en test_mode}]

set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# resets
# Reset assertion is asynchronous. Bound it to one period from the port to the top's reset synchronizers, as in
# functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] -to [all_registers -async_pins]
# Same bound to each partition's reset pin, which feeds the partition's own synchronizer.
set_max_delay 10000 -ignore_clock_latency -to [get_pins u_pipe*/core_rst_n]
# Release is taken through the synchronizers, so the reset has no hold or removal requirement at the port.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# crossings between core_clk and fabric_clk
# The functional crossings stay in the netlist while the chains shift. The two clock ports are driven apart as in
# function, so the crossings keep the bound of one period and no hold check, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same bound from fabric to core.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold between the two clock ports has no meaning while they are driven apart.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same for fabric to core.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
