source flow/ltm_pipe/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# no timing here, so the Liberty views are not read
suppress_message ORD 2011
read_verilog $build/1_synth.v
link_design ltm_pipe

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# core size from the synthesized area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend memories $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# height in pairs of rows, width on both the site (0.054 um) and the M5 pitch (0.048 um)
set core_area [expr {($cell_growth * $cell_area + $macro_area) / $target_utilization}]
set core_height [expr {ceil(sqrt($core_area / $target_aspect) / 0.54) * 0.54}]
set core_width [expr {ceil($core_height * $target_aspect / 0.432) * 0.432}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)

# memories in three facing pairs along the south edge; their pins are on the left edge, so
# bank 0 is mirrored to face bank 1 across the channel
if {[llength $memories] != 6} {
  error "floorplan: expected 6 memories, found [llength $memories]"
}
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set pair_width [expr {2 * $memory_width + $macro_channel}]
set pair_gap [expr {($core_width - 3 * $pair_width) / 2}]
foreach inst $memories {
  set name [$inst getName]
  if {![regexp {u_bank([01])_ram([012])} $name -> bank ram]} {
    error "floorplan: memory $name has no bank and ram number in its name"
  }
  set x [expr {$core_margin + $ram * ($pair_width + $pair_gap)}]
  if {$bank == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $memory_width + $macro_channel}]
  }
  place_macro -macro_name $name -location [list $x $core_margin] -orientation $orientation
}

# signal pins along the north edge: grid at the west end, then clock and reset, cfg, pixels and test
set groups {grid_* {core_clk core_rst_n} cfg_* pix_in_* pix_out_* {scan_en test_mode scan_in* scan_out*}}
set pin_names {}
foreach group $groups {
  if {[llength $pin_names]} {
    lappend pin_names ""
  }
  set names {}
  foreach port [get_ports -quiet $group] {
    lappend names [get_full_name $port]
  }
  lappend pin_names {*}[lsort -dictionary $names]
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial]} {
    incr signal_count
  }
}
set placed_count [llength [lsearch -all -inline -not -exact $pin_names ""]]
if {$placed_count != $signal_count} {
  error "floorplan: $placed_count of $signal_count signal pins fall in a group"
}

# pins spread evenly over the edge on the pin layer's tracks, 2 um clear of the corners
set tracks {}
set grid [$block findTrackGrid [[$db getTech] findLayer $pin_layer]]
foreach x [$grid getGridX] {
  if {$x >= 2 * $dbu && $x <= ($die_width - 2) * $dbu} {
    lappend tracks $x
  }
}
set track_step [expr {double([llength $tracks] - 1) / ([llength $pin_names] - 1)}]
set pin_length 0.2
set y [expr {$die_height - $pin_length / 2}]
set index 0
foreach name $pin_names {
  if {$name ne ""} {
    set x [expr {double([lindex $tracks [expr {round($index * $track_step)}]]) / $dbu}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_length]
  }
  incr index
}

write_db $build/2_floorplan.odb
