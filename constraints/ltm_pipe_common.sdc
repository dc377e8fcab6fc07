# drivers and loads as at the top; the block's timing views are written without the driver
if {![info exists ::ltm_view_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_max_transition 80 [current_design]
set_max_transition -clock_path 60 [all_clocks]

source [file join [file dirname [file normalize [info script]]] .. flow common automotive.tcl]

# core_rst_n is asserted asynchronously and released through the reset synchronizer, so its
# path needs only a bound on the wire and buffers to the synchronizer's two flops
set_max_delay -ignore_clock_latency 500 -from [get_ports core_rst_n]
# no hold check on the asynchronous reset, for the same reason
set_false_path -hold -from [get_ports core_rst_n]
