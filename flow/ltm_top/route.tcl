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

# M8 is in the global router's range only to close it, so the detailed router stops at M7; with M8 in its
# range it had put 42 clock nets there (run top-final-1). The global router still stacks a guide up to M8 in
# the gcell of a few ports on the north edge, above the M7 guide of the same gcell, and the detailed
# router refuses a guide outside its range (DRT-0155), so those guides are dropped.
set tech [ord::get_db_tech]
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  set below {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M7"} {
      set box [$guide getBox]
      lappend below [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M8"} continue
    set box [$guide getBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $below} {
      error "route: [$net getName] has an M8 guide without an M7 guide below it"
    }
    odb::dbGuide_destroy $guide
    incr dropped
  }
}
puts "route: $dropped M8 guides dropped"
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it stays for the record
check_antennas -report_file $reports/route_antennas.rpt
write_db $build/5_2_route.odb
