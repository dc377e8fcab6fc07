source flow/ltm_top/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $pipe_views/ltm_pipe.lef
read_verilog $build/1_synth.v
link_design ltm_top
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

# die from the partition's size
set pipe_master [$db findMaster ltm_pipe]
set pipe_width [microns [$pipe_master getWidth]]
set pipe_height [microns [$pipe_master getHeight]]
set row_height 0.27
set site_width 0.054
set channel 12.0
set strip [expr {22 * $row_height}]
set spine 100.0
set die_width [expr {ceil((2 * $pipe_width + $channel) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * ($strip + $pipe_height) + $spine) / $row_height) * $row_height}]
set spine_bottom [expr {$strip + $pipe_height}]
set spine_top [expr {$die_height - $strip - $pipe_height}]
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, spine %.3f to %.3f um" \
  $die_width $die_height $pipe_width $pipe_height $spine_bottom $spine_top]

# the core stops one row short of the north and south edges, so that the outer supply rails lie inside the die
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# partitions, pin edges facing the spine and grid pins at the centre line
set pipe_places {
  0 MY   west lower
  1 R0   east lower
  2 R180 west upper
  3 MX   east upper
}
foreach {index orientation column row} $pipe_places {
  # place_macro moves a block right by up to one track to put its pins on track
  set x [expr {$column eq "west" ? 0.0 : $die_width - $pipe_width - 0.05}]
  set y [expr {$row eq "lower" ? $strip : $spine_top}]
  place_macro -macro_name u_pipe$index -location [list $x $y] -orientation $orientation
  [$block findInst u_pipe$index] setPlacementStatus FIRM
}

# staging memories west of the engine
# ram0 and ram1 face each other across one channel, and ram2 stands back to back with ram1 facing the engine, so
# the nets of each memory leave into a channel of their own.
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend staging [list [$inst getName] $inst]
  }
}
set staging [lmap pair [lsort -index 0 $staging] { lindex $pair 1 }]
if {[llength $staging] != 3} {
  error "expected 3 staging memories, found [llength $staging]"
}
set memory_master [$db findMaster fakeram_256x128]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set memory_y [expr {($spine_bottom + $spine_top - $memory_height) / 2}]
set memory_east [expr {floor($die_width / 3) - 10.0}]
set memory_channel 12.0
set memory_places [list \
  [expr {$memory_east - 3 * $memory_width - $memory_channel}] MY \
  [expr {$memory_east - 2 * $memory_width}] R0 \
  [expr {$memory_east - $memory_width}] MY]
foreach inst $staging {x orientation} $memory_places {
  place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  # the channels to the partition rows as placed, against the limit
  set box [$inst getBBox]
  set below [expr {[microns [$box yMin]] - [microns [[[$block findInst u_pipe0] getBBox] yMax]]}]
  set above [expr {[microns [[[$block findInst u_pipe2] getBBox] yMin]] - [microns [$box yMax]]}]
  puts [format "%s: channel %.3f um below, %.3f um above" [$inst getName] $below $above]
  if {$below > $channel + 1e-6 || $above > $channel + 1e-6} {
    error [format "%s: channel of %.3f um below or %.3f um above is over the %.1f um limit" \
      [$inst getName] $below $above $channel]
  }
}

# crossing-bus stages
# The two stages sit in fences at one and two thirds of the die width, so that each stage-to-stage and port-to-stage
# wire is about a third of the die. A fence leaves the rest of the spine to the placer.
proc fence {name x_center width y_bottom y_top cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu [expr {$x_center - $width / 2}]] [dbu $y_bottom] \
    [dbu [expr {$x_center + $width / 2}]] [dbu $y_top]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  puts "$name: [llength $cells] cells"
}
set west_stage [concat \
  [get_fanout -from [get_ports {xb_in_*}] -flat -only_cells -endpoints_only] \
  [get_fanin -to [get_ports xb_credit_out] -flat -only_cells -startpoints_only]]
set east_stage [concat \
  [get_fanin -to [get_ports {xb_out_*}] -flat -only_cells -startpoints_only] \
  [get_fanout -from [get_ports xb_credit_in] -flat -only_cells -endpoints_only]]
set stage_width 8.0
fence xbus_west [expr {$die_width / 3}] $stage_width [expr {$spine_bottom + 1}] [expr {$spine_top - 1}] $west_stage
fence xbus_east [expr {2 * $die_width / 3}] $stage_width [expr {$spine_bottom + 1}] [expr {$spine_top - 1}] $east_stage

