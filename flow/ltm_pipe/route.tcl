source flow/ltm_pipe/settings.tcl
read_db $build/5_1_grt.odb
set reports $build/reports

# Decap and fill go into the gaps before the router, which then sees the decaps' first metal;
# decap added after routing can break spacing to the wires. The placer fills each gap with
# cells of its neighbours' threshold voltage, so the platform's list of all three serves.
filler_placement -prefix FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set_routing_layers -signal M2-$max_layer -clock M5-$max_layer
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1

check_antennas -report_file $reports/route_antennas.rpt
write_db $build/5_2_route.odb
