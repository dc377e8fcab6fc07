source flow/ltm_top/corners.tcl
# The partition's final views are read here (LTM_TOP_PIPE_VIEWS points at them): the stages
# before were built on its early views, whose clock latency differs.
load_slow_fast $build/5_2_route.odb
set reports $build/reports
set eco_to 5_3_eco

# The routed wires, extracted in a session of their own; the repair reads them at both corners.
set spef $build/spef/5_2_route.spef
proc apply_spef {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_built_constraints [list apply_spef $spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance

set fill {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}

set block [ord::get_db_block]
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}
set before [snapshot $block]

remove_fillers
route_layers
global_route -start_incremental -allow_congestion
# new and rerouted nets come back longer than the estimate, so slew is repaired with a margin
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_all 5 10 {}
detailed_placement

# Wires of every net on a cell that is new, moved or resized, or that stands within 1 um of one,
# are taken off for the router, which found no access to pins beside new cells whose old wires
# stayed (DRT-1231). The partition's first ECO took 2 um and rerouted 26,073 nets in 114 minutes;
# its second took none and met DRT-1231 after two iterations over the whole block. A pin without
# access gets its cell's nets taken off and the router runs again.
set eco_reach 1
set dbu [$block getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
set reach [expr {round($eco_reach * $dbu)}]
set changed {}
dict for {name state} [snapshot $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    set box [[$block findInst $name] getBBox]
    for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
      for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
        dict lappend changed $x,$y [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
}
proc near_change {box} {
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $::bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $::bin}]
  if {![dict exists $::changed $key]} {
    return 0
  }
  foreach area [dict get $::changed $key] {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      return 1
    }
  }
  return 0
}
proc unroute {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
set unrouted 0
foreach inst [$block getInsts] {
  if {[near_change [$inst getBBox]]} {
    foreach iterm [$inst getITerms] {
      incr unrouted [unroute [$iterm getNet]]
    }
  }
}
puts "eco: $unrouted nets to route again"
global_route -end_incremental -allow_congestion

filler_placement -prefix FILL_ $fill
global_connect
check_placement -verbose

# a pin left without access stops the router; its nets are unrouted too and it runs again
route_layers
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route -output_drc $reports/eco_drc.rpt \
      -droute_end_iter 64 -verbose 1]}]} {
    break
  }
  if {$attempt == 8 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
    error "eco: detailed routing failed"
  }
  set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
  foreach iterm [$inst getITerms] {
    unroute [$iterm getNet]
  }
  puts "eco: $pin had no access; its cell's nets unrouted"
}
write_db $build/$eco_to.odb
