source flow/ltm_top/corners.tcl
load_slow_fast $build/5_1_grt.odb
set reports $build/reports
route_layers

# Decap and fill go into the gaps before the router, which then sees the decaps' first metal.
# The placer fills each gap with cells of its neighbours' threshold voltage.
set fill {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILL_ $fill
global_connect
check_placement -verbose

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it stays for the record
check_antennas -report_file $reports/route_antennas.rpt
write_db $build/5_2_route.odb
