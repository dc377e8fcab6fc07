source flow/ltm_pipe/settings.tcl
read_db $build/3_scan.odb
load_timing WC

# A buffer at every port. buffer_ports leaves out the test inputs, which are under case
# analysis, and insert_buffer crashes while it makes up names, so both names are given.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -density $place_density

# repair_design passes over nets held by case analysis, which would leave scan_en unbuffered
# on every scan flop, so the test inputs are freed while it runs
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement

# Again for the wires that legalization stretched. Without a length limit it leaves the long
# nets from output buffers placed near their drivers to pins at the far edge over the slew limit.
estimate_parasitics -placement
repair_design -max_wire_length 60
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance
write_db $build/3_place.odb
