source flow/ltm_pipe/settings.tcl
source flow/ltm_pipe/corners.tcl
read_db $build/4_cts.odb
load_slow_fast
set reports $build/reports
file mkdir $reports

# signal and clock layers come from load_slow_fast; a quarter of each layer is kept free
set_global_routing_layer_adjustment M2-$max_layer 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

read_built_constraints func {estimate_parasitics -global_routing}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on the routed estimate, then route again what placement moved. Legalization and the
# new routes leave slew and setup misses again, so a second round follows.
foreach round {1 2} {
  repair_all 5 10 {estimate_parasitics -global_routing}
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
}
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it stays for the record
check_antennas -report_file $reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance
write_guides $build/route.guide
write_db $build/5_1_grt.odb
