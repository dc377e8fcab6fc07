source flow/ltm_pipe/settings.tcl
read_db $build/3_place.odb
load_timing WC

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# the scan flops, each on core_clk directly or behind a clock gate on it
set clock [[$block findBTerm core_clk] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne $clock} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
        || [[[$driver getInst] findITerm CLK] getNet] ne $clock} {
      error "stitch: [$inst getName] is clocked by [$net getName], not by core_clk or a gate on it"
    }
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Four strips of equal count from west to east. Each chain runs down the west half of its
# strip and up the east half, in bands of four rows taken in alternate directions, so that it
# enters and leaves the strip at its top edge, on the side of the pins.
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

# The first and last flop of every chain are those nearest the scan pins, so that the paths
# from and to the ports, which have the pixel budgets, stay short; the way out to the strip
# and back is a hop inside the chain, timed only in shift.
set total [llength $flops]
set pin_box [[$block findBTerm "scan_in\[0\]"] getBBox]
set nearest {}
foreach flop $flops {
  lappend nearest [list [expr {abs([lindex $flop 0] - [$pin_box xMin]) + abs([lindex $flop 1] - [$pin_box yMin])}] $flop]
}
set nearest [lsort -integer -index 0 $nearest]
set ends [lmap item [lrange $nearest 0 [expr {2 * $chain_count - 1}]] { lindex $item 1 }]
set flops [lsort -integer -index 0 [lmap item [lrange $nearest [expr {2 * $chain_count}] end] { lindex $item 1 }]]

set band [expr {round(1.08 * $dbu)}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * [llength $flops] / $chain_count}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $strip] / 2}]
  set west [band_order [lrange $strip 0 [expr {$half - 1}]] $band 1]
  set east [band_order [lrange $strip $half end] $band 0]
  lappend chains [concat [list [lindex $ends [expr {2 * $chain}]]] $west $east [list [lindex $ends [expr {2 * $chain + 1}]]]]
  set start $end
}

# a buffer at each scan input, beside its pin
proc place_near_pin {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] - 2000}]
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set file [open $build/scan_chains.tsv w]
puts $file "chain\tscan_in\tscan_out\tlength\tinverted\tfirst\tlast"
set wire_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_in${chain}_buffer]
  set previous [odb::dbNet_create $block scan_in${chain}_buffered]
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $previous
  place_near_pin $buffer $input
  lassign [$buffer getLocation] previous_x previous_y

  foreach flop $order {
    lassign $flop x y inst
    [$inst findITerm SI] connect $previous
    set wire_length [expr {$wire_length + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous [[$inst findITerm QN] getNet]
    lassign [list $x $y] previous_x previous_y
  }

  # the output buffer from buffer_ports is taken off its tie cell and put on the last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$output getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] has no output buffer"
  }
  set tie_net [[[$driver getInst] findITerm A] getNet]
  [[$driver getInst] findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }

  # SDFH gives QN = !SI in shift, so a chain of odd length inverts
  set length [llength $order]
  puts $file [join [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $length [expr {$length % 2}] \
    [[lindex $order 0 2] getName] [[lindex $order end 2] getName]] \t]
}
close $file
puts [format "stitch: %d flops in %d chains, %.0f um from flop to flop" \
  $total $chain_count [expr {$wire_length / $dbu}]]

# the long nets to the pins get repeaters; scan_en is freed as in placement
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_wire_length 60
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance
write_db $build/3_stitch.odb
