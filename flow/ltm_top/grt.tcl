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

# A partition that stands at the die's east or west edge leaves a strip of 1.1 um between the die's edge and
# its blockage, which starts 1.08 um inside its outline. The region adjustment in route_layers misses the
# die's last, partial gcell column, and the second pass's global route still sent pixel crossings down
# those strips on M2 and M3 (pixel_crossing1889: 131 um of M3 at x = 427.5 to 428.5 um, so that the
# crossing into pixel_repeater1890 read 437 ps of slew, run top-route-3). Obstructions on M2 to M6 close
# the strips for both routers. They leave 3 um free at the partition's north and south edges, where its
# pins lie; the partition has no pin within 1.08 um of its east or west edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set strip_inset [ord::microns_to_dbu 1.08]
set strip_end [ord::microns_to_dbu 3.0]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ltm_pipe"} continue
  set bbox [$inst getBBox]
  set spans {}
  if {[$bbox xMin] - [$die xMin] < $strip_inset} {
    lappend spans [list [$die xMin] [expr {[$bbox xMin] + $strip_inset}]]
  }
  if {[$die xMax] - [$bbox xMax] < $strip_inset} {
    lappend spans [list [expr {[$bbox xMax] - $strip_inset}] [$die xMax]]
  }
  foreach span $spans {
    lassign $span x0 x1
    foreach layer {M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 \
        [expr {[$bbox yMin] + $strip_end}] $x1 [expr {[$bbox yMax] - $strip_end}]
    }
    incr strips
  }
}
puts "grt: $strips die-edge strips beside the partitions closed on M2 to M6"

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
# the worst endpoints of each kind, so that a pass is judged here from its paths
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -violators -digits 1
write_guides $build/route.guide
write_db $build/5_1_grt.odb
