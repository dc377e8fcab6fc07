source flow/ltm_top/setup.tcl
read_top_design $build/2_4_scan.odb
source flow/common/clock_layers.tcl
clock_trunk_layers {M2 M7} {M6 M7}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# scan enable and test mode are left free here, so that their nets are buffered and shift paths repaired; the
# sign-off modes hold them by case analysis
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# one tie cell per constant pin, next to it
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_} $master -> kind]} {
    repair_tie_fanout -separation 0 $master/[expr {$kind eq "HI" ? "H" : "L"}]
  }
}

# a buffer at every port, the test inputs included now that they are free
buffer_ports -inputs -outputs

# pixel crossings
# Each pixel bit crosses a partition on M7, where no cell can stand. A strong port buffer stands in the row strip at
# the die edge and a repeater stands in the spine at the other end of the crossing. The crossing net itself is kept
# from repair, which could only drop buffers over the partition for legalization to drag far away.
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ltm_pipe"} continue
  set box [$inst getBBox]
  if {[$box yMax] < $die_middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    set lower_bottom [$box yMin]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
    set upper_top [$box yMax]
  }
}

proc fence_group {name x1 y1 x2 y2} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  return [odb::dbGroup_create $region $name]
}
proc first_block_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "pixel net [$net getName] reaches no partition"
}
proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Repeater bands in the spine, over the span of each column's pixel pins, 10 um clear of the partitions.
# At 2 um the crossings landed where the upper partition's pixel pins (104 within 47 um of its edge) are
# reached, and the worst went round that spot for 230 to 355 um of M4 to M7 (pixel_crossing1876: 496 um
# of guides for a span of 140 um, 762 ps of slew at global route, run top-grt-5).
set halo [ord::microns_to_dbu 10.0]
set band [ord::microns_to_dbu 4.0]
set margin [ord::microns_to_dbu 10.0]
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
foreach column {west east} {
  set low($column) [$die xMax]
  set high($column) [$die xMin]
}
foreach port [get_ports {pix_in_* pix_out_*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    foreach pin_net [list [[[$iterm getInst] findITerm A] getNet] [[[$iterm getInst] findITerm Y] getNet]] {
      if {$pin_net eq $net} continue
      set x [iterm_x [first_block_iterm $pin_net]]
      set column [expr {$x < $die_center ? "west" : "east"}]
      set low($column) [expr {min($low($column), $x)}]
      set high($column) [expr {max($high($column), $x)}]
    }
  }
}
set north_strip [fence_group pixel_north [$die xMin] $upper_top [$die xMax] [$die yMax]]
set south_strip [fence_group pixel_south [$die xMin] [$die yMin] [$die xMax] $lower_bottom]
foreach column {west east} {
  set x1 [expr {max([$die xMin], $low($column) - $margin)}]
  set x2 [expr {min([$die xMax], $high($column) + $margin)}]
  set north_band($column) [fence_group repeater_north_$column $x1 [expr {$spine_top - $halo - $band}] \
    $x2 [expr {$spine_top - $halo}]]
  set south_band($column) [fence_group repeater_south_$column $x1 [expr {$spine_bottom + $halo}] \
    $x2 [expr {$spine_bottom + $halo + $band}]]
}

set driver BUFx12f_ASAP7_75t_L
set driver_master [[ord::get_db] findMaster $driver]
set count 0
foreach port [get_ports {pix_in_* pix_out_*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set port_net [$bterm getNet]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  $buffer swapMaster $driver_master
  if {[$bterm getIoType] eq "INPUT"} {
    # port buffer, crossing of the upper partition, and a repeater in the spine for a lower partition
    $north_strip addInst $buffer
    set crossing [[$buffer findITerm Y] getNet]
    set pin [first_block_iterm $crossing]
    set column [expr {[iterm_x $pin] < $die_center ? "west" : "east"}]
    if {[[$pin getBBox] yMax] < $die_middle} {
      incr count
      set repeater [sta::sta_to_db_inst [insert_buffer -net [$crossing getName] -buffer_cell $driver \
        -buffer_name pixel_repeater -net_name pixel_crossing]]
      $north_band($column) addInst $repeater
      set crossing [[$repeater findITerm A] getNet]
    }
  } else {
    # repeater at the partition pin or at the foot of the spine, then the crossing of the lower partition
    $south_strip addInst $buffer
    set spine_net [[$buffer findITerm A] getNet]
    set column [expr {[iterm_x [first_block_iterm $spine_net]] < $die_center ? "west" : "east"}]
    incr count
    set repeater [sta::sta_to_db_inst [insert_buffer -net [$spine_net getName] -buffer_cell $driver \
      -buffer_name pixel_repeater -net_name pixel_spine]]
    $south_band($column) addInst $repeater
    set crossing [[$repeater findITerm Y] getNet]
  }
  $crossing setDoNotTouch 1
}
puts "pixel crossings: [llength [get_ports {pix_in_* pix_out_*}]] port buffers, $count repeaters"

# At 0.60 the logic gathered in the middle of the spine (84% in 20 um squares after routing, against under 25%
# in most of it), and the ECO's hold buffers found no site there.
# The timing-driven placement's own buffering stopped on the scan enable's net once the curve knots stood in
# their fences (RSZ-2008, 'wire step options empty' at its port buffer), so that net is kept from it there;
# repair_design buffers it after the placement.
set scan_enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable_net [get_nets -of_objects [get_pins [$scan_enable_buffer getName]/Y]]
set_dont_touch $scan_enable_net
global_placement -timing_driven -density 0.45
unset_dont_touch $scan_enable_net

estimate_parasitics -placement
repair_design
if {[catch detailed_placement message]} {
  write_db $build/3_place_failed.odb
  error $message
}

# setup repair on the legal placement, then legalize what it moved
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/3_place.odb