# Curve knots
# The register file's knots and the blend engine's copies of them (153 bits each for the motion and the luma
# curve) were placed beside the register file, west of the staging memories, and the curves' segment multiplexers
# with them, so that the luma curve of blend lane 0 ran across the memory row and back: its worst path (run
# clean-4) spent 255 ps in buffers from the lane's magnitude register to the multiplexer and 167 ps in wire
# buffers between the channel and the curve, and missed setup by 83.9 ps. Each curve's knots and copies stand in a
# fence beside the crossing-bus stage, east of the memories and next to the curves, so that only the register
# file's write data, selects and read-back cross the memory row.
proc fence_cells {name x_low x_high y_low y_high patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count != 306} {
    error "$name: $count knot registers, expected 306"
  }
  puts [format "%s: %d cells in %.1f x %.1f um" $name $count [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
}
set knot_west [expr {$die_width / 3 + $stage_width / 2 + 1.0}]
set knot_east [expr {$knot_west + 10.0}]
set spine_span [expr {$spine_top - $spine_bottom}]
fence_cells knots_luma $knot_west $knot_east [expr {$spine_bottom + 0.13 * $spine_span}] \
  [expr {$spine_bottom + 0.43 * $spine_span}] {u_regfile.luma_knots* u_blend.luma_copy*}
fence_cells knots_motion $knot_west $knot_east [expr {$spine_bottom + 0.55 * $spine_span}] \
  [expr {$spine_bottom + 0.85 * $spine_span}] {u_regfile.motion_knots* u_blend.motion_copy*}

# ports
# Pixel ports stand on the north and south edges over the partition pins they feed, the grid stream, AHB and the
# west end of the crossing bus on the west edge of the spine, and the east end of the crossing bus opposite.
proc pin_span {inst pattern} {
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [microns [$box xMin]])}]
    set high [expr {max($high, [microns [$box xMax]])}]
  }
  return [list $low $high]
}
proc ports_of {inst pattern} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
  }
  return $names
}
# Each column's pixel ports stand on M7 in the order of the partition pins they feed, five M7 tracks apart, over a
# span centred on those pins, so that the crossings run side by side without crossing each other. With place_pins
# inside the pins' span plus 8 um (run top-final-6), the stage's global route left 173 overflow and the crossings'
# guides ran a median 25.6 um over their half-perimeter; placed in order, with M7 at its whole capacity in the
# global route, the route of the same netlist left none (run top-pins-1).
set m7_pitch 0.064
set m7_offset 0.016
set port_pitch [expr {5 * $m7_pitch}]
set port_length 0.2
foreach column {west east} pipes {{0 2} {1 3}} {
  foreach {edge pattern} {top pix_in_* bottom pix_out_*} {
    set order {}
    foreach index $pipes {
      foreach iterm [[$block findInst u_pipe$index] getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        foreach bterm [[$iterm getNet] getBTerms] {
          lappend order [list $x [$bterm getName]]
        }
      }
    }
    set order [lsort -real -index 0 $order]
    set middle [expr {([lindex $order 0 0] + [lindex $order end 0]) / 2}]
    set start [expr {$middle - ([llength $order] - 1) * $port_pitch / 2}]
    set start [expr {$m7_offset + round(($start - $m7_offset) / $m7_pitch) * $m7_pitch}]
    if {$start < 1.0 || $start + [llength $order] * $port_pitch > $die_width - 1.0} {
      error "$column $edge: [llength $order] pixel ports from x = $start um leave the die"
    }
    set y [expr {$edge eq "top" ? $die_height - $port_length / 2 : $port_length / 2}]
    set i 0
    foreach entry $order {
      place_pin -pin_name [lindex $entry 1] -layer M7 -location [list [expr {$start + $i * $port_pitch}] $y] \
        -pin_size [list 0.032 $port_length]
      incr i
    }
    puts [format "%s %s: %d pixel ports from x = %.3f um over pins at %.1f to %.1f um" $column $edge \
      [llength $order] $start [lindex $order 0 0] [lindex $order end 0]]
  }
}

set spine_span [expr {$spine_top - $spine_bottom}]
proc band {from to} {
  global spine_bottom spine_span
  return [list [expr {$spine_bottom + $from * $spine_span}] [expr {$spine_bottom + $to * $spine_span}]]
}

# The crossing bus keeps one height from edge to edge, bit by bit, so that its wires run straight through both
# stages. Pins alternate between M4 and M6 on the nearest track.
set crossing_bits {xb_in_valid xb_out_valid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend crossing_bits "xb_in_side\[$bit\]" "xb_out_side\[$bit\]"
}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend crossing_bits "xb_in_data\[$bit\]" "xb_out_data\[$bit\]"
}
lappend crossing_bits xb_credit_out xb_credit_in
lassign [band 0.20 0.76] crossing_low crossing_high
set crossing_pitch [expr {($crossing_high - $crossing_low) / ([llength $crossing_bits] / 2)}]
set pin_length 0.2
set index 0
foreach {west east} $crossing_bits {
  if {$index % 2 == 0} {
    lassign {M4 0.048 0.012 0.024} layer pitch offset width
  } else {
    lassign {M6 0.064 0.016 0.032} layer pitch offset width
  }
  set y [expr {$crossing_low + ($index + 0.5) * $crossing_pitch}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $west -layer $layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $width]
  place_pin -pin_name $east -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $y] \
    -pin_size [list $pin_length $width]
  incr index
}

proc names {ports} { return [lmap port $ports { get_full_name $port }] }
proc edge_region {edge from to} { return $edge:[join [band $from $to] -] }
set fabric_west [names [get_ports {ahb_* irq fabric_clk fabric_rst_n scan_in[20] scan_in[21] scan_out[20] scan_out[21]}]]
set core_west [names [get_ports {gs_* core_clk core_rst_n scan_en test_mode}]]
set core_east {}
foreach chain {16 17 18 19} {
  lappend core_west "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# each partition's chains enter and leave on the side of its test pins
foreach index {0 1 2 3} {
  set inst [$block findInst u_pipe$index]
  lassign [pin_span $inst {scan_[io]*}] low high
  if {$low + $high < $die_width} {
    lappend core_west {*}[ports_of $inst {scan_[io]*}]
  } else {
    lappend core_east {*}[ports_of $inst {scan_[io]*}]
  }
}
set_io_pin_constraint -pin_names $fabric_west -region [edge_region left 0.02 0.19]
set_io_pin_constraint -pin_names $core_west -region [edge_region left 0.77 0.98]
if {[llength $core_east]} {
  set_io_pin_constraint -pin_names $core_east -region [edge_region right 0.77 0.98]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

report_design_area
write_db $build/2_1_floorplan.odb
