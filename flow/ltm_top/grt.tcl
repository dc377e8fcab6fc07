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

# No repair on the routed estimate here. With global-route parasitics repair_design sat at its first
# iteration for 25 minutes with all 62,231 nets still to check (the partition's stage, the same script, took
# minutes). The top's setup, hold and slew repair runs in the ECO on the extracted wires instead.
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance
write_guides $build/route.guide
write_db $build/5_1_grt.odb
