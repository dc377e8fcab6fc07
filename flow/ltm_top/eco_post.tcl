# Shared by the stages on the routed database after the ECO round (eco_slew.tcl, eco_hold.tcl): the routed wires
# read for their timing, the legalization of the cells they change, and the route of the changed nets, which the
# global router takes incrementally and the detailed router over the wires that stay.

# Placement estimates first and the routed wires over them, at both corners, so that a net that the stage
# changes is estimated again from its placement (as in the ECO round).
proc apply_spef {spef} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# the filler and decap cells, of each threshold, as in the stage's own route
proc fill_cells {} {
  set fill {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill ${cell}_ASAP7_75t_$vt
    }
  }
  return $fill
}

proc unroute {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# the layers that a net's wire uses, vias' layers included
proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set kinds [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $kinds} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# signal and clock nets with wire on a layer
proc nets_on {layer} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {$layer in [wire_layers [$net getWire]]} {
      lappend nets $net
    }
  }
  return $nets
}

# The global router's M8 guides above M7 ones are dropped for the detailed router, as in route.tcl: M8 is in the
# global router's range only to close it.
proc drop_m8_guides {stage} {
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
        error "$stage: [$net getName] has an M8 guide without an M7 guide below it"
      }
      odb::dbGuide_destroy $guide
      incr dropped
    }
  }
  puts "$stage: $dropped M8 guides dropped"
}

# The detailed route of the unrouted nets, on M2 to M7 as the ECO round's route. The detailed router takes its
# layers from set_routing_layers and still left short jogs on M8 where M6, the only layer running west-east over
# the staging memories, was full: 94 nets in run top-knots-1, three of them side by side at a spacing that
# sign-off's deck marks (M8.S.4, M8.S.5). Here M8 is closed by an obstruction over the die for the route alone,
# which is taken off again before the database is written. A pin left without access has its cell's nets
# unrouted too, and the route runs again.
proc route_detailed {stage report} {
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M6-M7
  set die [$block getDieArea]
  set m8_closed [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] [$die xMin] [$die yMin] \
    [$die xMax] [$die yMax]]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route -output_drc $report -droute_end_iter 64 \
        -verbose 1]}]} {
      break
    }
    if {$attempt == 8 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
      error "$stage: detailed routing failed"
    }
    foreach iterm [[$block findInst [regsub {/[^/]+$} $pin {}]] getITerms] {
      unroute [$iterm getNet]
    }
    puts "$stage: $pin had no access; its cell's nets unrouted"
  }
  odb::dbObstruction_destroy $m8_closed
  puts "$stage: [llength [nets_on M8]] nets with wire on M8 after the route"
}

# The legalization of the cells named (new or resized): one that stands inside a fence and belongs to no group
# joins that fence, as in the ECO round, and every other cell stays where it was routed.
proc legalize_changed {stage names} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name $names {
    dict set changed $name 1
    set inst [$block findInst $name]
    if {[$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [$block findGroup [$region getName]] addInst $inst
          puts "$stage: $name joins the fence [$region getName]"
        }
      }
    }
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
}

# every net of the cells named is taken off; the count of nets unrouted
proc unroute_cells {names} {
  set block [ord::get_db_block]
  set unrouted 0
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      incr unrouted [unroute [$iterm getNet]]
    }
  }
  return $unrouted
}
