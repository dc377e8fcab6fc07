source flow/ltm_top/corners.tcl
set stage $::env(LTM_TOP_STAGE)
set tag $::env(LTM_TOP_CORNER)
foreach lib [corner_libraries $tag] {
  read_liberty $lib
}
read_db $build/$stage.odb
trunk_layers

# the final database is extracted, earlier ones estimated
switch -glob $stage {
  4_* { set parasitics {estimate_parasitics -placement} }
  5_* { set parasitics {estimate_parasitics -global_routing} }
  default {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $build/spef
    write_spef $build/spef/${stage}_$tag.spef
    set parasitics [list read_spef $build/spef/${stage}_$tag.spef]
  }
}
read_built_constraints $parasitics

set reports $build/reports
set lines {}
lappend lines [format "%s at %s, mode func" $stage $tag]
lappend lines [format "setup: worst %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
lappend lines [format "hold: worst %.1f ps, total %.1f ps" [worst_slack -min] [total_negative_slack -min]]
foreach clock {core_clk fabric_clk} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1] 0]
    if {$path ne ""} {
      lappend lines [format "  %s %s: worst %.1f ps, %s to %s" $clock [dict get {max setup min hold} $delay] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/paths_${stage}_${tag}_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/paths_${stage}_${tag}_hold.rpt

# clock arrival at each register, midway between early and late, as the port budgets take it
set arrivals {}
set means {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set values {}
  dict for {pin corners} $pins {
    set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
    dict set arrivals [get_full_name $pin] [list $clock $arrival]
    lappend values $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  lappend lines [format "%s arrival at %d registers: min %.1f, mean %.1f, max %.1f ps (spread %.1f ps)" $clock \
    [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
report_clock_skew -setup -digits 1 > $reports/skew_${stage}_$tag.rpt
report_clock_skew -hold -digits 1 >> $reports/skew_${stage}_$tag.rpt

# The partitions' registers are clocked later than their clock pin by the insertion delay that the view
# gives, taken midway between its shortest and longest clock tree path.
set view [open $pipe_views/ltm_pipe_$tag.lib]
set text [read $view]
close $view
set inside {}
foreach type {min max} {
  set start [string first "timing_type : ${type}_clock_tree_path" $text]
  regexp -start $start {cell_rise\(scalar\)\s*.\s*values\("([\d.]+)"\)} $text -> value
  lappend inside $value
}
set inside [expr {([lindex $inside 0] + [lindex $inside 1]) / 2.0}]
foreach pipe [get_cells -quiet -filter "ref_name == ltm_pipe" *] {
  set pin [get_pins [get_full_name $pipe]/core_clk]
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  lappend lines [format "partition %s: clock pin %.1f ps, registers %.1f ps (view %.1f), %.1f from the top's mean" \
    [get_full_name $pipe] $arrival [expr {$arrival + $inside}] $inside \
    [expr {$arrival + $inside - [dict get $means core_clk]}]]
}

# memories' clock against the registers'
foreach memory [get_cells -quiet -filter "ref_name == fakeram_256x128" *] {
  set pin [get_pins [get_full_name $memory]/clk]
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  lappend lines [format "memory %s: clock %.1f ps, %.1f from the registers' mean" [get_full_name $memory] \
    $arrival [expr {$arrival - [dict get $means core_clk]}]]
}

# registers on port paths against the mean of their clock
set port_registers {}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# each query's paths are read before the next, which frees them
foreach query [list [list -from $inputs -endpoint_path_count 1] \
    [list -to $outputs -endpoint_path_count 50 -unique_paths_to_endpoint]] {
  foreach path [find_timing_paths {*}$query -path_delay max -group_path_count 100000] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set clock_pin [regsub {/[^/]+$} [get_full_name $pin] /CLK]
      if {[dict exists $arrivals $clock_pin]} {
        dict set port_registers $clock_pin [dict get $arrivals $clock_pin]
      }
    }
  }
}
set worst 0.0
set worst_pin ""
set outside 0
dict for {pin record} $port_registers {
  lassign $record clock arrival
  set off [expr {abs($arrival - [dict get $means $clock])}]
  if {$off > $worst} {
    set worst $off
    set worst_pin $pin
  }
  if {$off > 30.0} {
    incr outside
  }
}
lappend lines [format "port registers: %d, furthest %.1f ps from the mean (%s), %d beyond 30 ps" \
  [dict size $port_registers] $worst $worst_pin $outside]

# clock transition at every clock pin of a register, gate, memory or partition
set slew 0.0
set slew_pin ""
foreach pin [get_pins -quiet -hierarchical -filter "is_clock == 1"] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set value [get_property $pin slew_max]
  if {$value > $slew} {
    set slew $value
    set slew_pin [get_full_name $pin]
  }
}
lappend lines [format "clock transition: worst %.1f ps at %s" $slew $slew_pin]
lappend lines [format "slew violations %d, capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# cells without taps, fill and decap; utilization as sign-off counts it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
set taps 0.0
set macros 0.0
set fill 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
  } elseif {[string match TAPCELL* $name]} {
    set taps [expr {$taps + $size}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    set fill [expr {$fill + $size}]
  } else {
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend lines [format "cells %d, area %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
lappend lines [format "utilization %.1f%% (cells, taps and macros over the core), fill and decap %.1f um2" \
  [expr {100 * ($area + $taps + $macros) / $core_area}] $fill]

set file [open $reports/summary_${stage}_$tag.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
