source flow/ltm_top/corners.tcl
load_slow_fast $build/4_1_cts.odb

# the port budgets now follow the tree
read_built_constraints {estimate_parasitics -placement}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_all 5 10 {estimate_parasitics -placement}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance
write_db $build/4_cts.odb
