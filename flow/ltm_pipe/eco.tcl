source flow/ltm_pipe/settings.tcl
source flow/ltm_pipe/corners.tcl
if {![info exists eco_from]} {
  set eco_from 5_2_route
  set eco_to 5_3_eco
}
# Nets that the router lays anew come back longer than the global route's estimate: a first
# round without margin left 20 pins up to 156 ps against the 80 ps slew limit.
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 20
}
# how far from a changed cell other cells' nets are unrouted as well (um)
if {![info exists eco_reach]} {
  set eco_reach 2
}
read_db $build/$eco_from.odb
load_slow_fast

# The routed wires, extracted in a session of their own, showed setup and slew misses that the
# estimate at global routing had not; the repair here reads them.
set ::clock_tree_built 1
set spef $build/spef/$eco_from.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
read_sdc constraints/ltm_pipe_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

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
global_route -start_incremental
if {[info exists eco_slew_margin]} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $eco_slew_margin -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_all 5 10 {}
detailed_placement

# Wires of every net on a cell that is new, moved or resized, or that stands within eco_reach
# of one, are taken off for the router; the router found no access to pins beside new cells
# whose old wires stayed (DRT-1231).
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
global_route -end_incremental

filler_placement -prefix FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# a pin left without access stops the router; its nets are unrouted too and it runs again
set_routing_layers -signal M2-$max_layer -clock M5-$max_layer
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route -output_drc $build/reports/eco_drc.rpt \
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
