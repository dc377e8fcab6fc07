# Slew repair on the routed database, ahead of the threshold swaps.
# The ECO round repairs slew on its estimate of the wires it is about to route, with a margin of 20%, and routes
# the whole top again; its route then comes back with its own slew misses. In run top-knots-1 sign-off found
# 1,764 pins over the 80 ps limit at SS (worst 219.9 ps), 712 of them in the spine among the staging memories,
# where the wires that cross the memory row run long on M6. Here repair_design reads the ECO route's own
# extraction, buffers and resizes on the nets that the route left over the limit (new nets estimated from their
# placement, with a margin), only the new and resized cells move in the legalization, the global router routes
# the whole top again for the guides, and the detailed router routes the changed nets over the wires that stay.
# Setup and hold are left to the swaps and the hold buffers after this stage, which read this stage's route.
source flow/ltm_top/corners.tcl
source flow/ltm_top/eco_post.tcl
load_slow_fast $build/5_3_eco.odb

set reports $build/reports
set spef $build/spef/5_3_eco.spef
# The new nets' routes come out longer than their estimate (the ECO round's 20% left 1,764 misses on a route
# that moved every wire; here the other wires stay), so the margin is 20%.
set slew_margin 20

set block [ord::get_db_block]
set fill [fill_cells]
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}
proc report_slacks {label} {
  puts [format "eco_slew: %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
route_layers
remove_fillers
read_built_constraints [list apply_spef $spef]
report_slacks "before"
report_check_types -max_slew -max_capacitance
set before [snapshot $block]

# repair_design passes over nets held by case analysis, so the test inputs are freed while it runs
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_slacks "after the slew repair, the changed nets on their placement estimate"
report_check_types -max_slew -max_capacitance

set changed [dict create]
set resized 0
dict for {name state} [snapshot $block] {
  if {![dict exists $before $name]} {
    dict set changed $name new
  } elseif {[dict get $before $name] ne $state} {
    dict set changed $name resized
    incr resized
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco_slew: [expr {[dict size $changed] - $resized}] cells new, $resized resized, $removed removed"
if {[dict size $changed] == 0} {
  error "eco_slew: the repair changed nothing"
}

set repaired [snapshot $block]
legalize_changed eco_slew [dict keys $changed]
# how far the legalization took the new and resized cells from where the repair put them
set far 0
set farthest 0.0
dict for {name kind} $changed {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign [lindex [dict get $repaired $name] 0] x0 y0
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 5.0} {
    incr far
  }
}
puts [format "eco_slew: legalization moved %d of the changed cells over 5 um, the farthest %.1f um" $far $farthest]

# the nets whose pins the repair changed
set unrouted [unroute_cells [dict keys $changed]]
puts "eco_slew: $unrouted nets unrouted"

# Wire above M7: each net with wire on M8 is routed again on its guides, which stop at M7, with M8 closed
# for the detailed route (route_detailed).
set high_nets [nets_on M8]
foreach net $high_nets {
  unroute $net
}
puts "eco_slew: [llength $high_nets] nets with wire on M8 unrouted"

# The guides come from a global route of the whole top, as the ECO round's (60 overflow passes); the detailed
# router then routes only the nets without wire and keeps the others. The incremental global route, which the
# hold stage uses for a few dozen nets, was still in its maze routing, on one thread, after 10 minutes on this
# stage's 2,412 nets (run top-slew-1, stopped) and after 50 minutes on a trial on run top-knots-1's ECO database
# (scratch run top-slew-trial-1, stopped); why it takes so long was not found.
pin_access
global_route -congestion_iterations 60 -congestion_report_file $reports/eco_slew_congestion.rpt -allow_congestion \
  -verbose
filler_placement -prefix FILL_ $fill
global_connect
check_placement -verbose

drop_m8_guides eco_slew
route_detailed eco_slew $reports/eco_slew_drc.rpt
write_db $build/5_3_slew.odb
