source flow/ltm_top/setup.tcl
read_top_design $build/3_place.odb
source flow/common/clock_layers.tcl
clock_trunk_layers {M2 M7} {M6 M7}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

proc clock_slacks {} {
  set slacks {}
  foreach clock [all_clocks] {
    set paths [find_timing_paths -path_delay max -path_group [get_name $clock] -group_path_count 1]
    lappend slacks [get_name $clock] [format %.1f [get_property [lindex $paths 0] slack]]
  }
  return $slacks
}
estimate_parasitics -placement
set before [clock_slacks]
set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# the clock port behind buffers and clock gates
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by clock; reset synchronizers are asynchronous flops and no SDFH
set flops [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "stitch: [$inst getName] is clocked by '$clock', not by core_clk or fabric_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

proc band_order {flops band descending} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    lappend order {*}[expr {$eastward ? $row : [lreverse $row]}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc pin_distance {flop bterm} {
  set box [$bterm getBBox]
  return [expr {abs([lindex $flop 0] - [$box xMin]) + abs([lindex $flop 1] - [$box yMin])}]
}
proc nearest {flops bterm skip} {
  set best ""
  set best_distance 1e18
  set index 0
  foreach flop $flops {
    if {![string match $skip [[lindex $flop 2] getName]]} {
      set distance [pin_distance $flop $bterm]
      if {$distance < $best_distance} {
        lassign [list $distance $index] best_distance best
      }
    }
    incr index
  }
  return $best
}

# Strips of equal count from west to east, each chain down the west half of its strip and up the east half in
# bands of four rows. Head and tail are the flops nearest the chain's own ports, and a tail is never the first
# stage of a synchronizer.
set band [expr {round(1.08 * $dbu)}]
set chains {}
foreach {clock numbers} {core_clk {16 17 18 19} fabric_clk {20 21}} {
  set pool [dict get $flops $clock]
  set ends {}
  foreach chain $numbers {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set index [nearest $pool $input ""]
    set head [lindex $pool $index]
    set pool [lreplace $pool $index $index]
    set index [nearest $pool $output {*.stage1*}]
    set tail [lindex $pool $index]
    set pool [lreplace $pool $index $index]
    lappend ends $head $tail
  }
  set pool [lsort -integer -index 0 $pool]
  set count [llength $numbers]
  set start 0
  foreach chain $numbers {
    set position [lsearch $numbers $chain]
    set end [expr {($position + 1) * [llength $pool] / $count}]
    set strip [lrange $pool $start [expr {$end - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [band_order [lrange $strip 0 [expr {$half - 1}]] $band 1]
    set east [band_order [lrange $strip $half end] $band 0]
    dict set chains $chain [list $clock [concat [list [lindex $ends [expr {2 * $position}]]] $west $east \
      [list [lindex $ends [expr {2 * $position + 1}]]]]]
    set start $end
  }
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set file [open $build/scan_chains.tsv w]
puts $file "chain\tscan_in\tscan_out\tlength\tinverted\tclock\tfirst\tlast"
set wire_length 0.0
set total 0
dict for {chain record} $chains {
  lassign $record clock order

  # a buffer at the scan input, beside its pin on the west edge
  set input [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_in${chain}_buffer]
  set previous [odb::dbNet_create $block scan_in${chain}_buffered]
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $previous
  set box [$input getBBox]
  $buffer setLocation [expr {[$box xMax] + 2 * $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
  lassign [list [expr {[$box xMax] + 2 * $dbu}] [$box yMin]] previous_x previous_y

  foreach flop $order {
    lassign $flop x y inst
    [$inst findITerm SI] connect $previous
    set wire_length [expr {$wire_length + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous [[$inst findITerm QN] getNet]
    lassign [list $x $y] previous_x previous_y
  }

  # the output buffer is taken off its tie cell and put on the tail
  set output [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$output getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] has no output buffer"
  }
  set tie_net [[[$driver getInst] findITerm A] getNet]
  [[$driver getInst] findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "stitch: scan_out\[$chain\] was driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  # SDFH gives QN = !SI in shift, so a chain of odd length inverts
  set length [llength $order]
  incr total $length
  puts $file [join [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $length [expr {$length % 2}] $clock \
    [[lindex $order 0 2] getName] [[lindex $order end 2] getName]] \t]
}
close $file
puts [format "stitch: %d flops in %d chains, %.0f um from flop to flop" \
  $total [dict size $chains] [expr {$wire_length / $dbu}]]

# Long hops get repeaters, with scan enable free as in placement. Each SI adds its pin and hop to a functional
# QN net, which slowed the worst path's first flop by 9 ps, so setup is repaired again as in placement.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_wire_length 60
detailed_placement
estimate_parasitics -placement
repair_timing -setup
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set after [clock_slacks]
set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [open $reports/stitch_timing.txt w]
puts $summary "placed, slow corner, ideal clocks, [file tail $func_sdc]"
foreach {clock slack} $before {
  puts $summary [format "%-12s setup worst slack %8.1f ps before stitching, %8.1f ps after" $clock $slack \
    [dict get $after $clock]]
}
puts $summary [format "setup total negative slack %.1f ps before, %.1f ps after" $tns_before $tns_after]
close $summary
report_checks -path_delay max -group_path_count 3 -digits 1 > $reports/stitch_paths_setup.txt
report_check_types -max_slew -max_capacitance -violators > $reports/stitch_electrical.txt
write_db $build/3_stitch.odb
