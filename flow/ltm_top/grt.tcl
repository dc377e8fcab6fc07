source flow/ltm_top/corners.tcl
load_slow_fast $build/4_cts.odb
set reports $build/reports
route_layers

# The tree builder gives its root nets double spacing. In the spine M6 is the only horizontal layer over the
# staging memories, and the router spent round after round of overflow repair taking those rules off one net
# at a time (GRT-0273). They are taken off all clock nets before routing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: non-default rules taken off $ndr_nets nets"

pin_access
global_route -congestion_iterations 20 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

read_built_constraints {estimate_parasitics -global_routing}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on the routed estimate, then route again what placement moved. Legalization and the new routes
# leave slew and setup misses again, so a second round follows.
foreach round {1 2} {
  repair_all 5 10 {estimate_parasitics -global_routing}
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance
write_guides $build/route.guide
write_db $build/5_1_grt.odb
